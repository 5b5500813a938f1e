// ============================================================================
// pipeline_delay.sv    Register chain for values that follow a quad
// ============================================================================

module pipeline_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  // With GATED set, stage n is clocked through a clock gate that opens
  // when stage_enable[n] is high, and holds its value otherwise
  parameter bit GATED = 1'b0
) (
  input  logic             clock,
  input  logic             scan_enable,
  input  logic [DEPTH-1:0] stage_enable,
  input  logic [WIDTH-1:0] in_value,
  output logic [WIDTH-1:0] out_value
);

  // Each stage's register is declared in its own generate block, so that
  // each is written by one process
  logic [DEPTH-1:0][WIDTH-1:0] stage;

  for (genvar index = 0; index < DEPTH; index++) begin : stage_register
    logic             stage_clock;
    logic [WIDTH-1:0] stage_input;

    if (GATED) begin : gated
      clock_gate gate (
        .clock       (clock),
        .enable      (stage_enable[index]),
        .test_enable (scan_enable),
        .gated_clock (stage_clock)
      );
    end
    else begin : free
      assign stage_clock = clock;
    end

    if (index == 0) begin : first
      assign stage_input = in_value;
    end
    else begin : later
      assign stage_input = stage[index - 1];
    end

    logic [WIDTH-1:0] value;

    always_ff @(posedge stage_clock) begin
      value <= stage_input;
    end

    assign stage[index] = value;
  end

  assign out_value = stage[DEPTH-1];

endmodule
