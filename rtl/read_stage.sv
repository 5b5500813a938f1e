// ============================================================================
// read_stage.sv    Tile select, forwarding and read data register
// ============================================================================

module read_stage #(
  parameter int LANES = 4
) (
  input  logic                 clock,
  input  logic                 scan_enable,

  // Quad in cycle 1
  input  logic [3:0][29:0]     hazard_colour,
  input  logic [3:0][9:0]      hazard_alpha,
  input  logic [3:0]           hazard_covered,
  input  logic                 hazard_opaque,
  input  logic [1:0]           hazard_uncovered,
  input  logic                 hazard_high,
  input  logic                 session_buffer,

  // Cycle 2
  input  logic                 read_valid,
  input  logic                 hazard_loaded,
  input  logic [1:0][63:0]     luma_even_data,
  input  logic [1:0][63:0]     luma_odd_data,
  input  logic [1:0][63:0]     chroma_data,
  input  logic [5:0]           forward_write,
  input  logic [5:0]           forward_copy,
  input  logic [5:0][9:0]      write_lanes,
  input  logic [5:0][9:0]      copy_lanes,

  // Cycle 3
  output logic [3:0][9:0]      quad_luma,
  output logic [9:0]           quad_cb,
  output logic [9:0]           quad_cr,
  output logic [3:0][29:0]     quad_colour,
  output logic [3:0][9:0]      quad_alpha,
  output logic [3:0]           quad_covered,
  output logic                 quad_merged,
  output logic [1:0]           quad_uncovered
);

  localparam int BEATS = (4 + LANES - 1) / LANES;

  // ==========================================================================
  // Cycle 2 registers
  // ==========================================================================

  logic [3:0][29:0] colour;
  logic [3:0][9:0]  alpha;
  logic [3:0]       covered;
  logic             merged;
  logic [1:0]       uncovered;

  // The quad in cycle 1 is registered in the cycle after the hazard stage
  // took it. The hazard stage holds its quad until the next one arrives,
  // so in the other cycles these registers would only take the values they
  // already hold.
  logic hazard_clock;

  clock_gate hazard_gate (
    .clock       (clock),
    .enable      (hazard_loaded),
    .test_enable (scan_enable),
    .gated_clock (hazard_clock)
  );

  always_ff @(posedge hazard_clock) begin
    colour    <= hazard_colour;
    alpha     <= hazard_alpha;
    covered   <= hazard_covered;
    merged    <= !hazard_opaque;
    uncovered <= hazard_uncovered;
  end

  // One-hot buffer and half-word select, one copy per SRAM to keep fanout
  // at 20 loads. The copies are kept from being merged by synthesis.
  logic [3:0] select_next;
  logic [3:0] select_even;
  logic [3:0] select_odd;
  logic [3:0] select_chroma;

  assign select_next = {session_buffer && hazard_high,
                        session_buffer && !hazard_high,
                        !session_buffer && hazard_high,
                        !session_buffer && !hazard_high};

  (* keep *)
  always_ff @(posedge clock) begin
    select_even   <= select_next;
    select_odd    <= select_next;
    select_chroma <= select_next;
  end

  // ==========================================================================
  // Tile and lane select
  // ==========================================================================

  // Candidate lanes as buffer 0 low half, buffer 0 high half, buffer 1 low
  // half, buffer 1 high half
  logic [5:0][9:0] sram_lanes;

  for (genvar lane = 0; lane < 2; lane++) begin : pick
    logic [3:0][9:0] even_candidate;
    logic [3:0][9:0] odd_candidate;
    logic [3:0][9:0] chroma_candidate;
    logic [3:0][9:0] even_chosen;
    logic [3:0][9:0] odd_chosen;
    logic [3:0][9:0] chroma_chosen;

    for (genvar option = 0; option < 4; option++) begin : option_lane
      localparam int BUFFER = option / 2;
      localparam int LOW    = 32 * (option % 2) + 16 * lane + 6;

      assign even_candidate[option]   = luma_even_data[BUFFER][LOW +: 10];
      assign odd_candidate[option]    = luma_odd_data[BUFFER][LOW +: 10];
      assign chroma_candidate[option] = chroma_data[BUFFER][LOW +: 10];

      assign even_chosen[option]   = select_even[option] ? even_candidate[option] : 10'd0;
      assign odd_chosen[option]    = select_odd[option] ? odd_candidate[option] : 10'd0;
      assign chroma_chosen[option] = select_chroma[option] ? chroma_candidate[option] : 10'd0;
    end

    assign sram_lanes[lane]     = even_chosen[0] | even_chosen[1] | even_chosen[2] | even_chosen[3];
    assign sram_lanes[lane + 2] = odd_chosen[0] | odd_chosen[1] | odd_chosen[2] | odd_chosen[3];
    assign sram_lanes[lane + 4] = chroma_chosen[0] | chroma_chosen[1] | chroma_chosen[2] | chroma_chosen[3];
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // The write stage takes priority over its copy, which is one write older
  logic [5:0][9:0] read_lanes;

  for (genvar lane = 0; lane < 6; lane++) begin : forward
    assign read_lanes[lane] = forward_write[lane] ? write_lanes[lane]
                            : forward_copy[lane]  ? copy_lanes[lane]
                            : sram_lanes[lane];
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================

  // The quad's fields are registered when it leaves cycle 2. The read data
  // feed only the destination path, which an opaque quad leaves unused
  // (blend_channel takes a zero destination), so at four lanes they are
  // registered only for a quad that reads. With fewer lanes every register
  // takes the quad whenever it is read: at LANES = 2 the register holds it
  // for both its beats, and at LANES = 3 the lane distributor keeps the
  // pixels of its second beat, as the next quad can follow a cycle later.
  logic register_clock;
  logic read_clock;

  clock_gate gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clock (register_clock)
  );

  if (BEATS == 1) begin : merged_reads
    clock_gate read_gate (
      .clock       (clock),
      .enable      (read_valid && merged),
      .test_enable (scan_enable),
      .gated_clock (read_clock)
    );
  end
  else begin : every_read
    assign read_clock = register_clock;
  end

  always_ff @(posedge read_clock) begin
    quad_luma <= read_lanes[3:0];
    quad_cb   <= read_lanes[4];
    quad_cr   <= read_lanes[5];
  end

  always_ff @(posedge register_clock) begin
    quad_colour    <= colour;
    quad_alpha     <= alpha;
    quad_covered   <= covered;
    quad_merged    <= merged;
    quad_uncovered <= uncovered;
  end

endmodule
