// ============================================================================
// clock_gate.sv    Integrated clock gate wrapper
// ============================================================================

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Kept, so that flat synthesis does not merge the gates of banks that
  // share an enable: each gate stands at the root of its own bank's tree
  (* keep *)
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
