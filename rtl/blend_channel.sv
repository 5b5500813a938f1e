// ============================================================================
// blend_channel.sv    Source-over blend of one colour channel
// ============================================================================

module blend_channel (
  // Stage clocks of cycles 4, 5 and 6, from the lane's gates
  input  logic       select_clock,
  input  logic       product_clock,
  input  logic       result_clock,

  // Cycle 4
  input  logic [9:0] alpha,
  input  logic       merged,
  input  logic       covered,
  input  logic [9:0] source,

  // Cycle 5
  input  logic [9:0] destination,

  // Cycle 7
  output logic [9:0] result
);

  // The numerator lies in 0 to 2^20 - 1, so it is formed modulo 2^20
  localparam int WIDTH = 20;

  // ==========================================================================
  // Cycle 4
  // ==========================================================================

  // Radix-4 Booth digits of a' = a + (a >> 9). Bit 9 of alpha enters
  // digit 0 in place of the usual zero below bit 0, which keeps every
  // digit in -2 to 2, and digit 5 is bit 9 alone.
  logic [9:-1]  booth_bits;
  logic [4:0]   digit_one_next;
  logic [4:0]   digit_two_next;
  logic [4:0]   digit_negative_next;

  assign booth_bits = {alpha, alpha[9]};

  for (genvar digit = 0; digit < 5; digit++) begin : recode
    logic high;
    logic middle;
    logic low;

    assign high   = booth_bits[2 * digit + 1];
    assign middle = booth_bits[2 * digit];
    assign low    = booth_bits[2 * digit - 1];

    assign digit_one_next[digit]      = middle ^ low;
    assign digit_two_next[digit]      = (high && !middle && !low) || (!high && middle && low);
    assign digit_negative_next[digit] = high && !(middle && low);
  end

  logic [4:0] digit_one;
  logic [4:0] digit_two;
  logic [4:0] digit_negative;
  logic       digit_top;
  logic       merge_select;
  logic       covered_select;
  logic [9:0] source_value;

  // Copies for this channel alone, so that each drives one multiplier row.
  // They are kept because synthesis would merge them with the other
  // channels' copies.
  (* keep *)
  always_ff @(posedge select_clock) begin
    digit_one      <= digit_one_next;
    digit_two      <= digit_two_next;
    digit_negative <= digit_negative_next;
    digit_top      <= alpha[9];
    merge_select   <= merged;
    covered_select <= covered;
  end

  always_ff @(posedge select_clock) begin
    source_value <= source;
  end

  // ==========================================================================
  // Cycle 5
  // ==========================================================================

  // Opaque quads blend onto zero, which gives the source exactly
  logic [9:0]  base;
  logic [10:0] difference;

  assign base = merge_select ? destination : 10'd0;

  prefix_adder #(.WIDTH(11)) subtract (
    .first    ({1'b0, source_value}),
    .second   (~{1'b0, base}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  // Partial products of digits 0 to 4 of a' (s - d). Digit 5 is bit 9 of
  // alpha, and 1024 d + 1024 a9 (s - d) is 1024 s or 1024 d, so one row
  // holds it with the rounding half and the + 1 of every negative digit.
  logic [5:0][WIDTH-1:0] rows;

  for (genvar digit = 0; digit < 5; digit++) begin : partial
    logic [WIDTH-1:0] magnitude;

    assign magnitude = digit_one[digit] ? WIDTH'(signed'(difference))
                     : digit_two[digit] ? WIDTH'(signed'(difference)) << 1
                     : '0;

    assign rows[digit] = (magnitude ^ {WIDTH{digit_negative[digit]}}) << (2 * digit);
  end

  assign rows[5] = {digit_top ? source_value : base, 1'b1, digit_negative[4], 1'b0, digit_negative[3], 1'b0,
                    digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  carry_save_tree #(.WIDTH(WIDTH), .ROWS(6)) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic             product_covered;

  always_ff @(posedge product_clock) begin
    product_sum     <= sum;
    product_carry   <= carry;
    product_covered <= covered_select;
  end

  // ==========================================================================
  // Cycle 6
  // ==========================================================================

  logic [WIDTH-1:0] total;

  prefix_adder #(.WIDTH(WIDTH)) adder (
    .first    (product_sum),
    .second   (product_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  // Uncovered pixels leave as zero, ready for the quad's colour sums
  always_ff @(posedge result_clock) begin
    result <= product_covered ? total[WIDTH-1:10] : 10'd0;
  end

endmodule
