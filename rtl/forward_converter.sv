// ============================================================================
// forward_converter.sv    RGB to Y'CbCr with quad chroma sums
// ============================================================================

module forward_converter
  import termite_rop_pkg::*;
#(
  parameter int LANES = 4,
  // Stage registers clocked through gates that open for a valid quad
  parameter bit GATED = 1'b1
) (
  input  logic                   clock,
  input  logic                   scan_enable,

  // Valid of the quad in cycles 7 and 8
  input  logic [1:0]             stage_enable,

  // Cycle 7, blue green red, zero for uncovered pixels
  input  logic [LANES-1:0][29:0] colour,
  input  logic                   beat_first,
  // Lanes of the quad that ends in this beat, where a beat carries two
  // quads (LANES = 3)
  input  logic [LANES-1:0]       closing,
  input  logic [1:0]             uncovered,
  input  logic [9:0]             cb_stored,
  input  logic [9:0]             cr_stored,

  // Cycle 9
  output logic [LANES-1:0][9:0]  luma,
  output logic [9:0]             cb,
  output logic [9:0]             cr
);

  localparam int BEATS = (4 + LANES - 1) / LANES;

  // The luma numerator lies in 0 to 3,852,876 and the chroma numerators in
  // 0 to 2^24 - 1, so both are formed modulo a power of two.
  localparam int LUMA_WIDTH   = 22;
  localparam int CHROMA_WIDTH = 24;

  function automatic logic [LUMA_WIDTH-1:0] luma_term(input logic [9:0] value, input int shift);
    return LUMA_WIDTH'(value) << shift;
  endfunction

  function automatic logic [LUMA_WIDTH-1:0] negative_luma_term(input logic [9:0] value, input int shift);
    return ~LUMA_WIDTH'(value) << shift;
  endfunction

  function automatic logic [CHROMA_WIDTH-1:0] chroma_term(input logic [11:0] value, input int shift);
    return CHROMA_WIDTH'(value) << shift;
  endfunction

  function automatic logic [CHROMA_WIDTH-1:0] negative_chroma_term(input logic [11:0] value, input int shift);
    return ~CHROMA_WIDTH'(value) << shift;
  endfunction

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Offsets, rounding and the + 2^shift of every negative term
  localparam int LUMA_BIAS = (1 << 11) + (LUMA_MIN << 12)
                           + (1 << 8) + (1 << 5)
                           + (1 << 6) + (1 << 2)
                           + (1 << 2);

  localparam int CB_BIAS = (1 << 13) + (CHROMA_ZERO << 14)
                         + (1 << 9) + (1 << 5)
                         + (1 << 11) + (1 << 3)
                         + (1 << 8);

  localparam int CR_BIAS = (1 << 13) + (CHROMA_ZERO << 14)
                         + (1 << 8)
                         + (1 << 11) + (1 << 7) + (1 << 0)
                         + (1 << 7) + (1 << 5) + (1 << 2) + (1 << 0);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // The registers of a cycle take the quad in that cycle when it is valid,
  // and hold otherwise. The values of an empty cycle are never written.
  logic sum_clock;
  logic round_clock;
  if (GATED) begin : gated
    clock_gate sum_gate (
      .clock       (clock),
      .enable      (stage_enable[0]),
      .test_enable (scan_enable),
      .gated_clock (sum_clock)
    );

    clock_gate round_gate (
      .clock       (clock),
      .enable      (stage_enable[1]),
      .test_enable (scan_enable),
      .gated_clock (round_clock)
    );
  end
  else begin : free
    assign sum_clock = clock;
    assign round_clock = clock;
  end

  // ==========================================================================
  // Cycle 7
  // ==========================================================================

  // Luma per lane, 746 = 2^10 - 2^8 - 2^5 + 2^3 + 2^1,
  // 2509 = 2^11 + 2^9 - 2^6 + 2^4 - 2^2 + 2^0, 253 = 2^8 - 2^2 + 2^0
  logic [LANES-1:0][LUMA_WIDTH-1:0] luma_sum;
  logic [LANES-1:0][LUMA_WIDTH-1:0] luma_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : luma_lane
    logic [9:0]                 red;
    logic [9:0]                 green;
    logic [9:0]                 blue;
    logic [14:0][LUMA_WIDTH-1:0] rows;
    logic [LUMA_WIDTH-1:0]      sum;
    logic [LUMA_WIDTH-1:0]      carry;

    assign red   = colour[lane][9:0];
    assign green = colour[lane][19:10];
    assign blue  = colour[lane][29:20];

    assign rows[0]  = luma_term(red, 10);
    assign rows[1]  = negative_luma_term(red, 8);
    assign rows[2]  = negative_luma_term(red, 5);
    assign rows[3]  = luma_term(red, 3);
    assign rows[4]  = luma_term(red, 1);
    assign rows[5]  = luma_term(green, 11);
    assign rows[6]  = luma_term(green, 9);
    assign rows[7]  = negative_luma_term(green, 6);
    assign rows[8]  = luma_term(green, 4);
    assign rows[9]  = negative_luma_term(green, 2);
    assign rows[10] = luma_term(green, 0);
    assign rows[11] = luma_term(blue, 8);
    assign rows[12] = negative_luma_term(blue, 2);
    assign rows[13] = luma_term(blue, 0);
    assign rows[14] = LUMA_WIDTH'(LUMA_BIAS);

    carry_save_tree #(.WIDTH(LUMA_WIDTH), .ROWS(15)) tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge sum_clock) begin
      luma_sum[lane]   <= sum;
      luma_carry[lane] <= carry;
    end
  end

  // Sums of R, G and B over the covered pixels of the quad. With fewer
  // lanes the later beats add to the sum of the earlier ones. Where a beat
  // carries two quads, the closing lanes complete the sum of the quad that
  // ends in the beat, and the other lanes start the next quad's sum.
  localparam int SUM_ROWS = BEATS == 1 ? LANES : LANES + 1;

  logic [2:0][11:0] colour_total;
  logic [2:0][11:0] colour_sum;
  logic [2:0][11:0] opening_sum;

  for (genvar channel = 0; channel < 3; channel++) begin : channel_sum
    logic [SUM_ROWS-1:0][11:0] rows;
    logic [11:0]               sum;
    logic [11:0]               carry;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_value
      if (4 % LANES != 0) begin : closing_lane
        assign rows[lane] = closing[lane] ? 12'(colour[lane][10 * channel +: 10]) : 12'd0;
      end
      else begin : every_lane
        assign rows[lane] = 12'(colour[lane][10 * channel +: 10]);
      end
    end

    if (BEATS > 1 && 4 % LANES == 0) begin : earlier_beats
      assign rows[LANES] = beat_first ? 12'd0 : colour_sum[channel];
    end
    else if (BEATS > 1) begin : opened_quad
      assign rows[LANES] = opening_sum[channel];
    end

    carry_save_tree #(.WIDTH(12), .ROWS(SUM_ROWS)) tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    prefix_adder #(.WIDTH(12)) adder (
      .first    (sum),
      .second   (carry),
      .carry_in (1'b0),
      .sum      (colour_total[channel])
    );
  end

  // The first pixels of a quad that starts in a beat shared with another
  if (4 % LANES != 0) begin : opening_sums
    for (genvar channel = 0; channel < 3; channel++) begin : opening_channel
      logic [LANES-1:0][11:0] rows;
      logic [11:0]            sum;
      logic [11:0]            carry;
      logic [11:0]            total;

      for (genvar lane = 0; lane < LANES; lane++) begin : lane_value
        assign rows[lane] = closing[lane] ? 12'd0 : 12'(colour[lane][10 * channel +: 10]);
      end

      carry_save_tree #(.WIDTH(12), .ROWS(LANES)) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
      );

      prefix_adder #(.WIDTH(12)) adder (
        .first    (sum),
        .second   (carry),
        .carry_in (1'b0),
        .sum      (total)
      );

      always_ff @(posedge sum_clock) begin
        opening_sum[channel] <= total;
      end
    end
  end
  else begin : no_opening
    assign opening_sum = '0;
  end

  // One copy of the sums for each chroma tree, to hold their fanout near 24
  logic [11:0] cb_red_sum;
  logic [11:0] cb_green_sum;
  logic [11:0] cb_blue_sum;
  logic [11:0] cr_red_sum;
  logic [11:0] cr_green_sum;
  logic [11:0] cr_blue_sum;

  assign colour_sum = {cb_blue_sum, cb_green_sum, cb_red_sum};

  (* keep *)
  always_ff @(posedge sum_clock) begin
    {cb_blue_sum, cb_green_sum, cb_red_sum} <= colour_total;
    {cr_blue_sum, cr_green_sum, cr_red_sum} <= colour_total;
  end

  // Stored chroma of the site, and the uncovered count once per chroma
  logic [1:0] cb_uncovered;
  logic [1:0] cr_uncovered;
  logic [9:0] cb_site;
  logic [9:0] cr_site;

  (* keep *)
  always_ff @(posedge sum_clock) begin
    cb_uncovered <= uncovered;
    cr_uncovered <= uncovered;
  end

  always_ff @(posedge sum_clock) begin
    cb_site <= cb_stored;
    cr_site <= cr_stored;
  end

  // ==========================================================================
  // Cycle 8
  // ==========================================================================

  // Luma lies in 64 to 940 for any RGB input, so it needs no clamp
  for (genvar lane = 0; lane < LANES; lane++) begin : luma_round
    logic [LUMA_WIDTH-1:0] total;

    prefix_adder #(.WIDTH(LUMA_WIDTH)) adder (
      .first    (luma_sum[lane]),
      .second   (luma_carry[lane]),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge round_clock) begin
      luma[lane] <= total[LUMA_WIDTH-1:12];
    end
  end


  // Uncovered pixels add 4096 (stored - 512) each, as two rows selected by
  // the bits of their count
  logic [CHROMA_WIDTH-1:0] cb_offset;
  logic [CHROMA_WIDTH-1:0] cr_offset;

  assign cb_offset = CHROMA_WIDTH'(signed'({!cb_site[9], cb_site[8:0]}));
  assign cr_offset = CHROMA_WIDTH'(signed'({!cr_site[9], cr_site[8:0]}));

  // Cb, -411 = -2^9 + 2^7 - 2^5 + 2^2 + 2^0,
  // -1383 = -2^11 + 2^9 + 2^7 + 2^5 - 2^3 + 2^0, 1794 = 2^11 - 2^8 + 2^1
  logic [16:0][CHROMA_WIDTH-1:0] cb_rows;
  logic [CHROMA_WIDTH-1:0]       cb_tree_sum;
  logic [CHROMA_WIDTH-1:0]       cb_tree_carry;

  assign cb_rows[0]  = negative_chroma_term(cb_red_sum, 9);
  assign cb_rows[1]  = chroma_term(cb_red_sum, 7);
  assign cb_rows[2]  = negative_chroma_term(cb_red_sum, 5);
  assign cb_rows[3]  = chroma_term(cb_red_sum, 2);
  assign cb_rows[4]  = chroma_term(cb_red_sum, 0);
  assign cb_rows[5]  = negative_chroma_term(cb_green_sum, 11);
  assign cb_rows[6]  = chroma_term(cb_green_sum, 9);
  assign cb_rows[7]  = chroma_term(cb_green_sum, 7);
  assign cb_rows[8]  = chroma_term(cb_green_sum, 5);
  assign cb_rows[9]  = negative_chroma_term(cb_green_sum, 3);
  assign cb_rows[10] = chroma_term(cb_green_sum, 0);
  assign cb_rows[11] = chroma_term(cb_blue_sum, 11);
  assign cb_rows[12] = negative_chroma_term(cb_blue_sum, 8);
  assign cb_rows[13] = chroma_term(cb_blue_sum, 1);
  assign cb_rows[14] = cb_uncovered[0] ? cb_offset << 12 : '0;
  assign cb_rows[15] = cb_uncovered[1] ? cb_offset << 13 : '0;
  assign cb_rows[16] = CHROMA_WIDTH'(CB_BIAS);

  carry_save_tree #(.WIDTH(CHROMA_WIDTH), .ROWS(17)) cb_tree (
    .rows  (cb_rows),
    .sum   (cb_tree_sum),
    .carry (cb_tree_carry)
  );

  // Cr, 1794 = 2^11 - 2^8 + 2^1, -1629 = -2^11 + 2^9 - 2^7 + 2^5 + 2^2 - 2^0,
  // -165 = -2^7 - 2^5 - 2^2 - 2^0
  logic [15:0][CHROMA_WIDTH-1:0] cr_rows;
  logic [CHROMA_WIDTH-1:0]       cr_tree_sum;
  logic [CHROMA_WIDTH-1:0]       cr_tree_carry;

  assign cr_rows[0]  = chroma_term(cr_red_sum, 11);
  assign cr_rows[1]  = negative_chroma_term(cr_red_sum, 8);
  assign cr_rows[2]  = chroma_term(cr_red_sum, 1);
  assign cr_rows[3]  = negative_chroma_term(cr_green_sum, 11);
  assign cr_rows[4]  = chroma_term(cr_green_sum, 9);
  assign cr_rows[5]  = negative_chroma_term(cr_green_sum, 7);
  assign cr_rows[6]  = chroma_term(cr_green_sum, 5);
  assign cr_rows[7]  = chroma_term(cr_green_sum, 2);
  assign cr_rows[8]  = negative_chroma_term(cr_green_sum, 0);
  assign cr_rows[9]  = negative_chroma_term(cr_blue_sum, 7);
  assign cr_rows[10] = negative_chroma_term(cr_blue_sum, 5);
  assign cr_rows[11] = negative_chroma_term(cr_blue_sum, 2);
  assign cr_rows[12] = negative_chroma_term(cr_blue_sum, 0);
  assign cr_rows[13] = cr_uncovered[0] ? cr_offset << 12 : '0;
  assign cr_rows[14] = cr_uncovered[1] ? cr_offset << 13 : '0;
  assign cr_rows[15] = CHROMA_WIDTH'(CR_BIAS);

  carry_save_tree #(.WIDTH(CHROMA_WIDTH), .ROWS(16)) cr_tree (
    .rows  (cr_rows),
    .sum   (cr_tree_sum),
    .carry (cr_tree_carry)
  );

  logic [CHROMA_WIDTH-1:0] cb_sum;
  logic [CHROMA_WIDTH-1:0] cb_carry;
  logic [CHROMA_WIDTH-1:0] cr_sum;
  logic [CHROMA_WIDTH-1:0] cr_carry;

  always_ff @(posedge round_clock) begin
    cb_sum   <= cb_tree_sum;
    cb_carry <= cb_tree_carry;
    cr_sum   <= cr_tree_sum;
    cr_carry <= cr_tree_carry;
  end

  // ==========================================================================
  // Cycle 9
  // ==========================================================================

  logic [CHROMA_WIDTH-1:0] cb_total;
  logic [CHROMA_WIDTH-1:0] cr_total;
  logic [9:0]              cb_value;
  logic [9:0]              cr_value;

  prefix_adder #(.WIDTH(CHROMA_WIDTH)) cb_adder (
    .first    (cb_sum),
    .second   (cb_carry),
    .carry_in (1'b0),
    .sum      (cb_total)
  );

  prefix_adder #(.WIDTH(CHROMA_WIDTH)) cr_adder (
    .first    (cr_sum),
    .second   (cr_carry),
    .carry_in (1'b0),
    .sum      (cr_total)
  );

  assign cb_value = cb_total[23:14];
  assign cr_value = cr_total[23:14];

  // Clamp to video range
  assign cb = cb_value < 10'(CHROMA_MIN) ? 10'(CHROMA_MIN)
            : cb_value > 10'(CHROMA_MAX) ? 10'(CHROMA_MAX)
            : cb_value;

  assign cr = cr_value < 10'(CHROMA_MIN) ? 10'(CHROMA_MIN)
            : cr_value > 10'(CHROMA_MAX) ? 10'(CHROMA_MAX)
            : cr_value;

endmodule
