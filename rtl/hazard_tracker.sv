// ============================================================================
// hazard_tracker.sv    Site hazard check, issue and write control
// ============================================================================

module hazard_tracker #(
  parameter int LANES = 4
) (
  input  logic             clock,
  input  logic             reset,

  // Quad in cycle 1
  input  logic             hazard_valid,
  input  logic [3:0]       hazard_covered,
  input  logic             hazard_opaque,
  input  logic [3:0]       hazard_x,
  input  logic [3:0]       hazard_y,
  input  logic             hazard_last,
  output logic             issue,

  // Sessions
  input  logic             session_valid,
  input  logic             session_buffer,
  output logic             session_close,

  // SRAM read
  output logic             read_enable,
  output logic             read_buffer,
  output logic [6:0]       read_address,

  // Cycle 2
  output logic             read_valid,
  output logic [5:0]       forward_write,
  output logic [5:0]       forward_copy,

  // SRAM write
  output logic             write_enable,
  output logic             write_buffer,
  output logic [6:0]       write_address,
  output logic [3:0]       luma_even_write_mask,
  output logic [3:0]       luma_odd_write_mask,
  output logic [3:0]       chroma_write_mask,
  output logic             flush_done,
  output logic             flush_buffer,

  output logic             busy,

  // Valid of the quad in each cycle from 2 to the write stage, for the
  // clock gates of the pipeline's stage registers
  output logic [9 + (4 + LANES - 1) / LANES:2] stage_valid
);

  // With fewer lanes a quad's pixels take two beats of the lane units, so
  // its write comes one cycle later than at four lanes.
  localparam int BEATS       = (4 + LANES - 1) / LANES;
  localparam int WRITE_STAGE = 9 + BEATS;
  localparam int STALL_LAST  = WRITE_STAGE - 2;

  // ==========================================================================
  // Site table, cycles 2 to the write stage
  // ==========================================================================

  logic [WRITE_STAGE:2]      entry_valid;
  logic [WRITE_STAGE:2]      entry_writes;
  logic [WRITE_STAGE:2]      entry_last;
  logic [WRITE_STAGE:2]      entry_buffer;
  logic [WRITE_STAGE:2][3:0] entry_x;
  logic [WRITE_STAGE:2][3:0] entry_y;
  logic [WRITE_STAGE:2][3:0] entry_covered;

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid  <= '0;
      entry_writes <= '0;
      entry_buffer <= '0;
    end
    else begin
      entry_valid[2]  <= issue;
      entry_writes[2] <= issue && |hazard_covered;
      entry_buffer[2] <= issue && session_buffer;
      for (int index = 3; index <= WRITE_STAGE; index++) begin
        entry_valid[index]  <= entry_valid[index - 1];
        entry_writes[index] <= entry_writes[index - 1];
        entry_buffer[index] <= entry_buffer[index - 1];
      end
    end
  end

  always_ff @(posedge clock) begin
    entry_last[2]    <= hazard_last;
    entry_x[2]       <= hazard_x;
    entry_y[2]       <= hazard_y;
    entry_covered[2] <= hazard_covered;
    for (int index = 3; index <= WRITE_STAGE; index++) begin
      entry_last[index]    <= entry_last[index - 1];
      entry_x[index]       <= entry_x[index - 1];
      entry_y[index]       <= entry_y[index - 1];
      entry_covered[index] <= entry_covered[index - 1];
    end
  end

  // Entries that write the site of the quad in cycle 1
  logic [WRITE_STAGE:2] match;

  for (genvar index = 2; index <= WRITE_STAGE; index++) begin : compare
    assign match[index] = entry_writes[index]
                       && entry_buffer[index] == session_buffer
                       && entry_x[index] == hazard_x
                       && entry_y[index] == hazard_y;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Quads that read the site wait while an earlier write to it is too far
  // from the write stage to be forwarded. Opaque quads never read.
  logic hazard;
  logic slot_free;

  assign hazard = |match[STALL_LAST:2];
  assign issue  = hazard_valid && session_valid && slot_free && (hazard_opaque || !hazard);

  if (BEATS == 1) begin : every_cycle
    assign slot_free = 1'b1;
  end
  else if (4 % LANES != 0) begin : shared_beats
    // The lanes take a quad's pixels in order, and a quad's first pixels
    // take the lanes that the quad before it leaves free in its second
    // beat. A quad issued now finds taken lanes of its first beat taken by
    // the quad issued in the last cycle; it takes the other LANES - taken
    // lanes, and the first 4 - LANES + taken lanes of the next beat. So 3
    // quads issue in 4 cycles at LANES = 3.
    logic [$clog2(LANES + 1)-1:0] taken;

    always_ff @(posedge clock) begin
      if (reset) begin
        taken <= '0;
      end
      else if (issue) begin
        taken <= taken + ($clog2(LANES + 1))'(4 - LANES);
      end
      else begin
        taken <= '0;
      end
    end

    assign slot_free = taken < ($clog2(LANES + 1))'(LANES);
  end
  else begin : beat_spacing
    logic [$clog2(BEATS)-1:0] gap;

    always_ff @(posedge clock) begin
      if (reset) begin
        gap <= '0;
      end
      else if (issue) begin
        gap <= ($clog2(BEATS))'(BEATS - 1);
      end
      else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end

    assign slot_free = gap == '0;
  end

  assign session_close = issue && hazard_last;

  // The read may repeat while the quad waits, which is harmless as the open
  // session owns the buffer.
  assign read_enable  = hazard_valid && !hazard_opaque && session_valid;
  assign read_buffer  = session_buffer;
  assign read_address = {hazard_y, hazard_x[3:1]};

  // ==========================================================================
  // Forwarding selects
  // ==========================================================================

  // Lanes in the order Y0 Y1 Y2 Y3 Cb Cr. The quads one and two stages
  // from the write stage will be in the write stage and its copy when the
  // read data are registered.
  logic [5:0] write_lanes;
  logic [5:0] copy_lanes;

  assign write_lanes = {{2{entry_writes[WRITE_STAGE - 1]}}, entry_covered[WRITE_STAGE - 1]};
  assign copy_lanes  = {{2{entry_writes[WRITE_STAGE]}}, entry_covered[WRITE_STAGE]};

  // Kept apart from each other, as the Cb and Cr selects are equal
  (* keep *)
  always_ff @(posedge clock) begin
    forward_write <= match[WRITE_STAGE - 1] ? write_lanes : 6'd0;
    forward_copy  <= (match[WRITE_STAGE] ? copy_lanes : 6'd0) & ~(match[WRITE_STAGE - 1] ? write_lanes : 6'd0);
  end

  assign read_valid = entry_valid[2];

  // ==========================================================================
  // Write control
  // ==========================================================================

  logic       next_writes;
  logic       next_high;
  logic [3:0] next_covered;

  assign next_writes  = entry_writes[WRITE_STAGE - 1];
  assign next_high    = entry_x[WRITE_STAGE - 1][0];
  assign next_covered = next_writes ? entry_covered[WRITE_STAGE - 1] : 4'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable         <= 1'b0;
      write_buffer         <= 1'b0;
      write_address        <= 7'd0;
      luma_even_write_mask <= 4'd0;
      luma_odd_write_mask  <= 4'd0;
      chroma_write_mask    <= 4'd0;
      flush_done           <= 1'b0;
      flush_buffer         <= 1'b0;
    end
    else begin
      write_enable         <= next_writes;
      write_buffer         <= entry_buffer[WRITE_STAGE - 1];
      write_address        <= {entry_y[WRITE_STAGE - 1], entry_x[WRITE_STAGE - 1][3:1]};
      luma_even_write_mask <= next_high ? {next_covered[1:0], 2'b00} : {2'b00, next_covered[1:0]};
      luma_odd_write_mask  <= next_high ? {next_covered[3:2], 2'b00} : {2'b00, next_covered[3:2]};
      chroma_write_mask    <= next_high ? {{2{next_writes}}, 2'b00} : {2'b00, {2{next_writes}}};
      flush_done           <= entry_valid[WRITE_STAGE - 1] && entry_last[WRITE_STAGE - 1];
      flush_buffer         <= entry_buffer[WRITE_STAGE - 1];
    end
  end

  assign busy = |entry_valid;

  assign stage_valid = entry_valid;

endmodule
