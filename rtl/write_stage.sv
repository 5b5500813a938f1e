// ============================================================================
// write_stage.sv    Lane-to-quad gearbox and tile buffer write data
// ============================================================================

module write_stage #(
  parameter int LANES = 4,
  // Write and copy registers clocked through gates that open for a valid
  // quad
  parameter bit GATED = 1'b1
) (
  input  logic                  clock,
  input  logic                  scan_enable,

  // Valid of the quad in cycle 9 and in the write stage, cycle 10
  input  logic [1:0]            stage_enable,

  // Cycle 9
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  // Lanes of the quad that ends in this beat, where a beat carries two
  // quads (LANES = 3)
  input  logic [LANES-1:0]      closing,
  input  logic [LANES-1:0][9:0] luma,
  input  logic [9:0]            cb,
  input  logic [9:0]            cr,

  // Cycle 10
  output logic [63:0]           luma_even_write_data,
  output logic [63:0]           luma_odd_write_data,
  output logic [63:0]           chroma_write_data,

  // Forwarding sources, lanes Y0 Y1 Y2 Y3 Cb Cr
  output logic [5:0][9:0]       write_lanes,
  output logic [5:0][9:0]       copy_lanes
);

  localparam int BEATS = (4 + LANES - 1) / LANES;

  // ==========================================================================
  // Quad assembly
  // ==========================================================================

  logic [3:0][9:0] quad_luma;
  logic            load;

  if (BEATS == 1) begin : whole_quad
    assign quad_luma = luma;
    assign load      = 1'b1;
  end
  else if (4 % LANES != 0) begin : shared_beats
    // A quad spans two beats. The lanes of the beat before its last that
    // follow those of the quad before it hold its first pixels, and the
    // closing lanes of its last beat the rest: with n closing lanes,
    // pixels 0 to 3 - n come from lanes n - 1 to LANES - 1 of the earlier
    // beat.
    logic [LANES-1:0][9:0]        held_luma;
    logic [$clog2(LANES + 1)-1:0] count;

    always_ff @(posedge clock) begin
      if (beat_valid && beat_first) begin
        held_luma <= luma;
      end
    end

    always_comb begin
      count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (closing[lane]) begin
          count = ($clog2(LANES + 1))'(lane + 1);
        end
      end
    end

    for (genvar pixel = 0; pixel < 4; pixel++) begin : assemble
      logic [LANES:1][9:0] option;

      for (genvar closing_lanes = 1; closing_lanes <= LANES; closing_lanes++) begin : by_count
        if (pixel < 4 - closing_lanes) begin : earlier
          assign option[closing_lanes] = held_luma[pixel + closing_lanes - 1];
        end
        else begin : last
          assign option[closing_lanes] = luma[pixel - 4 + closing_lanes];
        end
      end

      assign quad_luma[pixel] = option[count];
    end

    assign load = beat_valid && beat_last;
  end
  else begin : two_beats
    // Beat 0 carries pixels 0 to LANES - 1, and beat 1 the rest
    logic [LANES-1:0][9:0] held_luma;

    always_ff @(posedge clock) begin
      if (beat_valid && beat_first) begin
        held_luma <= luma;
      end
    end

    for (genvar pixel = 0; pixel < 4; pixel++) begin : assemble
      if (pixel < LANES) begin : early
        assign quad_luma[pixel] = held_luma[pixel];
      end
      else begin : late
        assign quad_luma[pixel] = luma[pixel - LANES];
      end
    end

    assign load = beat_valid && beat_last;
  end

  // ==========================================================================
  // Write and copy registers
  // ==========================================================================

  // The write registers take the quad in cycle 9 when it is valid, and the
  // copy takes the write stage's quad when it is valid. A forward names
  // only a valid quad that writes, and the tile buffer is written only with
  // the write enable, so the values of an empty cycle are never used.
  logic write_clock;
  logic copy_clock;

  if (GATED) begin : gated
    clock_gate write_gate (
      .clock       (clock),
      .enable      (stage_enable[0]),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    clock_gate copy_gate (
      .clock       (clock),
      .enable      (stage_enable[1]),
      .test_enable (scan_enable),
      .gated_clock (copy_clock)
    );
  end
  else begin : free
    assign write_clock = clock;
    assign copy_clock  = clock;
  end

  always_ff @(posedge write_clock) begin
    if (load) begin
      write_lanes <= {cr, cb, quad_luma};
    end
  end

  // The copy is the write stage one cycle later, forwarded to a quad that
  // read the word on the edge that wrote it
  always_ff @(posedge copy_clock) begin
    copy_lanes <= write_lanes;
  end

  // Both lane pairs carry the quad, and the masks pick one
  assign luma_even_write_data = {2{write_lanes[1], 6'd0, write_lanes[0], 6'd0}};
  assign luma_odd_write_data  = {2{write_lanes[3], 6'd0, write_lanes[2], 6'd0}};
  assign chroma_write_data    = {2{write_lanes[5], 6'd0, write_lanes[4], 6'd0}};

endmodule
