// ============================================================================
// lane_distributor.sv    Quad-to-lane gearbox for the pixel units
// ============================================================================

module lane_distributor #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset,

  // Quad in the read data register
  input  logic                   read_valid,
  input  logic [3:0][9:0]        quad_luma,
  input  logic [3:0][29:0]       quad_colour,
  input  logic [3:0][9:0]        quad_alpha,
  input  logic [3:0]             quad_covered,
  input  logic                   quad_merged,
  input  logic [1:0]             quad_uncovered,
  input  logic [9:0]             quad_cb,
  input  logic [9:0]             quad_cr,

  // Beat in cycle 3
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [LANES-1:0][9:0]  lane_luma,
  output logic [LANES-1:0][29:0] lane_colour,
  output logic [LANES-1:0][9:0]  lane_alpha,
  output logic [LANES-1:0]       lane_covered,

  // Where lanes of one beat carry two quads (LANES = 3): each lane's merge
  // select, the lanes of the quad that entered the register a cycle
  // earlier and ends in this beat, and that quad's uncovered count and
  // stored chroma
  output logic [LANES-1:0]       lane_merged,
  output logic [LANES-1:0]       lane_previous,
  output logic [1:0]             closing_uncovered,
  output logic [9:0]             closing_cb,
  output logic [9:0]             closing_cr
);

  localparam int BEATS = (4 + LANES - 1) / LANES;

  if (BEATS == 1) begin : whole_quad
    assign beat_valid   = 1'b1;
    assign beat_first   = 1'b1;
    assign beat_last    = 1'b1;
    assign lane_luma    = quad_luma;
    assign lane_colour  = quad_colour;
    assign lane_alpha   = quad_alpha;
    assign lane_covered = quad_covered;
  end
  else if (4 % LANES != 0) begin : shared_beats
    // The lanes take the quads' pixels in order with no gap: a quad takes
    // the lanes that the quad before it leaves free in its second beat,
    // then the first lanes of the next beat. Every quad therefore spans
    // two beats, and a beat can end one quad and start the next. The
    // hazard tracker issues a quad only where its first beat has a free
    // lane.
    localparam int COUNT_WIDTH = $clog2(LANES + 1);

    // A quad entered the read data register in this cycle (fresh), and
    // the first held lanes of this beat carry the quad before it
    logic                   fresh;
    logic [COUNT_WIDTH-1:0] held;

    always_ff @(posedge clock) begin
      if (reset) begin
        fresh <= 1'b0;
        held  <= '0;
      end
      else begin
        fresh <= read_valid;
        held  <= fresh ? held + COUNT_WIDTH'(4 - LANES) : '0;
      end
    end

    // The pixels of the fresh quad that its first beat leaves over, held
    // for its second beat, with the quad's own fields
    logic [LANES-1:0][50:0] tail;
    logic                   tail_merged;
    logic [1:0]             tail_uncovered;
    logic [9:0]             tail_cb;
    logic [9:0]             tail_cr;

    always_ff @(posedge clock) begin
      if (fresh) begin
        tail_merged    <= quad_merged;
        tail_uncovered <= quad_uncovered;
        tail_cb        <= quad_cb;
        tail_cr        <= quad_cr;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
      // Pixel of the fresh quad for this lane, by the number of held lanes:
      // pixel lane - held in this beat, pixel LANES - held + lane in the
      // next. Fields are covered, alpha, colour and luma.
      logic [LANES-1:0][50:0] head_option;
      logic [LANES-1:0][50:0] tail_option;

      for (genvar offset = 0; offset < LANES; offset++) begin : option
        localparam int HEAD = lane - offset;
        localparam int TAIL = LANES - offset + lane;

        if (HEAD >= 0) begin : head_pixel
          assign head_option[offset] = {quad_covered[HEAD], quad_alpha[HEAD],
                                        quad_colour[HEAD], quad_luma[HEAD]};
        end
        else begin : head_empty
          assign head_option[offset] = '0;
        end

        if (TAIL < 4) begin : tail_pixel
          assign tail_option[offset] = {quad_covered[TAIL], quad_alpha[TAIL],
                                        quad_colour[TAIL], quad_luma[TAIL]};
        end
        else begin : tail_empty
          assign tail_option[offset] = '0;
        end
      end

      always_ff @(posedge clock) begin
        if (fresh) begin
          tail[lane] <= tail_option[held];
        end
      end

      // Held lanes carry the tail, the others the fresh quad's pixels or
      // an uncovered pixel
      logic        is_held;
      logic [50:0] pixel;

      assign is_held = COUNT_WIDTH'(lane) < held;
      assign pixel   = is_held ? tail[lane] : fresh ? head_option[held] : 51'd0;

      assign lane_luma[lane]     = pixel[9:0];
      assign lane_colour[lane]   = pixel[39:10];
      assign lane_alpha[lane]    = pixel[49:40];
      assign lane_covered[lane]  = pixel[50];
      assign lane_merged[lane]   = is_held ? tail_merged : fresh && quad_merged;
      assign lane_previous[lane] = is_held;
    end

    assign beat_valid        = fresh || held != '0;
    assign beat_first        = fresh;
    assign beat_last         = held != '0;
    assign closing_uncovered = tail_uncovered;
    assign closing_cb        = tail_cb;
    assign closing_cr        = tail_cr;
  end
  else begin : beats
    localparam int INDEX_WIDTH = $clog2(BEATS);

    // Beat counter, restarted by every quad that enters the register
    logic                   active;
    logic [INDEX_WIDTH-1:0] index;
    logic [INDEX_WIDTH-1:0] index_next;
    logic                   active_next;

    always_comb begin
      index_next  = index;
      active_next = active;
      if (read_valid) begin
        index_next  = '0;
        active_next = 1'b1;
      end
      else if (active && index == INDEX_WIDTH'(BEATS - 1)) begin
        active_next = 1'b0;
      end
      else if (active) begin
        index_next = index + 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        active <= 1'b0;
        index  <= '0;
      end
      else begin
        active <= active_next;
        index  <= index_next;
      end
    end

    assign beat_valid = active;
    assign beat_first = index == '0;
    assign beat_last  = index == INDEX_WIDTH'(BEATS - 1);

    // Lane l of beat b carries pixel b LANES + l, and lanes past pixel 3
    // carry an uncovered pixel
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
      logic [BEATS-1:0][9:0] luma_option;
      logic [BEATS-1:0][9:0] red_option;
      logic [BEATS-1:0][9:0] green_option;
      logic [BEATS-1:0][9:0] blue_option;
      logic [BEATS-1:0][9:0] alpha_option;
      logic [BEATS-1:0]      covered_option;

      for (genvar beat = 0; beat < BEATS; beat++) begin : option
        localparam int PIXEL = beat * LANES + lane;

        if (PIXEL < 4) begin : pixel
          assign luma_option[beat]    = quad_luma[PIXEL];
          assign red_option[beat]     = quad_colour[PIXEL][9:0];
          assign green_option[beat]   = quad_colour[PIXEL][19:10];
          assign blue_option[beat]    = quad_colour[PIXEL][29:20];
          assign alpha_option[beat]   = quad_alpha[PIXEL];
          assign covered_option[beat] = quad_covered[PIXEL];
        end
        else begin : empty
          assign luma_option[beat]    = 10'd0;
          assign red_option[beat]     = 10'd0;
          assign green_option[beat]   = 10'd0;
          assign blue_option[beat]    = 10'd0;
          assign alpha_option[beat]   = 10'd0;
          assign covered_option[beat] = 1'b0;
        end
      end

      // One copy of the beat index per 10-bit field, as each select bit
      // loads two gates
      logic [4:0][INDEX_WIDTH-1:0] field_index;

      (* keep *)
      always_ff @(posedge clock) begin
        field_index <= {5{index_next}};
      end

      assign lane_luma[lane]          = luma_option[field_index[0]];
      assign lane_colour[lane][9:0]   = red_option[field_index[1]];
      assign lane_colour[lane][19:10] = green_option[field_index[2]];
      assign lane_colour[lane][29:20] = blue_option[field_index[3]];
      assign lane_alpha[lane]         = alpha_option[field_index[4]];
      assign lane_covered[lane]       = covered_option[field_index[4]];
    end
  end

  // A beat carries one quad where LANES divides 4
  if (4 % LANES == 0) begin : one_quad_per_beat
    assign lane_merged       = {LANES{quad_merged}};
    assign lane_previous     = '0;
    assign closing_uncovered = quad_uncovered;
    assign closing_cb        = quad_cb;
    assign closing_cr        = quad_cr;
  end

endmodule
