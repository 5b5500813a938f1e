// ============================================================================
// destination_converter.sv    Stored Y'CbCr to RGB, BT.709 limited range
// ============================================================================

module destination_converter
  import termite_rop_pkg::*;
#(
  parameter int LANES = 4,
  // Stage registers clocked through gates that open for a valid quad
  parameter bit GATED = 1'b1
) (
  input  logic                   clock,
  input  logic                   scan_enable,

  // Valid of a quad that reads the destination, in cycles 3 and 4
  input  logic [1:0]             stage_enable,

  // Cycle 3
  input  logic [LANES-1:0][9:0]  luma,
  input  logic [9:0]             cb,
  input  logic [9:0]             cr,
  // Lanes whose quad's chroma was at cb and cr a cycle earlier, where a
  // beat carries two quads (LANES = 3)
  input  logic [LANES-1:0]       previous,

  // Cycle 5, blue green red
  output logic [LANES-1:0][29:0] colour
);

  // Sums stay within -4,747,200 to 8,352,460, so 25 bits in two's
  // complement hold them exactly.
  localparam int WIDTH = 25;

  function automatic logic [WIDTH-1:0] term(input logic [9:0] value, input int shift);
    return WIDTH'(value) << shift;
  endfunction

  // Negative term without its + 2^shift, which the biases carry
  function automatic logic [WIDTH-1:0] negative_term(input logic [9:0] value, input int shift);
    return ~WIDTH'(value) << shift;
  endfunction

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Offsets, rounding and the + 2^shift of every negative term
  localparam int LUMA_NEGATIVE  = (1 << 8) + (1 << 6) + (1 << 4) + (1 << 0);
  localparam int RED_NEGATIVE   = (1 << 10) + (1 << 6);
  localparam int GREEN_NEGATIVE = (1 << 10) + (1 << 11) + (1 << 7) + (1 << 4) + (1 << 0);
  localparam int BLUE_NEGATIVE  = (1 << 5) + (1 << 1);
  localparam int ROUND          = 1 << 11;

  localparam int RED_BIAS   = ROUND - LUMA_SCALE * LUMA_MIN - RED_CR * CHROMA_ZERO
                            + LUMA_NEGATIVE + RED_NEGATIVE;
  localparam int GREEN_BIAS = ROUND - LUMA_SCALE * LUMA_MIN - GREEN_CB * CHROMA_ZERO - GREEN_CR * CHROMA_ZERO
                            + LUMA_NEGATIVE + GREEN_NEGATIVE;
  localparam int BLUE_BIAS  = ROUND - LUMA_SCALE * LUMA_MIN - BLUE_CB * CHROMA_ZERO
                            + LUMA_NEGATIVE + BLUE_NEGATIVE;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // The colour registers take the quad when it is valid and reads the
  // destination, and hold otherwise. An opaque quad blends onto zero, so
  // its destination colour is never used. The term registers of cycle 3
  // run on the free clock: with them gated as well, the sign-off check of
  // the netlist against the RTL could not pair the registers of the two
  // designs (runs/r30_gated_builds.rst, section 2), so stage_enable[0] is
  // left unused.
  logic term_clock;
  logic colour_clock;
  assign term_clock = clock;

  if (GATED) begin : gated
    clock_gate colour_gate (
      .clock       (clock),
      .enable      (stage_enable[1]),
      .test_enable (scan_enable),
      .gated_clock (colour_clock)
    );
  end
  else begin : free
    assign colour_clock = clock;
  end

  // ==========================================================================
  // Cycle 3
  // ==========================================================================

  // Luma term per lane, 4783 = 2^12 + 2^10 - 2^8 - 2^6 - 2^4 - 2^0
  logic [LANES-1:0][WIDTH-1:0] luma_term;

  for (genvar lane = 0; lane < LANES; lane++) begin : luma_lane
    logic [5:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;

    assign rows[0] = term(luma[lane], 12);
    assign rows[1] = term(luma[lane], 10);
    assign rows[2] = negative_term(luma[lane], 8);
    assign rows[3] = negative_term(luma[lane], 6);
    assign rows[4] = negative_term(luma[lane], 4);
    assign rows[5] = negative_term(luma[lane], 0);

    carry_save_tree #(.WIDTH(WIDTH), .ROWS(6)) tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    logic [WIDTH-1:0] total;

    prefix_adder #(.WIDTH(WIDTH)) adder (
      .first    (sum),
      .second   (carry),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge term_clock) begin
      luma_term[lane] <= total;
    end
  end

  // Red chroma term, 7365 = 2^13 - 2^10 + 2^8 - 2^6 + 2^2 + 2^0
  logic [6:0][WIDTH-1:0] red_rows;
  logic [WIDTH-1:0]      red_sum;
  logic [WIDTH-1:0]      red_carry;

  assign red_rows[0] = term(cr, 13);
  assign red_rows[1] = negative_term(cr, 10);
  assign red_rows[2] = term(cr, 8);
  assign red_rows[3] = negative_term(cr, 6);
  assign red_rows[4] = term(cr, 2);
  assign red_rows[5] = term(cr, 0);
  assign red_rows[6] = WIDTH'(RED_BIAS);

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(7)) red_tree (
    .rows  (red_rows),
    .sum   (red_sum),
    .carry (red_carry)
  );

  // Green chroma term, -876 = -2^10 + 2^7 + 2^4 + 2^2 and
  // -2189 = -2^11 - 2^7 - 2^4 + 2^2 - 2^0
  logic [9:0][WIDTH-1:0] green_rows;
  logic [WIDTH-1:0]      green_sum;
  logic [WIDTH-1:0]      green_carry;

  assign green_rows[0] = negative_term(cb, 10);
  assign green_rows[1] = term(cb, 7);
  assign green_rows[2] = term(cb, 4);
  assign green_rows[3] = term(cb, 2);
  assign green_rows[4] = negative_term(cr, 11);
  assign green_rows[5] = negative_term(cr, 7);
  assign green_rows[6] = negative_term(cr, 4);
  assign green_rows[7] = term(cr, 2);
  assign green_rows[8] = negative_term(cr, 0);
  assign green_rows[9] = WIDTH'(GREEN_BIAS);

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(10)) green_tree (
    .rows  (green_rows),
    .sum   (green_sum),
    .carry (green_carry)
  );

  // Blue chroma term, 8678 = 2^13 + 2^9 - 2^5 + 2^3 - 2^1
  logic [5:0][WIDTH-1:0] blue_rows;
  logic [WIDTH-1:0]      blue_sum;
  logic [WIDTH-1:0]      blue_carry;

  assign blue_rows[0] = term(cb, 13);
  assign blue_rows[1] = term(cb, 9);
  assign blue_rows[2] = negative_term(cb, 5);
  assign blue_rows[3] = term(cb, 3);
  assign blue_rows[4] = negative_term(cb, 1);
  assign blue_rows[5] = WIDTH'(BLUE_BIAS);

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(6)) blue_tree (
    .rows  (blue_rows),
    .sum   (blue_sum),
    .carry (blue_carry)
  );

  // Chroma terms stay in carry-save form, blue green red
  logic [2:0][WIDTH-1:0] chroma_sum;
  logic [2:0][WIDTH-1:0] chroma_carry;

  always_ff @(posedge term_clock) begin
    chroma_sum   <= {blue_sum, green_sum, red_sum};
    chroma_carry <= {blue_carry, green_carry, red_carry};
  end

  // Where a beat carries two quads, the lanes of the quad that started a
  // beat earlier take its chroma terms, kept one cycle more
  logic [LANES-1:0][2:0][WIDTH-1:0] lane_chroma_sum;
  logic [LANES-1:0][2:0][WIDTH-1:0] lane_chroma_carry;

  if (4 % LANES != 0) begin : shared_beats
    logic [2:0][WIDTH-1:0] previous_sum;
    logic [2:0][WIDTH-1:0] previous_carry;
    logic [LANES-1:0]      lane_previous;

    always_ff @(posedge term_clock) begin
      previous_sum   <= chroma_sum;
      previous_carry <= chroma_carry;
      lane_previous  <= previous;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_chroma
      assign lane_chroma_sum[lane]   = lane_previous[lane] ? previous_sum : chroma_sum;
      assign lane_chroma_carry[lane] = lane_previous[lane] ? previous_carry : chroma_carry;
    end
  end
  else begin : one_quad
    assign lane_chroma_sum   = {LANES{chroma_sum}};
    assign lane_chroma_carry = {LANES{chroma_carry}};
  end

  // ==========================================================================
  // Cycle 4
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : output_lane
    for (genvar channel = 0; channel < 3; channel++) begin : output_channel
      logic [2:0][WIDTH-1:0] rows;
      logic [WIDTH-1:0]      sum;
      logic [WIDTH-1:0]      carry;
      logic [WIDTH-1:0]      total;
      logic [9:0]            value;

      assign rows = {luma_term[lane], lane_chroma_carry[lane][channel], lane_chroma_sum[lane][channel]};

      carry_save_tree #(.WIDTH(WIDTH), .ROWS(3)) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
      );

      prefix_adder #(.WIDTH(WIDTH)) adder (
        .first    (sum),
        .second   (carry),
        .carry_in (1'b0),
        .sum      (total)
      );

      // Clamp to 0 to 1023
      assign value = total[WIDTH-1]     ? 10'd0
                   : |total[WIDTH-2:22] ? 10'd1023
                   : total[21:12];

      always_ff @(posedge colour_clock) begin
        colour[lane][10 * channel +: 10] <= value;
      end
    end
  end

endmodule
