// ============================================================================
// load_capture.sv    Load target and tile held through each load
// ============================================================================

module load_capture
  import termite_rop_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_enable,
  input  logic [ADDR_WIDTH-1:6]       head_luma_addr,
  input  logic [ADDR_WIDTH-1:6]       head_chroma_addr,
  input  logic [PITCH_HIGH:6]         head_pitch,
  input  logic                        flush_done,
  input  logic                        flush_buffer_flushing,
  input  logic                        session_closing,
  input  logic                        drain_done,
  input  logic                        drain_running,
  input  logic [1:0]                  drain_owed,
  input  logic                        load_start,
  input  logic                        load_target,
  input  logic [TILE_POS_WIDTH-1:0]   load_tile_x,
  input  logic [TILE_POS_WIDTH-1:0]   load_tile_y,
  input  logic                        load_done,
  input  logic                        load_running,
  input  logic                        load_running_buffer
);

  // ==========================================================================
  // Load start record
  // ==========================================================================

  logic                        initialized = 1'b0;
  logic                        shadow_valid;
  logic [TILE_POS_WIDTH-1:0]   shadow_x;
  logic [TILE_POS_WIDTH-1:0]   shadow_y;
  logic                        load_ended;
  logic                        closed_during_load;

  always_ff @(posedge clock) begin
    initialized <= 1'b1;
    if (reset) begin
      shadow_valid <= 1'b0;
    end
    else if (load_start) begin
      shadow_valid <= 1'b1;
      shadow_x     <= load_tile_x;
      shadow_y     <= load_tile_y;
    end
    else if (load_done) begin
      shadow_valid <= 1'b0;
    end
  end

  // Reach records
  always_ff @(posedge clock) begin
    load_ended <= !reset && load_done;
    if (load_start) begin
      closed_during_load <= 1'b0;
    end
    else if (shadow_valid && session_closing) begin
      closed_during_load <= 1'b1;
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_comb begin
    // Begin in reset, as the registers without reset start free.
    if (!initialized) assume (reset);

    // Functional mode: every clock gate opens by its enable alone.
    assume (!scan_enable);

    // The mover ends only its running load, once that buffer has drained.
    if (load_done) assume (load_running && !drain_owed[load_running_buffer]);

    // The pipeline flushes only the buffer of the session just closed.
    if (flush_done) assume (flush_buffer_flushing);

    // The mover ends only its running drain.
    if (drain_done) assume (drain_running);

    // Four luma identities suffice to reach reuse and new loads.
    assume (head_luma_addr < 4);

    // The luma address alone tells the identities apart.
    assume (head_chroma_addr == 0);
    assume (head_pitch == 0);
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Tile control holds a load's target and tile until it completes, so the
  // mover may take the tile in any cycle of the load.
  always_comb begin
    if (initialized && !reset && shadow_valid) begin
      assert (load_running);
      assert (load_target == load_running_buffer);
      assert (load_tile_x == shadow_x);
      assert (load_tile_y == shadow_y);
    end
  end

  // Reach checks
  always_comb begin
    if (initialized && !reset) begin
      cover (shadow_valid && load_done);
      cover (load_ended && load_start);
      cover (shadow_valid && load_done && closed_during_load);
    end
  end

endmodule

bind tile_control load_capture load_capture_check (
  .clock                 (clock),
  .reset                 (reset),
  .scan_enable           (scan_enable),
  .head_luma_addr        (head_luma_addr),
  .head_chroma_addr      (head_chroma_addr),
  .head_pitch            (head_pitch),
  .flush_done            (flush_done),
  .flush_buffer_flushing (state[flush_buffer] == FLUSHING),
  .session_closing       (closing),
  .drain_done            (drain_done),
  .drain_running         (drain_running),
  .drain_owed            (drain_owed),
  .load_start            (load_start),
  .load_target           (load_target),
  .load_tile_x           (load_tile_x),
  .load_tile_y           (load_tile_y),
  .load_done             (load_done),
  .load_running          (load_running),
  .load_running_buffer   (load_running_buffer)
);
