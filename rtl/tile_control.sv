// ============================================================================
// tile_control.sv    Tile sessions, buffer states and reuse
// ============================================================================

module tile_control
  import termite_rop_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_enable,

  // Tile queue head
  input  logic                        head_valid,
  input  logic [TILE_POS_WIDTH-1:0]   head_tile_x,
  input  logic [TILE_POS_WIDTH-1:0]   head_tile_y,
  input  logic [ADDR_WIDTH-1:6]       head_luma_addr,
  input  logic [ADDR_WIDTH-1:6]       head_chroma_addr,
  input  logic [PITCH_HIGH:6]         head_pitch,
  output logic                        head_pop,

  // Pipeline sessions
  output logic                        session_valid,
  output logic                        session_buffer,
  input  logic                        session_close,
  input  logic                        flush_done,
  input  logic                        flush_buffer,
  input  logic                        pipeline_empty,

  // Port owner per buffer
  output logic [1:0]                  mover_owns,

  // Loads
  output logic                        load_start,
  output logic                        load_target,
  output logic [ADDR_WIDTH-1:6]       load_luma_address,
  output logic [ADDR_WIDTH-1:6]       load_chroma_address,
  output logic [PITCH_HIGH:6]         load_pitch,
  output logic [TILE_POS_WIDTH-1:0]   load_tile_x,
  output logic [TILE_POS_WIDTH-1:0]   load_tile_y,
  input  logic                        load_done,
  output logic [1:0]                  drain_owed,

  // Drains
  output logic                        drain_start,
  output logic                        drain_source,
  output logic [TILE_POS_WIDTH-1:0]   closed_tile_x,
  output logic [TILE_POS_WIDTH-1:0]   closed_tile_y,
  output logic [ADDR_WIDTH-1:6]       closed_luma_address,
  output logic [ADDR_WIDTH-1:6]       closed_chroma_address,
  output logic [PITCH_HIGH:6]         closed_pitch,
  input  logic                        drain_done,

  output logic                        tile_idle
);

  typedef enum logic [2:0] {
    EMPTY     = 3'd0,
    LOADING   = 3'd1,
    RESIDENT  = 3'd2,
    RENDERING = 3'd3,
    FLUSHING  = 3'd4,
    DRAINING  = 3'd5,
    HELD      = 3'd6
  } buffer_state_t;

  // Buffer states and identities
  buffer_state_t               state      [2];
  buffer_state_t               state_next [2];
  logic                        load_owed  [2];
  logic [ADDR_WIDTH-1:6]       identity_luma   [2];
  logic [ADDR_WIDTH-1:6]       identity_chroma [2];
  logic [PITCH_HIGH:6]         identity_pitch  [2];

  // Fields of each buffer's closed session
  logic [TILE_POS_WIDTH-1:0]   closed_x       [2];
  logic [TILE_POS_WIDTH-1:0]   closed_y       [2];
  logic [ADDR_WIDTH-1:6]       closed_luma    [2];
  logic [ADDR_WIDTH-1:6]       closed_chroma  [2];
  logic [PITCH_HIGH:6]         closed_row_pitch [2];

  // Session slots, current and next
  logic                        slot_valid  [2];
  logic                        slot_buffer [2];
  logic [TILE_POS_WIDTH-1:0]   slot_tile_x [2];
  logic [TILE_POS_WIDTH-1:0]   slot_tile_y [2];
  logic                        current_slot;
  logic                        last_buffer;

  // Mover jobs
  logic                        load_running;
  logic                        load_running_buffer;
  logic                        drain_running;
  logic                        drain_running_buffer;

  // ==========================================================================
  // Queue head resolution
  // ==========================================================================

  logic [1:0] match;
  logic       reuse;
  logic       reuse_buffer;
  logic       assigned_buffer;
  logic       write_slot;
  logic [1:0] assign_load;
  logic [1:0] assign_reuse;
  logic [1:0] reuse_waiting;

  for (genvar b = 0; b < 2; b++) begin : identity_compare
    assign match[b] = (state[b] != EMPTY)
                   && (identity_luma[b] == head_luma_addr)
                   && (identity_chroma[b] == head_chroma_addr)
                   && (identity_pitch[b] == head_pitch);
  end

  assign head_pop        = head_valid && !(slot_valid[0] && slot_valid[1]);
  assign reuse           = |match;
  assign reuse_buffer    = !match[0];
  assign assigned_buffer = reuse ? reuse_buffer : !last_buffer;
  assign write_slot      = slot_valid[current_slot] ? !current_slot : current_slot;

  // A command waits for a buffer while a slot names it
  for (genvar b = 0; b < 2; b++) begin : assignment
    assign assign_load[b]   = head_pop && !reuse && (assigned_buffer == b);
    assign assign_reuse[b]  = head_pop && reuse && (assigned_buffer == b);
    assign reuse_waiting[b] = (slot_valid[0] && (slot_buffer[0] == b))
                           || (slot_valid[1] && (slot_buffer[1] == b))
                           || assign_reuse[b];
  end

  // ==========================================================================
  // Session open and close
  // ==========================================================================

  logic closing;
  logic candidate_slot;
  logic open;
  logic open_buffer;

  assign closing        = session_valid && session_close;
  assign candidate_slot = closing ? !current_slot : current_slot;
  assign open_buffer    = slot_buffer[candidate_slot];
  assign open           = (closing || !session_valid)
                       && slot_valid[candidate_slot]
                       && (state[open_buffer] == RESIDENT);

  // ==========================================================================
  // Buffer state transitions
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : transition
    always_comb begin
      state_next[b] = state[b];
      case (state[b])
        EMPTY: begin
          if (assign_load[b]) begin
            state_next[b] = LOADING;
          end
        end
        HELD: begin
          if (assign_load[b]) begin
            state_next[b] = LOADING;
          end
          else if (assign_reuse[b]) begin
            state_next[b] = RESIDENT;
          end
        end
        LOADING: begin
          if (load_done && (load_running_buffer == b)) begin
            state_next[b] = RESIDENT;
          end
        end
        RESIDENT: begin
          if (open && (open_buffer == b)) begin
            state_next[b] = RENDERING;
          end
        end
        RENDERING: begin
          if (closing) begin
            state_next[b] = FLUSHING;
          end
        end
        FLUSHING: begin
          if (flush_done && (flush_buffer == b)) begin
            state_next[b] = DRAINING;
          end
        end
        DRAINING: begin
          if (drain_done && (drain_running_buffer == b)) begin
            if (load_owed[b] || assign_load[b]) begin
              state_next[b] = LOADING;
            end
            else if (reuse_waiting[b]) begin
              state_next[b] = RESIDENT;
            end
            else begin
              state_next[b] = HELD;
            end
          end
        end
        default: begin
          state_next[b] = EMPTY;
        end
      endcase
    end
  end

  // ==========================================================================
  // Mover jobs
  // ==========================================================================

  // Loads run one at a time in command order. Both buffers owe a load only
  // when one of them is running, so the choice below is a guard.
  assign load_start  = !load_running && (load_owed[0] || load_owed[1]);
  assign load_target = (load_owed[0] && load_owed[1]) ? !last_buffer : load_owed[1];

  assign load_luma_address   = identity_luma[load_target];
  assign load_chroma_address = identity_chroma[load_target];
  assign load_pitch          = identity_pitch[load_target];

  // A load starts while its own slot is open, and another open slot then
  // names the other buffer. The current slot is open whenever any slot is.
  logic load_slot;

  assign load_slot   = (slot_buffer[current_slot] == load_target) ? current_slot : !current_slot;
  assign load_tile_x = slot_tile_x[load_slot];
  assign load_tile_y = slot_tile_y[load_slot];

  for (genvar b = 0; b < 2; b++) begin : owed
    assign drain_owed[b] = (state[b] == FLUSHING) || (state[b] == DRAINING);
  end

  assign drain_start  = !drain_running && ((state[0] == DRAINING) || (state[1] == DRAINING));
  assign drain_source = (state[0] != DRAINING);

  assign closed_tile_x         = closed_x[drain_source];
  assign closed_tile_y         = closed_y[drain_source];
  assign closed_luma_address   = closed_luma[drain_source];
  assign closed_chroma_address = closed_chroma[drain_source];
  assign closed_pitch          = closed_row_pitch[drain_source];

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        state[b]      <= EMPTY;
        load_owed[b]  <= 1'b0;
        slot_valid[b] <= 1'b0;
      end
      mover_owns     <= 2'b11;
      current_slot   <= 1'b0;
      last_buffer    <= 1'b1;
      session_valid  <= 1'b0;
      session_buffer <= 1'b0;
      load_running   <= 1'b0;
      drain_running  <= 1'b0;
      tile_idle      <= 1'b1;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        state[b]      <= state_next[b];
        mover_owns[b] <= (state_next[b] != RENDERING) && (state_next[b] != FLUSHING);
        if (assign_load[b]) begin
          load_owed[b] <= 1'b1;
        end
        else if (load_done && (load_running_buffer == b)) begin
          load_owed[b] <= 1'b0;
        end
      end

      // Slots
      if (closing) begin
        slot_valid[current_slot] <= 1'b0;
        current_slot             <= !current_slot;
      end
      if (head_pop) begin
        slot_valid[write_slot] <= 1'b1;
        last_buffer            <= assigned_buffer;
      end

      // Session
      if (open) begin
        session_valid  <= 1'b1;
        session_buffer <= open_buffer;
      end
      else if (closing) begin
        session_valid <= 1'b0;
      end

      // Jobs
      if (load_start) begin
        load_running <= 1'b1;
      end
      else if (load_done) begin
        load_running <= 1'b0;
      end
      if (drain_start) begin
        drain_running <= 1'b1;
      end
      else if (drain_done) begin
        drain_running <= 1'b0;
      end

      tile_idle <= !slot_valid[0] && !slot_valid[1] && !head_pop
                && !session_valid && !load_running && !drain_running
                && ((state[0] == EMPTY) || (state[0] == HELD))
                && ((state[1] == EMPTY) || (state[1] == HELD))
                && pipeline_empty;
    end
  end

  // Fields without reset. The slots and identities are written only when
  // the queue head is taken, so they are clocked only then; the data
  // enables inside pick the slot and buffer.
  logic head_clock;

  clock_gate head_gate (
    .clock       (clock),
    .enable      (head_pop),
    .test_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    slot_buffer[write_slot] <= assigned_buffer;
    slot_tile_x[write_slot] <= head_tile_x;
    slot_tile_y[write_slot] <= head_tile_y;
    for (int b = 0; b < 2; b++) begin
      if (assign_load[b]) begin
        identity_luma[b]   <= head_luma_addr;
        identity_chroma[b] <= head_chroma_addr;
        identity_pitch[b]  <= head_pitch;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 2; b++) begin

      // The open session's fields are copied every rendering cycle, so they
      // are in place at the close without using the late close strobe.
      if (state[b] == RENDERING) begin
        closed_x[b]      <= slot_tile_x[current_slot];
        closed_y[b]      <= slot_tile_y[current_slot];
        closed_luma[b]   <= identity_luma[b];
        closed_chroma[b] <= identity_chroma[b];
        closed_row_pitch[b] <= identity_pitch[b];
      end
    end
    if (load_start) begin
      load_running_buffer <= load_target;
    end
    if (drain_start) begin
      drain_running_buffer <= drain_source;
    end
  end

endmodule
