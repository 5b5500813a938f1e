// ============================================================================
// pixel_pipeline.sv    Quad blend and conversion pipeline
// ============================================================================

module pixel_pipeline #(
  parameter int LANES = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_enable,

  // Quad input
  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [39:0] quad_red,
  input  logic [39:0] quad_green,
  input  logic [39:0] quad_blue,
  input  logic [39:0] quad_alpha,
  input  logic [3:0]  quad_mask,
  input  logic [3:0]  quad_x,
  input  logic [3:0]  quad_y,
  input  logic        quad_last,

  // Sessions
  input  logic        session_valid,
  input  logic        session_buffer,
  output logic        session_close,
  output logic        flush_done,
  output logic        flush_buffer,
  output logic        pipeline_empty,

  // Tile buffer read
  output logic        read_enable,
  output logic        read_buffer,
  output logic [6:0]  read_address,
  input  logic [63:0] luma_even_data [2],
  input  logic [63:0] luma_odd_data [2],
  input  logic [63:0] chroma_data [2],

  // Tile buffer write
  output logic        write_enable,
  output logic        write_buffer,
  output logic [6:0]  write_address,
  output logic [63:0] luma_even_write_data,
  output logic [63:0] luma_odd_write_data,
  output logic [63:0] chroma_write_data,
  output logic [3:0]  luma_even_write_mask,
  output logic [3:0]  luma_odd_write_mask,
  output logic [3:0]  chroma_write_mask
);

  // ==========================================================================
  // Input, cycles 0 and 1
  // ==========================================================================

  logic         skid_valid;
  logic [172:0] skid_data;
  logic         skid_take;
  logic         skid_empty;

  quad_skid_buffer #(.WIDTH(173)) skid (
    .clock       (clock),
    .reset       (reset),
    .port_reset  (port_reset),
    .scan_enable (scan_enable),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_data   ({quad_last, quad_y, quad_x, quad_mask, quad_alpha, quad_blue, quad_green, quad_red}),
    .out_valid   (skid_valid),
    .out_data    (skid_data),
    .out_take    (skid_take),
    .empty       (skid_empty)
  );

  logic             hazard_valid;
  logic [3:0][29:0] hazard_colour;
  logic [3:0][9:0]  hazard_alpha;
  logic [3:0]       hazard_covered;
  logic             hazard_opaque;
  logic [1:0]       hazard_uncovered;
  logic [3:0]       hazard_x;
  logic [3:0]       hazard_y;
  logic             hazard_last;
  logic             issue;
  logic             hazard_loaded;
  logic             input_empty;

  quad_input_stage input_stage (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .in_valid         (skid_valid),
    .in_data          (skid_data),
    .in_take          (skid_take),
    .hazard_valid     (hazard_valid),
    .hazard_colour    (hazard_colour),
    .hazard_alpha     (hazard_alpha),
    .hazard_covered   (hazard_covered),
    .hazard_opaque    (hazard_opaque),
    .hazard_uncovered (hazard_uncovered),
    .hazard_x         (hazard_x),
    .hazard_y         (hazard_y),
    .hazard_last      (hazard_last),
    .issue            (issue),
    .hazard_loaded    (hazard_loaded),
    .empty            (input_empty)
  );

  // ==========================================================================
  // Hazard tracker and write control
  // ==========================================================================

  logic       read_valid;
  logic [9 + (4 + LANES - 1) / LANES:2] stage_valid;
  logic [5:0] forward_write;
  logic [5:0] forward_copy;
  logic       tracker_busy;

  hazard_tracker #(.LANES(LANES)) tracker (
    .clock                (clock),
    .reset                (reset),
    .hazard_valid         (hazard_valid),
    .hazard_covered       (hazard_covered),
    .hazard_opaque        (hazard_opaque),
    .hazard_x             (hazard_x),
    .hazard_y             (hazard_y),
    .hazard_last          (hazard_last),
    .issue                (issue),
    .session_valid        (session_valid),
    .session_buffer       (session_buffer),
    .session_close        (session_close),
    .read_enable          (read_enable),
    .read_buffer          (read_buffer),
    .read_address         (read_address),
    .read_valid           (read_valid),
    .forward_write        (forward_write),
    .forward_copy         (forward_copy),
    .write_enable         (write_enable),
    .write_buffer         (write_buffer),
    .write_address        (write_address),
    .luma_even_write_mask (luma_even_write_mask),
    .luma_odd_write_mask  (luma_odd_write_mask),
    .chroma_write_mask    (chroma_write_mask),
    .flush_done           (flush_done),
    .flush_buffer         (flush_buffer),
    .busy                 (tracker_busy),
    .stage_valid          (stage_valid)
  );

  assign pipeline_empty = skid_empty && input_empty && !tracker_busy;

  // ==========================================================================
  // Read, cycle 2
  // ==========================================================================

  logic [1:0][63:0] luma_even_words;
  logic [1:0][63:0] luma_odd_words;
  logic [1:0][63:0] chroma_words;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffer_words
    assign luma_even_words[buffer] = luma_even_data[buffer];
    assign luma_odd_words[buffer]  = luma_odd_data[buffer];
    assign chroma_words[buffer]    = chroma_data[buffer];
  end

  logic [5:0][9:0]  write_lanes;
  logic [5:0][9:0]  copy_lanes;
  logic [3:0][9:0]  fetched_luma;
  logic [9:0]       fetched_cb;
  logic [9:0]       fetched_cr;
  logic [3:0][29:0] fetched_colour;
  logic [3:0][9:0]  fetched_alpha;
  logic [3:0]       fetched_covered;
  logic             fetched_merged;
  logic [1:0]       fetched_uncovered;

  read_stage #(.LANES(LANES)) read (
    .clock            (clock),
    .scan_enable      (scan_enable),
    .hazard_colour    (hazard_colour),
    .hazard_alpha     (hazard_alpha),
    .hazard_covered   (hazard_covered),
    .hazard_opaque    (hazard_opaque),
    .hazard_uncovered (hazard_uncovered),
    .hazard_high      (hazard_x[0]),
    .session_buffer   (session_buffer),
    .read_valid       (read_valid),
    .hazard_loaded    (hazard_loaded),
    .luma_even_data   (luma_even_words),
    .luma_odd_data    (luma_odd_words),
    .chroma_data      (chroma_words),
    .forward_write    (forward_write),
    .forward_copy     (forward_copy),
    .write_lanes      (write_lanes),
    .copy_lanes       (copy_lanes),
    .quad_luma        (fetched_luma),
    .quad_cb          (fetched_cb),
    .quad_cr          (fetched_cr),
    .quad_colour      (fetched_colour),
    .quad_alpha       (fetched_alpha),
    .quad_covered     (fetched_covered),
    .quad_merged      (fetched_merged),
    .quad_uncovered   (fetched_uncovered)
  );

  localparam bit STAGE_GATES = LANES == 4;

  logic [10:3] stage_enable;
  logic [4:3]  destination_enable;

  // ==========================================================================
  // Lanes, cycle 3
  // ==========================================================================

  logic                   beat_valid;
  logic                   beat_first;
  logic                   beat_last;
  logic [LANES-1:0][9:0]  lane_luma;
  logic [LANES-1:0][29:0] lane_colour;
  logic [LANES-1:0][9:0]  lane_alpha;
  logic [LANES-1:0]       lane_covered;

  // Where LANES does not divide 4 (LANES = 3), a beat can end one quad and
  // start the next, so each lane carries its own quad's merge select and
  // the units that work per quad learn which lanes end a quad
  localparam bit SHARED_BEATS = 4 % LANES != 0;

  logic [LANES-1:0] lane_merged;
  logic [LANES-1:0] lane_previous;
  logic [1:0]       closing_uncovered;
  logic [9:0]       closing_cb;
  logic [9:0]       closing_cr;

  lane_distributor #(.LANES(LANES)) distributor (
    .clock             (clock),
    .reset             (reset),
    .read_valid        (read_valid),
    .quad_luma         (fetched_luma),
    .quad_colour       (fetched_colour),
    .quad_alpha        (fetched_alpha),
    .quad_covered      (fetched_covered),
    .quad_merged       (fetched_merged),
    .quad_uncovered    (fetched_uncovered),
    .quad_cb           (fetched_cb),
    .quad_cr           (fetched_cr),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .lane_luma         (lane_luma),
    .lane_colour       (lane_colour),
    .lane_alpha        (lane_alpha),
    .lane_covered      (lane_covered),
    .lane_merged       (lane_merged),
    .lane_previous     (lane_previous),
    .closing_uncovered (closing_uncovered),
    .closing_cb        (closing_cb),
    .closing_cr        (closing_cr)
  );

  // Values that follow each beat
  logic [LANES-1:0][29:0] source_colour;
  logic [LANES-1:0][9:0]  source_alpha;
  logic [LANES-1:0]       source_covered;
  logic                   source_merged;

  // ==========================================================================
  // Stage clock enables
  // ==========================================================================

  // At four lanes each quad spends one cycle in each stage, and the
  // tracker's valid of the quad in cycle n opens the gates of the registers
  // that take it at the end of cycle n. The destination path opens only
  // for a quad that reads. With fewer lanes a quad spans two beats of the
  // lane units and the stage registers run on the free clock.
  if (STAGE_GATES) begin : quad_valids
    assign stage_enable       = stage_valid[10:3];
    assign destination_enable = {stage_valid[4] && source_merged, stage_valid[3] && fetched_merged};
  end
  else begin : free_valids
    assign stage_enable       = '1;
    assign destination_enable = '1;
  end

  pipeline_delay #(.WIDTH(41 * LANES + 1), .DEPTH(1), .GATED(STAGE_GATES)) source_delay (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .stage_enable (stage_enable[3]),
    .in_value  ({fetched_merged, lane_covered, lane_alpha, lane_colour}),
    .out_value ({source_merged, source_covered, source_alpha, source_colour})
  );

  logic       convert_first;
  logic [1:0] convert_uncovered;
  logic [9:0] convert_cb;
  logic [9:0] convert_cr;

  // The per-quad fields of the quad that ends in the beat: where a beat
  // carries two quads, those of the quad fetched a cycle earlier
  pipeline_delay #(.WIDTH(23), .DEPTH(4), .GATED(STAGE_GATES)) convert_delay (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .stage_enable (stage_enable[6:3]),
    .in_value  ({beat_first,
                 SHARED_BEATS ? closing_uncovered : fetched_uncovered,
                 SHARED_BEATS ? closing_cb : fetched_cb,
                 SHARED_BEATS ? closing_cr : fetched_cr}),
    .out_value ({convert_first, convert_uncovered, convert_cb, convert_cr})
  );

  logic write_beat_valid;
  logic write_beat_first;
  logic write_beat_last;

  pipeline_delay #(.WIDTH(3), .DEPTH(6)) beat_delay (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .stage_enable ('1),
    .in_value  ({beat_valid, beat_first, beat_last}),
    .out_value ({write_beat_valid, write_beat_first, write_beat_last})
  );

  // Lanes that end a quad, for the chroma sums in cycle 7 and the write
  // stage's assembly in cycle 9, and each lane's merge select in cycle 4
  logic [LANES-1:0] convert_closing;
  logic [LANES-1:0] write_closing;
  logic [LANES-1:0] source_lane_merged;

  if (SHARED_BEATS) begin : shared_beats
    pipeline_delay #(.WIDTH(LANES), .DEPTH(4)) closing_delay (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .stage_enable ('1),
      .in_value     (lane_previous),
      .out_value    (convert_closing)
    );

    pipeline_delay #(.WIDTH(LANES), .DEPTH(2)) write_closing_delay (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .stage_enable ('1),
      .in_value     (convert_closing),
      .out_value    (write_closing)
    );

    pipeline_delay #(.WIDTH(LANES), .DEPTH(1)) merged_delay (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .stage_enable ('1),
      .in_value     (lane_merged),
      .out_value    (source_lane_merged)
    );
  end
  else begin : one_quad_per_beat
    assign convert_closing    = '0;
    assign write_closing      = '0;
    assign source_lane_merged = '0;
  end

  // ==========================================================================
  // Destination conversion, cycles 3 and 4
  // ==========================================================================

  logic [LANES-1:0][29:0] destination_colour;

  destination_converter #(.LANES(LANES), .GATED(STAGE_GATES)) destination (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .stage_enable (destination_enable),
    .luma         (lane_luma),
    .cb           (fetched_cb),
    .cr           (fetched_cr),
    .previous     (lane_previous),
    .colour       (destination_colour)
  );

  // ==========================================================================
  // Blend, cycles 5 and 6
  // ==========================================================================

  logic [LANES-1:0][29:0] blended_colour;

  for (genvar lane = 0; lane < LANES; lane++) begin : blend_lanes
    blend_lane #(.GATED(STAGE_GATES)) blend (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .stage_enable (stage_enable[6:4]),
      .alpha       (source_alpha[lane]),
      .merged      (SHARED_BEATS ? source_lane_merged[lane] : source_merged),
      .covered     (source_covered[lane]),
      .source      (source_colour[lane]),
      .destination (destination_colour[lane]),
      .result      (blended_colour[lane])
    );
  end

  // ==========================================================================
  // Forward conversion, cycles 7 to 9
  // ==========================================================================

  logic [LANES-1:0][9:0] converted_luma;
  logic [9:0]            converted_cb;
  logic [9:0]            converted_cr;

  forward_converter #(.LANES(LANES), .GATED(STAGE_GATES)) forward (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .stage_enable (stage_enable[8:7]),
    .colour     (blended_colour),
    .beat_first (convert_first),
    .closing    (convert_closing),
    .uncovered  (convert_uncovered),
    .cb_stored  (convert_cb),
    .cr_stored  (convert_cr),
    .luma       (converted_luma),
    .cb         (converted_cb),
    .cr         (converted_cr)
  );

  // ==========================================================================
  // Write, cycle 10
  // ==========================================================================

  write_stage #(.LANES(LANES), .GATED(STAGE_GATES)) write (
    .clock                (clock),
    .scan_enable          (scan_enable),
    .stage_enable         (stage_enable[10:9]),
    .beat_valid           (write_beat_valid),
    .beat_first           (write_beat_first),
    .beat_last            (write_beat_last),
    .closing              (write_closing),
    .luma                 (converted_luma),
    .cb                   (converted_cb),
    .cr                   (converted_cr),
    .luma_even_write_data (luma_even_write_data),
    .luma_odd_write_data  (luma_odd_write_data),
    .chroma_write_data    (chroma_write_data),
    .write_lanes          (write_lanes),
    .copy_lanes           (copy_lanes)
  );

endmodule
