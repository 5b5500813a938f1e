// ============================================================================
// tile_mover.sv    Fabric tile loads and drain link output
// ============================================================================

module tile_mover
  import termite_rop_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  cfg_reset,
  input  logic                                  port_reset,
  input  logic                                  scan_enable,

  // Fabric read master
  output logic                                  fab_arvalid,
  input  logic                                  fab_arready,
  output logic [ADDR_WIDTH-1:0]                 fab_araddr,
  output logic [7:0]                            fab_arlen,
  output logic [2:0]                            fab_arsize,
  output logic [1:0]                            fab_arburst,
  input  logic                                  fab_rvalid,
  output logic                                  fab_rready,
  input  logic [BEAT_WIDTH-1:0]                 fab_rdata,
  input  logic [1:0]                            fab_rresp,
  input  logic                                  fab_rlast,

  // Drain link
  output logic                                  drain_valid,
  input  logic                                  drain_ready,
  output logic [BEAT_WIDTH-1:0]                 drain_data,
  output logic                                  drain_last,
  output logic [TILE_POS_WIDTH-1:0]             drain_tile_x,
  output logic [TILE_POS_WIDTH-1:0]             drain_tile_y,
  output logic [ADDR_WIDTH-1:6]                 drain_luma_addr,
  output logic [ADDR_WIDTH-1:6]                 drain_chroma_addr,
  output logic [PITCH_HIGH:6]                   drain_pitch,

  // Jobs from tile control
  input  logic                                  load_start,
  input  logic                                  load_target,
  input  logic [ADDR_WIDTH-1:6]                 load_luma_address,
  input  logic [ADDR_WIDTH-1:6]                 load_chroma_address,
  input  logic [PITCH_HIGH:6]                   load_pitch,
  input  logic [TILE_POS_WIDTH-1:0]             load_tile_x,
  input  logic [TILE_POS_WIDTH-1:0]             load_tile_y,
  output logic                                  load_done,
  input  logic [1:0]                            drain_owed,
  input  logic                                  drain_start,
  input  logic                                  drain_source,
  input  logic [TILE_POS_WIDTH-1:0]             closed_tile_x,
  input  logic [TILE_POS_WIDTH-1:0]             closed_tile_y,
  input  logic [ADDR_WIDTH-1:6]                 closed_luma_address,
  input  logic [ADDR_WIDTH-1:6]                 closed_chroma_address,
  input  logic [PITCH_HIGH:6]                   closed_pitch,
  output logic                                  drain_done,

  // Tile buffer ports, index 0 luma even, 1 luma odd, 2 chroma
  output logic [2:0]                            mover_write_enable,
  output logic                                  mover_write_buffer,
  output logic [2:0][SRAM_ADDR_WIDTH-1:0]       mover_write_address,
  output logic [2:0][SRAM_DATA_WIDTH-1:0]       mover_write_data,
  output logic [2:0]                            mover_read_enable,
  output logic                                  mover_read_buffer,
  output logic [2:0][SRAM_ADDR_WIDTH-1:0]       mover_read_address,
  input  logic [SRAM_DATA_WIDTH-1:0]            luma_even_data [2],
  input  logic [SRAM_DATA_WIDTH-1:0]            luma_odd_data [2],
  input  logic [SRAM_DATA_WIDTH-1:0]            chroma_data [2],

  output logic                                  fabric_error_toggle,
  output logic [2*TILE_POS_WIDTH-1:0]           fabric_error_tile
);

  localparam int ROWS_PER_TILE  = 48;
  localparam int WORDS_PER_SRAM = 128;
  localparam int BEATS_PER_TILE = 96;

  // ==========================================================================
  // Load requests
  // ==========================================================================

  logic                      load_active;
  logic                      load_buffer;
  logic [ADDR_WIDTH-1:6]     even_row_address;
  logic [ADDR_WIDTH-1:6]     odd_row_address;
  logic [ADDR_WIDTH-1:6]     chroma_row_address;
  logic [ADDR_WIDTH-1:6]     even_row_ahead;
  logic [ADDR_WIDTH-1:6]     odd_row_ahead;
  logic [ADDR_WIDTH-1:6]     chroma_row_ahead;
  logic [ADDR_WIDTH-1:6]     row_pitch;
  logic [5:0]                requests_issued;
  logic [1:0]                request_kind;
  logic                      request_take;
  logic [ADDR_WIDTH-1:6]     request_row;

  assign fab_arlen   = 8'd1;
  assign fab_arsize  = 3'd5;
  assign fab_arburst = 2'b01;

  // Requests start a cycle after the load, once the row sums are ready
  logic load_primed;

  always_ff @(posedge clock) begin
    if (reset) begin
      load_primed <= 1'b0;
    end
    else begin
      load_primed <= load_active && !load_start;
    end
  end

  // Request queue
  // Requests wait in the address register that drives the port and in one
  // spare behind it, so fab_arready (515 ps outside) only moves the queue
  // and never reaches the row address adders or the counters.
  logic                  spare_valid;
  logic [ADDR_WIDTH-1:6] spare_row;
  logic [ADDR_WIDTH-1:6] next_row;
  logic                  request_pop;

  assign request_take = load_active
                     && load_primed
                     && (requests_issued != ROWS_PER_TILE)
                     && !spare_valid;

  assign request_pop = fab_arvalid && fab_arready;

  always_comb begin
    case (request_kind)
      2'd0:    next_row = even_row_address;
      2'd1:    next_row = odd_row_address;
      default: next_row = chroma_row_address;
    endcase
  end

  always_ff @(posedge clock) begin
    if (port_reset || reset) begin
      fab_arvalid <= 1'b0;
    end
    else if (request_pop) begin
      fab_arvalid <= spare_valid || request_take;
    end
    else if (request_take) begin
      fab_arvalid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end
    else if (request_pop) begin
      spare_valid <= 1'b0;
    end
    else if (request_take && fab_arvalid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (request_pop) begin
      request_row <= spare_valid ? spare_row : next_row;
    end
    else if (!fab_arvalid) begin
      request_row <= next_row;
    end
  end

  logic spare_clock;

  clock_gate spare_gate (
    .clock       (clock),
    .enable      (request_take),
    .test_enable (scan_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_row <= next_row;
  end

  assign fab_araddr = {request_row, 6'b0};

  // Row addresses
  // Rows go luma 2k, luma 2k+1, chroma k. Each kind's next address is added
  // a cycle ahead, so fab_arready only selects it. A kind recurs no sooner
  // than three requests later, when its sum is ready.
  logic row_clock;

  clock_gate row_gate (
    .clock       (clock),
    .enable      (load_start || request_take),
    .test_enable (scan_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (load_start) begin
      even_row_address   <= load_luma_address;
      odd_row_address    <= load_luma_address + {{(ADDR_WIDTH - PITCH_HIGH - 1){1'b0}}, load_pitch};
      chroma_row_address <= load_chroma_address;
      row_pitch          <= {{(ADDR_WIDTH - PITCH_HIGH - 1){1'b0}}, load_pitch};
    end
    else if (request_take) begin
      case (request_kind)
        2'd0:    even_row_address   <= even_row_ahead;
        2'd1:    odd_row_address    <= odd_row_ahead;
        default: chroma_row_address <= chroma_row_ahead;
      endcase
    end
  end

  // The sums change only in the cycle after a row address or the pitch
  // changed, so their registers are clocked only then
  logic rows_moved;
  logic ahead_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      rows_moved <= 1'b1;
    end
    else begin
      rows_moved <= load_start || request_take;
    end
  end

  clock_gate ahead_gate (
    .clock       (clock),
    .enable      (rows_moved),
    .test_enable (scan_enable),
    .gated_clock (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    even_row_ahead   <= even_row_address + (row_pitch << 1);
    odd_row_ahead    <= odd_row_address + (row_pitch << 1);
    chroma_row_ahead <= chroma_row_address + row_pitch;
  end

  always_ff @(posedge clock) begin
    if (reset || load_start) begin
      requests_issued <= '0;
      request_kind    <= 2'd0;
    end
    else if (request_take) begin
      requests_issued <= requests_issued + 6'd1;
      request_kind    <= (request_kind == 2'd2) ? 2'd0 : request_kind + 2'd1;
    end
  end

  // ==========================================================================
  // Load responses
  // ==========================================================================

  logic                      beat_accept;
  logic [5:0]                rows_received;
  logic [1:0]                response_kind;
  logic [1:0]                response_next_kind;
  logic                      response_half;
  logic                      load_error;
  logic                      load_complete;
  logic [3:0]                load_words   [3];
  logic [7:0]                load_written [3];
  logic [2:0]                load_write;
  logic [3:0]                words_left   [3];
  logic [2:0]                room;
  logic [2:0]                room_for_two;
  logic                      ready_without_beat;
  logic                      ready_within_row;
  logic                      ready_after_row;
  logic [2:0][1:0][BEAT_WIDTH-1:0] load_beat;
  logic                      drain_active;
  logic                      drain_buffer;
  logic [7:0]                read_count   [3];

  assign beat_accept        = fab_rvalid && fab_rready;
  assign response_next_kind = (response_kind == 2'd2) ? 2'd0 : response_kind + 2'd1;

  always_ff @(posedge clock) begin
    if (reset || load_start) begin
      rows_received <= '0;
      response_kind <= 2'd0;
      response_half <= 1'b0;
      load_error    <= 1'b0;
    end
    else if (beat_accept) begin
      if (fab_rlast) begin
        rows_received <= rows_received + 6'd1;
        response_kind <= response_next_kind;
        response_half <= 1'b0;
      end
      else begin
        response_half <= 1'b1;
      end
      if (fab_rresp != 2'b00) begin
        load_error <= 1'b1;
      end
    end
  end

  // Beat buffers, two per SRAM, each clocked in quarters of 64 flops. With
  // one gate for 256 flops the gated tree was four buffers deep, so the gate
  // sat early in the clock tree and its enable from fab_rvalid missed setup
  // after global routing. The slot select comes from registers alone, and
  // fab_rvalid, late at its port, meets it in one instantiated gate ahead of
  // the clock gates, since synthesis put fab_rvalid at the start of a
  // three-gate cone.
  for (genvar s = 0; s < 3; s++) begin : load_store
    for (genvar h = 0; h < 2; h++) begin : half
      logic beat_slot;
      logic beat_enable;

      assign beat_slot = fab_rready && (response_kind == s) && (response_half == h);

      AND2x2_ASAP7_75t_R beat_gate (
        .A (fab_rvalid),
        .B (beat_slot),
        .Y (beat_enable)
      );

      for (genvar q = 0; q < 4; q++) begin : quarter
        logic quarter_clock;

        clock_gate gate (
          .clock       (clock),
          .enable      (beat_enable),
          .test_enable (scan_enable),
          .gated_clock (quarter_clock)
        );

        always_ff @(posedge quarter_clock) begin
          load_beat[s][h][64*q +: 64] <= fab_rdata[64*q +: 64];
        end
      end
    end
  end

  // Word writes, each held back until the drain has read that word. The
  // selected word is registered before it goes to the SRAM, because one
  // count bit selects among 512 beat bits for each port and the SRAM's
  // write setup left no room for that select after placement. The write
  // lands one cycle after the count moves, which is no later than the
  // cycle in which the load completes and the buffer changes owner.
  for (genvar s = 0; s < 3; s++) begin : load_port
    logic                  write_allowed;
    logic                  beat_arrives;
    logic [BEAT_WIDTH-1:0] write_beat;

    assign write_allowed = !drain_owed[load_buffer]
                        || (drain_active
                            && (drain_buffer == load_buffer)
                            && (load_written[s] < read_count[s]));

    assign load_write[s] = load_active && (load_words[s] != 4'd0) && write_allowed;
    assign write_beat    = load_written[s][2] ? load_beat[s][1] : load_beat[s][0];

    // The address and data are taken only with a write, as the SRAM reads
    // them only with its write enable
    logic write_clock;

    clock_gate write_gate (
      .clock       (clock),
      .enable      (load_write[s]),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge clock) begin
      mover_write_enable[s] <= load_write[s];
    end

    always_ff @(posedge write_clock) begin
      mover_write_address[s] <= load_written[s][SRAM_ADDR_WIDTH-1:0];
      mover_write_data[s]    <= write_beat[64*load_written[s][1:0] +: 64];
    end

    assign beat_arrives    = beat_accept && (response_kind == s);
    assign words_left[s]   = load_words[s] - {3'd0, load_write[s]};
    assign room[s]         = (words_left[s] <= 4'd4);
    assign room_for_two[s] = (words_left[s] == 4'd0);

    always_ff @(posedge clock) begin
      if (reset || load_start) begin
        load_words[s]   <= '0;
        load_written[s] <= '0;
      end
      else begin
        load_words[s]   <= words_left[s] + (beat_arrives ? 4'd4 : 4'd0);
        load_written[s] <= load_written[s] + {7'd0, load_write[s]};
      end
    end
  end

  always_ff @(posedge clock) begin
    mover_write_buffer <= load_buffer;
  end

  // The ready flop looks one beat ahead: each case of this cycle's beat is
  // worked out first, so the fabric inputs only drive the final select.
  assign ready_without_beat = (rows_received != ROWS_PER_TILE) && room[response_kind];
  assign ready_within_row   = (rows_received != ROWS_PER_TILE) && room_for_two[response_kind];
  assign ready_after_row    = (rows_received < ROWS_PER_TILE - 1) && room[response_next_kind];

  always_ff @(posedge clock) begin
    if (port_reset || reset) begin
      fab_rready <= 1'b0;
    end
    else if (load_start) begin
      fab_rready <= 1'b1;
    end
    else if (!load_active) begin
      fab_rready <= 1'b0;
    end
    else if (!beat_accept) begin
      fab_rready <= ready_without_beat;
    end
    else if (fab_rlast) begin
      fab_rready <= ready_after_row;
    end
    else begin
      fab_rready <= ready_within_row;
    end
  end

  // Load completion
  assign load_complete = load_active
                      && (rows_received == ROWS_PER_TILE)
                      && (load_written[0] == WORDS_PER_SRAM)
                      && (load_written[1] == WORDS_PER_SRAM)
                      && (load_written[2] == WORDS_PER_SRAM)
                      && !drain_owed[load_buffer];

  assign load_done = load_complete;

  always_ff @(posedge clock) begin
    if (reset) begin
      load_active <= 1'b0;
    end
    else if (load_start) begin
      load_active <= 1'b1;
    end
    else if (load_complete) begin
      load_active <= 1'b0;
    end
  end

  // Error event toggle
  // Both ends of the pair are cleared by either reset, so a reset of one
  // domain alone never shows as an error in the other.
  always_ff @(posedge clock) begin
    if (reset || cfg_reset) begin
      fabric_error_toggle <= 1'b0;
    end
    else if (load_complete && load_error) begin
      fabric_error_toggle <= !fabric_error_toggle;
    end
  end

  always_ff @(posedge clock) begin
    if (load_start) begin
      load_buffer <= load_target;
    end
  end

  // Error tile
  // The loading tile is kept from the load start, because the next load can
  // start in the cycle after this one completes. The error tile is written
  // with the toggle, and the cfg side takes it when it sees the toggle move.
  logic [TILE_POS_WIDTH-1:0] loading_tile_x;
  logic [TILE_POS_WIDTH-1:0] loading_tile_y;

  always_ff @(posedge clock) begin
    if (reset) begin
      loading_tile_x    <= '0;
      loading_tile_y    <= '0;
      fabric_error_tile <= '0;
    end
    else begin
      if (load_start) begin
        loading_tile_x <= load_tile_x;
        loading_tile_y <= load_tile_y;
      end
      if (load_complete && load_error) begin
        fabric_error_tile <= {loading_tile_y, loading_tile_x};
      end
    end
  end

  // ==========================================================================
  // Drain reads
  // ==========================================================================

  logic                         drain_finished;
  logic [1:0]                   slot_used        [3];
  logic [1:0]                   slot_full        [3];
  logic [2:0]                   read_issue;
  logic                         capture_valid    [3];
  logic [2:0]                   capture_position [3];
  logic [SRAM_DATA_WIDTH-1:0]   capture_data     [3];
  logic [2:0][7:0][SRAM_DATA_WIDTH-1:0] drain_word;
  logic [1:0]                   output_kind;
  logic                         output_half;
  logic [6:0]                   output_count;
  logic                         output_load;

  assign capture_data[0] = luma_even_data[drain_buffer];
  assign capture_data[1] = luma_odd_data[drain_buffer];
  assign capture_data[2] = chroma_data[drain_buffer];

  assign mover_read_buffer = drain_buffer;

  for (genvar s = 0; s < 3; s++) begin : drain_port
    logic read_slot;

    // A read opens a beat slot only once the slot's last beat has left
    assign read_slot = read_count[s][2];
    assign read_issue[s] = drain_active
                        && !read_count[s][7]
                        && ((read_count[s][1:0] != 2'd0) || !slot_used[s][read_slot]);

    assign mover_read_enable[s]  = read_issue[s];
    assign mover_read_address[s] = read_count[s][SRAM_ADDR_WIDTH-1:0];

    always_ff @(posedge clock) begin
      if (reset || drain_start) begin
        read_count[s]    <= '0;
        slot_used[s]     <= '0;
        slot_full[s]     <= '0;
        capture_valid[s] <= 1'b0;
      end
      else begin
        read_count[s]    <= read_count[s] + {7'd0, read_issue[s]};
        capture_valid[s] <= read_issue[s];
        for (int h = 0; h < 2; h++) begin
          if (output_load && (output_kind == s) && (output_half == h)) begin
            slot_used[s][h] <= 1'b0;
            slot_full[s][h] <= 1'b0;
          end
          else begin
            if (read_issue[s] && (read_count[s][1:0] == 2'd0) && (read_slot == h)) begin
              slot_used[s][h] <= 1'b1;
            end
            if (capture_valid[s] && (capture_position[s] == 3'(4 * h + 3))) begin
              slot_full[s][h] <= 1'b1;
            end
          end
        end
      end
    end

    always_ff @(posedge clock) begin
      if (read_issue[s]) begin
        capture_position[s] <= read_count[s][2:0];
      end
    end

    // Drain words, one gate per word position
    for (genvar p = 0; p < 8; p++) begin : word
      logic word_enable;
      logic word_clock;

      assign word_enable = capture_valid[s] && (capture_position[s] == p);

      clock_gate gate (
        .clock       (clock),
        .enable      (word_enable),
        .test_enable (scan_enable),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        drain_word[s][p] <= capture_data[s];
      end
    end
  end

  // ==========================================================================
  // Drain output
  // ==========================================================================

  logic                                  beat_ready;
  logic [7:0][SRAM_DATA_WIDTH-1:0]       output_row;
  logic [BEAT_WIDTH-1:0]                 output_beat;
  logic                                  output_clock;

  assign beat_ready = drain_active
                   && (output_count != BEATS_PER_TILE)
                   && slot_full[output_kind][output_half];

  // drain_ready reaches only this gate term and a few control flops, and
  // the beat register takes its load through the clock gate
  assign output_load = beat_ready && (!drain_valid || drain_ready);

  always_comb begin
    case (output_kind)
      2'd0:    output_row = drain_word[0];
      2'd1:    output_row = drain_word[1];
      default: output_row = drain_word[2];
    endcase
  end

  assign output_beat = output_half ? output_row[7:4] : output_row[3:0];

  clock_gate output_gate (
    .clock       (clock),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    drain_data <= output_beat;
  end

  always_ff @(posedge clock) begin
    if (port_reset || reset) begin
      drain_valid <= 1'b0;
    end
    else if (output_load) begin
      drain_valid <= 1'b1;
    end
    else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_last     <= 1'b0;
      drain_finished <= 1'b0;
    end
    else begin
      if (output_load) begin
        drain_last <= (output_count == BEATS_PER_TILE - 1);
      end
      drain_finished <= drain_valid && drain_ready && drain_last;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || drain_start) begin
      output_kind  <= 2'd0;
      output_half  <= 1'b0;
      output_count <= '0;
    end
    else if (output_load) begin
      output_count <= output_count + 7'd1;
      output_half  <= !output_half;
      if (output_half) begin
        output_kind <= (output_kind == 2'd2) ? 2'd0 : output_kind + 2'd1;
      end
    end
  end

  assign drain_done = drain_finished;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_active <= 1'b0;
    end
    else if (drain_start) begin
      drain_active <= 1'b1;
    end
    else if (drain_finished) begin
      drain_active <= 1'b0;
    end
  end

  // Tile fields, held for the whole tile
  logic tile_clock;

  clock_gate tile_gate (
    .clock       (clock),
    .enable      (drain_start),
    .test_enable (scan_enable),
    .gated_clock (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    drain_buffer      <= drain_source;
    drain_tile_x      <= closed_tile_x;
    drain_tile_y      <= closed_tile_y;
    drain_luma_addr   <= closed_luma_address;
    drain_chroma_addr <= closed_chroma_address;
    drain_pitch       <= closed_pitch;
  end

endmodule
