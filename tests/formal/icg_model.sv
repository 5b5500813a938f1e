// ============================================================================
// icg_model.sv    Formal model of the kit's integrated clock gate
// ============================================================================

// The RTL instantiates ICGx1_ASAP7_75t_R in clock_gate.sv. The kit's
// Verilog model is written for simulation, so the proofs read this model
// of the same cell, as in its Liberty: a latch open while the clock is
// low takes ENA or SE, and the gated clock is the clock ANDed with it.
// The proof runs with multiclock on, so the latch and the gated clock are
// modelled at each solver step.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
