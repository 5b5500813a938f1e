// ============================================================================
// index_reset.sv    Tracker with and without the index reset
// ============================================================================

// Drives the release tracker and a copy whose entry_buffer has no reset
// with the same inputs, and compares every output where it is used.

module index_reset (
  input  logic       clock,
  input  logic       reset,
  input  logic       hazard_valid,
  input  logic [3:0] hazard_covered,
  input  logic       hazard_opaque,
  input  logic [3:0] hazard_x,
  input  logic [3:0] hazard_y,
  input  logic       hazard_last,
  input  logic       session_valid,
  input  logic       session_buffer
);

  // ==========================================================================
  // Trackers
  // ==========================================================================

  logic       issue_r,        issue_m;
  logic       close_r,        close_m;
  logic       read_enable_r,  read_enable_m;
  logic       read_buffer_r,  read_buffer_m;
  logic [6:0] read_address_r, read_address_m;
  logic       read_valid_r,   read_valid_m;
  logic [5:0] forward_write_r, forward_write_m;
  logic [5:0] forward_copy_r,  forward_copy_m;
  logic       write_enable_r, write_enable_m;
  logic       write_buffer_r, write_buffer_m;
  logic [6:0] write_address_r, write_address_m;
  logic [3:0] luma_even_r,    luma_even_m;
  logic [3:0] luma_odd_r,     luma_odd_m;
  logic [3:0] chroma_r,       chroma_m;
  logic       flush_done_r,   flush_done_m;
  logic       flush_buffer_r, flush_buffer_m;
  logic       busy_r,         busy_m;

  hazard_tracker #(.LANES(4)) release_tracker (
    .clock, .reset, .hazard_valid, .hazard_covered, .hazard_opaque,
    .hazard_x, .hazard_y, .hazard_last, .issue(issue_r),
    .session_valid, .session_buffer, .session_close(close_r),
    .read_enable(read_enable_r), .read_buffer(read_buffer_r),
    .read_address(read_address_r), .read_valid(read_valid_r),
    .forward_write(forward_write_r), .forward_copy(forward_copy_r),
    .write_enable(write_enable_r), .write_buffer(write_buffer_r),
    .write_address(write_address_r), .luma_even_write_mask(luma_even_r),
    .luma_odd_write_mask(luma_odd_r), .chroma_write_mask(chroma_r),
    .flush_done(flush_done_r), .flush_buffer(flush_buffer_r), .busy(busy_r)
  );

  hazard_tracker_no_index_reset #(.LANES(4)) mutant_tracker (
    .clock, .reset, .hazard_valid, .hazard_covered, .hazard_opaque,
    .hazard_x, .hazard_y, .hazard_last, .issue(issue_m),
    .session_valid, .session_buffer, .session_close(close_m),
    .read_enable(read_enable_m), .read_buffer(read_buffer_m),
    .read_address(read_address_m), .read_valid(read_valid_m),
    .forward_write(forward_write_m), .forward_copy(forward_copy_m),
    .write_enable(write_enable_m), .write_buffer(write_buffer_m),
    .write_address(write_address_m), .luma_even_write_mask(luma_even_m),
    .luma_odd_write_mask(luma_odd_m), .chroma_write_mask(chroma_m),
    .flush_done(flush_done_m), .flush_buffer(flush_buffer_m), .busy(busy_m)
  );

  // ==========================================================================
  // Reset record
  // ==========================================================================

  // Both trackers start from any state. Outputs are compared from the
  // second edge after the first reset edge, as registered outputs of the
  // first cycle after it still come from the start state.
  logic reset_seen = 1'b0;
  logic armed      = 1'b0;

  always_ff @(posedge clock) begin
    reset_seen <= reset_seen || reset;
    armed      <= reset_seen;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    if (armed) begin
      assert (issue_r == issue_m);
      assert (close_r == close_m);
      assert (read_enable_r == read_enable_m);
      assert (read_buffer_r == read_buffer_m);
      assert (read_address_r == read_address_m);
      assert (read_valid_r == read_valid_m);
      assert (forward_write_r == forward_write_m);
      assert (forward_copy_r == forward_copy_m);
      assert (write_enable_r == write_enable_m);
      assert (!write_enable_r || write_buffer_r == write_buffer_m);
      assert (!write_enable_r || write_address_r == write_address_m);
      assert (luma_even_r == luma_even_m);
      assert (luma_odd_r == luma_odd_m);
      assert (chroma_r == chroma_m);
      assert (flush_done_r == flush_done_m);
      assert (!flush_done_r || flush_buffer_r == flush_buffer_m);
      assert (busy_r == busy_m);
    end
  end

  // Reach: the index differs where unused, and each use is reached
  always_comb begin
    if (armed) begin
      cover (!write_enable_r && write_buffer_r != write_buffer_m);
      cover (write_enable_r && write_buffer_r);
      cover (flush_done_r && flush_buffer_r);
      cover (forward_copy_r != 6'd0 && forward_write_r != 6'd0);
      cover (hazard_valid && session_valid && !hazard_opaque && !issue_r);
    end
  end

endmodule
