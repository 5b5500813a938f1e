// ============================================================================
// blend_lane.sv    Source-over blend of one pixel
// ============================================================================

module blend_lane #(
  // Stage registers clocked through gates that open for a valid quad
  parameter bit GATED = 1'b1
) (
  input  logic        clock,
  input  logic        scan_enable,

  // Valid of the quad in cycles 4, 5 and 6
  input  logic [2:0]  stage_enable,

  // Cycle 4
  input  logic [9:0]  alpha,
  input  logic        merged,
  input  logic        covered,
  input  logic [29:0] source,

  // Cycle 5
  input  logic [29:0] destination,

  // Cycle 7
  output logic [29:0] result
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // One gate for each stage of the lane, shared by its three channels. The
  // registers of a cycle take the quad in that cycle when it is valid, and
  // hold otherwise.
  logic select_clock;
  logic product_clock;
  logic result_clock;
  if (GATED) begin : gated
    clock_gate select_gate (
      .clock       (clock),
      .enable      (stage_enable[0]),
      .test_enable (scan_enable),
      .gated_clock (select_clock)
    );

    clock_gate product_gate (
      .clock       (clock),
      .enable      (stage_enable[1]),
      .test_enable (scan_enable),
      .gated_clock (product_clock)
    );

    clock_gate result_gate (
      .clock       (clock),
      .enable      (stage_enable[2]),
      .test_enable (scan_enable),
      .gated_clock (result_clock)
    );
  end
  else begin : free
    assign select_clock = clock;
    assign product_clock = clock;
    assign result_clock = clock;
  end

  // Each channel registers its own copy of alpha, merge select and coverage
  for (genvar channel = 0; channel < 3; channel++) begin : channel_blend
    blend_channel blend (
      .select_clock  (select_clock),
      .product_clock (product_clock),
      .result_clock  (result_clock),
      .alpha       (alpha),
      .merged      (merged),
      .covered     (covered),
      .source      (source[10 * channel +: 10]),
      .destination (destination[10 * channel +: 10]),
      .result      (result[10 * channel +: 10])
    );
  end

endmodule
