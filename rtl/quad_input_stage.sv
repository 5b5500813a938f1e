// ============================================================================
// quad_input_stage.sv    Input register, coverage and hazard-stage quad
// ============================================================================

module quad_input_stage (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // From the skid buffer
  input  logic             in_valid,
  input  logic [172:0]     in_data,
  output logic             in_take,

  // Quad in cycle 1
  output logic             hazard_valid,
  output logic [3:0][29:0] hazard_colour,
  output logic [3:0][9:0]  hazard_alpha,
  output logic [3:0]       hazard_covered,
  output logic             hazard_opaque,
  output logic [1:0]       hazard_uncovered,
  output logic [3:0]       hazard_x,
  output logic [3:0]       hazard_y,
  output logic             hazard_last,
  input  logic             issue,
  output logic             hazard_loaded,

  output logic             empty
);

  // ==========================================================================
  // Cycle 0
  // ==========================================================================

  logic         input_valid;
  logic [172:0] input_data;
  logic         input_load;
  logic         hazard_load;
  logic         input_clock;

  // Cycle 1 moves on when it issues or is empty, and cycle 0 follows
  assign hazard_load = !hazard_valid || issue;
  assign input_load  = !input_valid || hazard_load;
  assign in_take     = input_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end
    else if (input_load) begin
      input_valid <= in_valid;
    end
  end

  clock_gate input_gate (
    .clock       (clock),
    .enable      (input_load && in_valid),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= in_data;
  end

  // Fields
  logic [3:0][9:0] red;
  logic [3:0][9:0] green;
  logic [3:0][9:0] blue;
  logic [3:0][9:0] alpha;
  logic [3:0]      mask;

  assign red   = input_data[39:0];
  assign green = input_data[79:40];
  assign blue  = input_data[119:80];
  assign alpha = input_data[159:120];
  assign mask  = input_data[163:160];

  // Coverage and opaque test
  logic [3:0][29:0] colour;
  logic [3:0]       covered;
  logic [3:0]       full_alpha;
  logic             opaque;
  logic [1:0]       uncovered;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : test
    assign colour[pixel]     = {blue[pixel], green[pixel], red[pixel]};
    assign covered[pixel]    = mask[pixel] && alpha[pixel] != 10'd0;
    assign full_alpha[pixel] = alpha[pixel] == 10'd1023;
  end

  assign opaque = &mask && &full_alpha;

  // Only counts 0 to 3 matter, as a quad with no covered pixel writes nothing
  assign uncovered = 2'(3'd4 - 3'(covered[0]) - 3'(covered[1]) - 3'(covered[2]) - 3'(covered[3]));

  // ==========================================================================
  // Cycle 1
  // ==========================================================================

  logic hazard_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      hazard_valid <= 1'b0;
    end
    else if (hazard_load) begin
      hazard_valid <= input_valid;
    end
  end

  clock_gate hazard_gate (
    .clock       (clock),
    .enable      (hazard_load && input_valid),
    .test_enable (scan_enable),
    .gated_clock (hazard_clock)
  );

  always_ff @(posedge hazard_clock) begin
    hazard_colour    <= colour;
    hazard_alpha     <= alpha;
    hazard_covered   <= covered;
    hazard_opaque    <= opaque;
    hazard_uncovered <= uncovered;
    hazard_x         <= input_data[167:164];
    hazard_y         <= input_data[171:168];
    hazard_last      <= input_data[172];
  end

  // High in the cycle after the hazard stage took a quad, the only cycles
  // in which the next stage's copy of it can differ from the stage
  always_ff @(posedge clock) begin
    if (reset) begin
      hazard_loaded <= 1'b0;
    end
    else begin
      hazard_loaded <= hazard_load && input_valid;
    end
  end

  assign empty = !input_valid && !hazard_valid;

endmodule
