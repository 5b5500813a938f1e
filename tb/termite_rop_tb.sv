// ============================================================================
// termite_rop_tb.sv    Self-checking top-level testbench
// ============================================================================

module termite_rop_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int MAX_COMMANDS = 64;
  localparam int MAX_QUADS    = 16384;
  localparam int TILE_BEATS   = 96;
  localparam int TILE_ROWS    = 48;
  localparam int MAX_BEATS    = MAX_COMMANDS * TILE_BEATS;

  localparam logic [7:0] ID_OFFSET             = 8'h00;
  localparam logic [7:0] STATUS_OFFSET         = 8'h04;
  localparam logic [7:0] ERROR_TILE_OFFSET     = 8'h08;
  localparam logic [7:0] LUMA_BASE_LO_OFFSET   = 8'h10;
  localparam logic [7:0] LUMA_BASE_HI_OFFSET   = 8'h14;
  localparam logic [7:0] CHROMA_BASE_LO_OFFSET = 8'h18;
  localparam logic [7:0] CHROMA_BASE_HI_OFFSET = 8'h1C;
  localparam logic [7:0] PITCH_OFFSET          = 8'h20;
  localparam logic [7:0] TILE_OFFSET           = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h5452_0101;

  // Case flags outside the packed fields
  localparam int PAUSE_BIT  = 94;
  localparam int WINDOW_BIT = 173;

  // Workload figures required by the specification, quads per kcycle
  localparam int OPAQUE_RATE_REQUIRED = 1000;
  localparam int MERGE_RATE_REQUIRED  = 500;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] STATUS_IDLE         = 32'h01;
  localparam logic [31:0] STATUS_CORE_RESET   = 32'h02;
  localparam logic [31:0] STATUS_FABRIC_ERROR = 32'h04;

  // ==========================================================================
  // Clocks, resets and run settings
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  real    period_ns = 0.938;
  real    skew_ns   = 0.1;
  string  test_name = "workload";
  string  case_name = "";
  string  cases_dir = "tests/cases";
  int     seed      = 1;
  int     lanes     = 4;
  longint cycle     = 0;
  longint cycle_limit = 200000;
  int     error_count = 0;

  // Both clocks change in one process so that their edges stay aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b1;
      cfg_clk  = !cfg_clk;
      #(period_ns / 2.0 * 1ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Shadow of the three-flop synchronisers, started as if out of reset
  logic [2:0] core_sync = 3'b111;
  logic [2:0] cfg_sync  = 3'b111;

  always @(posedge core_clk) begin
    core_sync <= {core_sync[1:0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_sync <= {cfg_sync[1:0], cfg_rst_n};
  end

  wire core_in_reset = !core_sync[2];
  wire core_release  = core_sync[1] && !core_sync[2];
  wire core_live     = core_rst_n && core_sync == 3'b111;
  wire cfg_in_reset  = !cfg_sync[2];
  wire cfg_live      = cfg_rst_n && cfg_sync == 3'b111;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [39:0]  quad_red   = '0;
  logic [39:0]  quad_green = '0;
  logic [39:0]  quad_blue  = '0;
  logic [39:0]  quad_alpha = '0;
  logic [3:0]   quad_mask  = '0;
  logic [3:0]   quad_x     = '0;
  logic [3:0]   quad_y     = '0;
  logic         quad_last  = 1'b0;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr  = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr  = '0;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         fab_arvalid;
  logic         fab_arready;
  logic [39:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic [2:0]   fab_arsize;
  logic [1:0]   fab_arburst;
  logic         fab_rvalid;
  logic         fab_rready;
  logic [255:0] fab_rdata;
  logic [1:0]   fab_rresp;
  logic         fab_rlast;

  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic [255:0] drain_data;
  logic         drain_last;
  logic [7:0]   drain_tile_x;
  logic [7:0]   drain_tile_y;
  logic [33:0]  drain_luma_addr;
  logic [33:0]  drain_chroma_addr;
  logic [9:0]   drain_pitch;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  termite_rop dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .quad_valid        (quad_valid),
    .quad_ready        (quad_ready),
    .quad_red          (quad_red),
    .quad_green        (quad_green),
    .quad_blue         (quad_blue),
    .quad_alpha        (quad_alpha),
    .quad_mask         (quad_mask),
    .quad_x            (quad_x),
    .quad_y            (quad_y),
    .quad_last         (quad_last),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .fab_arvalid       (fab_arvalid),
    .fab_arready       (fab_arready),
    .fab_araddr        (fab_araddr),
    .fab_arlen         (fab_arlen),
    .fab_arsize        (fab_arsize),
    .fab_arburst       (fab_arburst),
    .fab_rvalid        (fab_rvalid),
    .fab_rready        (fab_rready),
    .fab_rdata         (fab_rdata),
    .fab_rresp         (fab_rresp),
    .fab_rlast         (fab_rlast),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_data        (drain_data),
    .drain_last        (drain_last),
    .drain_tile_x      (drain_tile_x),
    .drain_tile_y      (drain_tile_y),
    .drain_luma_addr   (drain_luma_addr),
    .drain_chroma_addr (drain_chroma_addr),
    .drain_pitch       (drain_pitch)
  );

  fabric_model fabric (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .arvalid (fab_arvalid),
    .arready (fab_arready),
    .araddr  (fab_araddr),
    .rvalid  (fab_rvalid),
    .rready  (fab_rready),
    .rdata   (fab_rdata),
    .rresp   (fab_rresp),
    .rlast   (fab_rlast)
  );

  // ==========================================================================
  // Checks and random numbers
  // ==========================================================================

  // The verdict line goes out before $error, which can end the simulation
  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int unsigned percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return (next_random(state) % 100) < percent;
  endfunction

  int unsigned quad_random_state  = 1;
  int unsigned drain_random_state = 2;
  int unsigned axil_random_state  = 3;

  always @(posedge core_clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog at cycle %0d: %0d of %0d tiles drained, %0d of %0d quads accepted",
                     cycle, drained_tiles, command_count, quad_index, quad_count));
      $finish;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta        [3];
  logic [95:0]  commands    [MAX_COMMANDS];
  logic [175:0] quads       [MAX_QUADS];
  logic [255:0] drain_beats [MAX_BEATS];
  logic [95:0]  tiles       [MAX_COMMANDS];

  // Command of each drain since the last core reset, in drain order
  int drain_command [MAX_COMMANDS];

  int command_count = 0;
  int quad_count    = 0;

  // Quad categories for the workload figures
  bit quad_opaque   [MAX_QUADS];
  bit session_merge [MAX_COMMANDS];
  int quad_session  [MAX_QUADS];
  int session_last  [MAX_COMMANDS];

  task automatic load_case(input string name);
    string folder;
    int    session;

    folder = {cases_dir, "/", name, "/"};
    for (int index = 0; index < 3; index++) begin
      meta[index] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    command_count = int'(meta[0]);
    quad_count    = int'(meta[1]);
    if (command_count < 1 || command_count > MAX_COMMANDS || quad_count > MAX_QUADS
        || meta[2] != 32'(command_count * TILE_BEATS)) begin
      fail($sformatf("case %s: bad meta %0d %0d %0d", name, meta[0], meta[1], meta[2]));
      $finish;
    end

    $readmemh({folder, "commands.hex"}, commands, 0, command_count - 1);
    $readmemh({folder, "tiles.hex"}, tiles, 0, command_count - 1);
    $readmemh({folder, "drain.hex"}, drain_beats, 0, command_count * TILE_BEATS - 1);
    if (quad_count > 0) begin
      $readmemh({folder, "quads.hex"}, quads, 0, quad_count - 1);
    end
    fabric.load_memory({folder, "memory.hex"});

    // Sessions and their kind
    session = 0;
    for (int index = 0; index < command_count; index++) begin
      drain_command[index] = index;
      session_merge[index] = 1'b0;
      session_last[index]  = -1;
    end
    for (int index = 0; index < quad_count; index++) begin
      quad_opaque[index]  = quads[index][163:160] == 4'hF && quads[index][159:120] == {4{10'd1023}};
      quad_session[index] = session;
      if (session < command_count && !quad_opaque[index]) begin
        session_merge[session] = 1'b1;
      end
      if (quads[index][172]) begin
        if (session < command_count) begin
          session_last[session] = index;
        end
        session = session + 1;
      end
    end
    if (session != command_count) begin
      fail($sformatf("case %s: %0d closing quads for %0d commands", name, session, command_count));
      $finish;
    end
    quad_hold = first_held_quad(0);
    $display("case %s: %0d commands, %0d quads", name, command_count, quad_count);
  endtask

  // Quads of a session whose command waits for idle are held back
  function automatic int first_held_quad(input int from_command);
    for (int index = from_command; index < command_count; index++) begin
      if (index > 0 && commands[index][PAUSE_BIT]) begin
        return session_last[index - 1] + 1;
      end
    end
    return quad_count;
  endfunction

  // ==========================================================================
  // Quad driver
  // ==========================================================================

  int     quad_index       = 0;
  int     quad_limit       = 0;
  int     quad_hold        = 0;
  int     quad_gap_percent = 0;
  int     quad_restart     = 0;
  longint accept_cycle [MAX_QUADS];

  task automatic present_quad(input int index);
    quad_red   <= quads[index][39:0];
    quad_green <= quads[index][79:40];
    quad_blue  <= quads[index][119:80];
    quad_alpha <= quads[index][159:120];
    quad_mask  <= quads[index][163:160];
    quad_x     <= quads[index][167:164];
    quad_y     <= quads[index][171:168];
    quad_last  <= quads[index][172];
  endtask

  // A quad stays offered through a core reset, and a fresh sequence starts
  // from quad_restart (quad 0 unless a run moves it) in the first cycle
  // after the internal reset ends.
  always @(posedge core_clk) begin
    int next_index;

    next_index = quad_index;
    if (!core_in_reset && quad_valid && quad_ready) begin
      accept_cycle[quad_index] <= cycle;
      next_index = quad_index + 1;
    end

    if (core_release) begin
      next_index = quad_restart;
      quad_valid <= quad_limit > quad_restart && quad_count > quad_restart;
      present_quad(quad_restart);
    end else if (!core_rst_n || core_in_reset) begin
      quad_valid <= quad_count > 0;
      if (!quad_valid) begin
        present_quad(next_index < quad_count ? next_index : 0);
      end
    end else if (quad_valid && !quad_ready) begin
      quad_valid <= 1'b1;
    end else if (next_index < quad_limit && next_index < quad_hold && next_index < quad_count
                 && chance(quad_random_state, 100 - quad_gap_percent)) begin
      quad_valid <= 1'b1;
      present_quad(next_index);
    end else begin
      quad_valid <= 1'b0;
    end

    quad_index <= next_index;
  end

  // ==========================================================================
  // Tile buffer prediction and fabric request check
  // ==========================================================================

  // Each buffer keeps the identity of the last tile assigned to it. A
  // command for a held tile reuses its buffer, any other command is loaded
  // into the buffer that the previous command did not use.
  logic [39:0] held_luma   [2];
  logic [39:0] held_chroma [2];
  logic [9:0]  held_pitch  [2];
  bit          held_valid  [2];
  int          previous_buffer = 1;
  int          command_buffer  [MAX_COMMANDS];
  int          command_load    [MAX_COMMANDS];

  logic [39:0] load_luma    [MAX_COMMANDS * 4];
  logic [39:0] load_chroma  [MAX_COMMANDS * 4];
  logic [15:0] load_pitch   [MAX_COMMANDS * 4];
  int          load_request [MAX_COMMANDS * 4];
  longint      load_first_cycle [MAX_COMMANDS * 4];
  int          load_head = 0;
  int          load_tail = 0;

  function automatic logic [39:0] luma_base_of(input int index);
    return {commands[index][33:0], 6'b0};
  endfunction

  function automatic logic [39:0] chroma_base_of(input int index);
    return {commands[index][67:34], 6'b0};
  endfunction

  function automatic logic [15:0] pitch_of(input int index);
    return {commands[index][77:68], 6'b0};
  endfunction

  function automatic logic [7:0] tile_x_of(input int index);
    return commands[index][85:78];
  endfunction

  function automatic logic [7:0] tile_y_of(input int index);
    return commands[index][93:86];
  endfunction

  function automatic void predict_command(input int index);
    logic [39:0] luma_first;
    logic [39:0] chroma_first;
    logic [39:0] pitch;
    int          buffer;

    pitch        = 40'(pitch_of(index));
    luma_first   = luma_base_of(index) + 40'(tile_y_of(index)) * 32 * pitch + 40'(tile_x_of(index)) * 64;
    chroma_first = chroma_base_of(index) + 40'(tile_y_of(index)) * 16 * pitch + 40'(tile_x_of(index)) * 64;

    buffer = -1;
    for (int candidate = 0; candidate < 2; candidate++) begin
      if (held_valid[candidate] && held_luma[candidate] == luma_first
          && held_chroma[candidate] == chroma_first && held_pitch[candidate] == pitch[15:6]) begin
        buffer = candidate;
      end
    end

    if (buffer >= 0) begin
      previous_buffer       = buffer;
      command_buffer[index] = buffer;
      command_load[index]   = -1;
      return;
    end

    buffer = 1 - previous_buffer;
    previous_buffer       = buffer;
    command_buffer[index] = buffer;
    held_valid[buffer]    = 1'b1;
    held_luma[buffer]     = luma_first;
    held_chroma[buffer]   = chroma_first;
    held_pitch[buffer]    = pitch[15:6];

    load_luma[load_tail]    = luma_first;
    load_chroma[load_tail]  = chroma_first;
    load_pitch[load_tail]   = pitch[15:0];
    load_request[load_tail] = 0;
    command_load[index]     = load_tail;
    load_tail               = load_tail + 1;
  endfunction

  // Request order: luma row 2k, luma row 2k+1, chroma row k
  function automatic logic [39:0] row_address(input int load, input int request);
    int row_pair;
    int kind;

    row_pair = request / 3;
    kind     = request % 3;
    if (kind == 2) begin
      return load_chroma[load] + 40'(row_pair) * 40'(load_pitch[load]);
    end
    return load_luma[load] + 40'(2 * row_pair + kind) * 40'(load_pitch[load]);
  endfunction

  logic        ar_waiting = 1'b0;
  logic [39:0] ar_waiting_address = '0;
  int          requests_checked = 0;

  always @(posedge core_clk) begin
    bit matched;

    if (core_in_reset) begin
      load_head       = 0;
      load_tail       = 0;
      held_valid[0]   = 1'b0;
      held_valid[1]   = 1'b0;
      previous_buffer = 1;
      ar_waiting     <= 1'b0;
      foreach (command_buffer[index]) begin
        command_buffer[index] = -1;
      end
    end else if (core_live) begin

      // Address held until taken
      if (ar_waiting && (!fab_arvalid || fab_araddr !== ar_waiting_address)) begin
        fail($sformatf("fabric request %h withdrawn or changed before it was taken", ar_waiting_address));
      end
      ar_waiting         <= fab_arvalid && !fab_arready;
      ar_waiting_address <= fab_araddr;

      if (fab_arvalid && fab_arready) begin
        requests_checked <= requests_checked + 1;
        if (fab_arlen !== 8'd1 || fab_arsize !== 3'd5 || fab_arburst !== 2'b01 || fab_araddr[5:0] !== 6'd0) begin
          fail($sformatf("fabric request %h: arlen %0d arsize %0d arburst %0d",
                         fab_araddr, fab_arlen, fab_arsize, fab_arburst));
        end

        // Loads may overlap, each in its own order
        matched = 1'b0;
        for (int load = load_head; load < load_tail && load < load_head + 2 && !matched; load++) begin
          if (load_request[load] < TILE_ROWS && fab_araddr === row_address(load, load_request[load])) begin
            if (load_request[load] == 0) begin
              load_first_cycle[load] = cycle;
            end
            load_request[load] = load_request[load] + 1;
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("unexpected fabric request %h at cycle %0d", fab_araddr, cycle));
        end
        while (load_head < load_tail && load_request[load_head] == TILE_ROWS) begin
          load_head = load_head + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Drain checker
  // ==========================================================================

  int     drain_ready_percent = 100;
  int     drained_tiles = 0;
  int     drained_beat  = 0;
  longint drain_end_cycle [MAX_COMMANDS];

  logic         drain_waiting = 1'b0;
  logic [255:0] drain_waiting_data = '0;
  logic         drain_waiting_last = 1'b0;

  always @(posedge core_clk) begin
    drain_ready <= chance(drain_random_state, drain_ready_percent);
  end

  always @(posedge core_clk) begin
    int          beat;
    logic [95:0] fields;

    if (core_in_reset) begin
      drained_tiles <= 0;
      drained_beat  <= 0;
      drain_waiting <= 1'b0;
    end else if (core_live) begin

      // Beat held until taken
      if (drain_waiting && (!drain_valid || drain_data !== drain_waiting_data || drain_last !== drain_waiting_last)) begin
        fail($sformatf("drain beat of tile %0d withdrawn or changed before it was taken", drained_tiles));
      end
      drain_waiting      <= drain_valid && !drain_ready;
      drain_waiting_data <= drain_data;
      drain_waiting_last <= drain_last;

      if (drain_valid && drain_ready) begin
        if (drained_tiles >= command_count) begin
          fail($sformatf("drain beat after the last tile at cycle %0d", cycle));
        end else begin
          beat   = drain_command[drained_tiles] * TILE_BEATS + drained_beat;
          fields = {2'b0, drain_tile_y, drain_tile_x, drain_pitch, drain_chroma_addr, drain_luma_addr};
          if (drain_data !== drain_beats[beat]) begin
            fail($sformatf("tile %0d beat %0d: data %h, expected %h",
                           drained_tiles, drained_beat, drain_data, drain_beats[beat]));
          end
          if (drain_last !== (drained_beat == TILE_BEATS - 1)) begin
            fail($sformatf("tile %0d beat %0d: drain_last %b", drained_tiles, drained_beat, drain_last));
          end
          if (fields[93:0] !== tiles[drain_command[drained_tiles]][93:0]) begin
            fail($sformatf("tile %0d beat %0d: fields %h, expected %h",
                           drained_tiles, drained_beat, fields[93:0], tiles[drain_command[drained_tiles]][93:0]));
          end
          if (drained_beat == TILE_BEATS - 1) begin
            drain_end_cycle[drained_tiles] = cycle;
            drained_beat  <= 0;
            drained_tiles <= drained_tiles + 1;
          end else begin
            drained_beat <= drained_beat + 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Ports held in reset
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_in_reset && (quad_ready !== 1'b0 || fab_arvalid !== 1'b0 || fab_rready !== 1'b0 || drain_valid !== 1'b0)) begin
      fail($sformatf("core handshake output high in internal reset at cycle %0d: quad_ready %b fab_arvalid %b fab_rready %b drain_valid %b",
                     cycle, quad_ready, fab_arvalid, fab_rready, drain_valid));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_in_reset && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_bvalid !== 1'b0
                         || axil_arready !== 1'b0 || axil_rvalid !== 1'b0)) begin
      fail($sformatf("cfg handshake output high in internal reset at cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b",
                     cycle, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          axil_random = 1'b0;
  bit          write_busy  = 1'b0;
  bit          read_busy   = 1'b0;
  int unsigned aw_handshakes = 0;
  int unsigned w_handshakes  = 0;
  int unsigned b_handshakes  = 0;
  int unsigned ar_handshakes = 0;
  int unsigned r_handshakes  = 0;
  logic [1:0]  last_bresp = '0;
  logic [1:0]  last_rresp = '0;
  logic [31:0] last_rdata = '0;

  // Edge numbers of the last handshakes, cfg_edges counting from 1
  longint      cfg_edges = 0;
  longint      aw_edge   = 0;
  longint      w_edge    = 0;
  longint      ar_edge   = 0;
  longint      ar_cycle  = 0;

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  logic        b_waiting = 1'b0;
  logic [1:0]  b_waiting_resp = '0;
  logic        r_waiting = 1'b0;
  logic [33:0] r_waiting_beat = '0;

  // Handshake monitor and response hold check
  always @(posedge cfg_clk) begin
    if (cfg_in_reset) begin
      b_waiting <= 1'b0;
      r_waiting <= 1'b0;
    end else if (cfg_live) begin
      if (b_waiting && (!axil_bvalid || axil_bresp !== b_waiting_resp)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (r_waiting && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_waiting_beat)) begin
        fail("read response withdrawn or changed before it was taken");
      end
      b_waiting      <= axil_bvalid && !axil_bready;
      b_waiting_resp <= axil_bresp;
      r_waiting      <= axil_rvalid && !axil_rready;
      r_waiting_beat <= {axil_rresp, axil_rdata};

      if (axil_awvalid && axil_awready) begin
        aw_handshakes <= aw_handshakes + 1;
        aw_edge       <= cfg_edges + 1;
      end
      if (axil_wvalid && axil_wready) begin
        w_handshakes <= w_handshakes + 1;
        w_edge       <= cfg_edges + 1;
      end
      if (axil_bvalid && axil_bready) begin
        b_handshakes <= b_handshakes + 1;
        last_bresp   <= axil_bresp;
      end
      if (axil_arvalid && axil_arready) begin
        ar_handshakes <= ar_handshakes + 1;
        ar_edge       <= cfg_edges + 1;
        ar_cycle      <= cycle;
      end
      if (axil_rvalid && axil_rready) begin
        r_handshakes <= r_handshakes + 1;
        last_rresp   <= axil_rresp;
        last_rdata   <= axil_rdata;
      end
    end
  end

  // Inputs change a little after each edge, because an input changed at
  // the edge itself can race the flops that sample it.
  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #(skew_ns * 1ns);
  endtask

  task automatic core_cycle();
    @(posedge core_clk);
    #(skew_ns * 1ns);
  endtask

  function automatic int random_delay();
    if (!axil_random) begin
      return 0;
    end
    return int'(next_random(axil_random_state) % 4);
  endfunction

  task automatic axil_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int aw_delay, input int w_delay, input int b_delay,
                                  output logic [1:0] response);
    int unsigned aw_start;
    int unsigned w_start;
    int unsigned b_start;

    while (write_busy) begin
      cfg_cycle();
    end
    write_busy = 1'b1;
    aw_start = aw_handshakes;
    w_start  = w_handshakes;
    b_start  = b_handshakes;

    fork
      begin
        repeat (aw_delay) cfg_cycle();
        axil_awaddr  = address;
        axil_awvalid = 1'b1;
        while (aw_handshakes == aw_start) cfg_cycle();
        axil_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) cfg_cycle();
        axil_wdata  = data;
        axil_wstrb  = strobe;
        axil_wvalid = 1'b1;
        while (w_handshakes == w_start) cfg_cycle();
        axil_wvalid = 1'b0;
      end
      begin
        repeat (b_delay) cfg_cycle();
        axil_bready = 1'b1;
        while (b_handshakes == b_start) cfg_cycle();
        axil_bready = 1'b0;
      end
    join

    response   = last_bresp;
    write_busy = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    axil_write_timed(address, data, strobe, random_delay(), random_delay(), random_delay(), response);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned ar_start;
    int unsigned r_start;
    int          ar_delay;
    int          r_delay;

    while (read_busy) begin
      cfg_cycle();
    end
    read_busy = 1'b1;
    ar_start = ar_handshakes;
    r_start  = r_handshakes;
    ar_delay = random_delay();
    r_delay  = random_delay();

    fork
      begin
        repeat (ar_delay) cfg_cycle();
        axil_araddr  = address;
        axil_arvalid = 1'b1;
        while (ar_handshakes == ar_start) cfg_cycle();
        axil_arvalid = 1'b0;
      end
      begin
        repeat (r_delay) cfg_cycle();
        axil_rready = 1'b1;
        while (r_handshakes == r_start) cfg_cycle();
        axil_rready = 1'b0;
      end
    join

    data      = last_rdata;
    response  = last_rresp;
    read_busy = 1'b0;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h strobe %b: response %b, expected %b", data, address, strobe, response, expected));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read %h: %h response %b, expected %h response %b",
                     address, data, response, expected, expected_response));
    end
  endtask

  task automatic expect_read_bits(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if ((data & mask) !== expected || response !== OKAY) begin
      fail($sformatf("read %h: %h response %b, expected %h under mask %h", address, data, response, expected, mask));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected);
    expect_read(STATUS_OFFSET, expected, OKAY);
  endtask

  // ==========================================================================
  // Tile commands
  // ==========================================================================

  bit          command_stop   = 1'b0;
  bit          writer_running = 1'b0;
  bit          readback       = 1'b0;
  logic [15:0] tile_upper     = '0;
  logic [31:0] tile_register  = '0;
  int          commands_accepted = 0;

  task automatic write_registers(input int index);
    logic [39:0] luma_base;
    logic [39:0] chroma_base;
    logic [31:0] pitch;

    luma_base   = luma_base_of(index);
    chroma_base = chroma_base_of(index);
    pitch       = {16'b0, pitch_of(index)};
    expect_write(LUMA_BASE_LO_OFFSET, luma_base[31:0], 4'hF, OKAY);
    expect_write(LUMA_BASE_HI_OFFSET, {24'b0, luma_base[39:32]}, 4'hF, OKAY);
    expect_write(CHROMA_BASE_LO_OFFSET, chroma_base[31:0], 4'hF, OKAY);
    expect_write(CHROMA_BASE_HI_OFFSET, {24'b0, chroma_base[39:32]}, 4'hF, OKAY);
    expect_write(PITCH_OFFSET, pitch, 4'hF, OKAY);
    if (readback) begin
      expect_read(LUMA_BASE_LO_OFFSET, luma_base[31:0], OKAY);
      expect_read(LUMA_BASE_HI_OFFSET, {24'b0, luma_base[39:32]}, OKAY);
      expect_read(CHROMA_BASE_LO_OFFSET, chroma_base[31:0], OKAY);
      expect_read(CHROMA_BASE_HI_OFFSET, {24'b0, chroma_base[39:32]}, OKAY);
      expect_read(PITCH_OFFSET, pitch, OKAY);
    end
  endtask

  // An accepted command updates the prediction before the next edge
  task automatic write_tile(input int index, output logic [1:0] response);
    axil_write(TILE_OFFSET, {tile_upper, tile_y_of(index), tile_x_of(index)}, 4'hF, response);
    if (response === OKAY) begin
      predict_command(index);
      tile_register     = {16'b0, tile_y_of(index), tile_x_of(index)};
      commands_accepted = commands_accepted + 1;
      if (readback) begin
        expect_read(TILE_OFFSET, tile_register, OKAY);
      end
    end else if (response !== SLVERR) begin
      fail($sformatf("TILE write of command %0d: response %b", index, response));
    end
  endtask

  // Writes commands in order from first, retrying a refused TILE write
  task automatic run_commands(input int first);
    logic [1:0] response;

    writer_running = 1'b1;
    for (int index = first; index < command_count && !command_stop; index++) begin
      if (index > 0 && commands[index][PAUSE_BIT]) begin
        wait_for_idle(index);
      end
      write_registers(index);
      write_tile(index, response);
      while (response !== OKAY && !command_stop) begin
        repeat (4) cfg_cycle();
        write_tile(index, response);
      end
    end
    writer_running = 1'b0;
  endtask

  // Writes commands until one is refused and returns its index
  task automatic fill_queue(output int refused);
    logic [1:0] response;

    refused = -1;
    for (int index = 0; index < command_count && refused < 0; index++) begin
      write_registers(index);
      write_tile(index, response);
      if (response !== OKAY) begin
        refused = index;
      end
    end
    if (refused < 0) begin
      fail("the tile queue never filled");
    end else if (refused < 2) begin
      fail($sformatf("TILE write refused with only %0d commands written", refused));
    end
  endtask

  // Every earlier session drained and its quads taken, then STATUS shows
  // IDLE before the command is written
  task automatic wait_for_idle(input int index);
    while (drained_tiles < index || quad_index < quad_hold) begin
      core_cycle();
    end
    repeat (20) core_cycle();
    expect_status(STATUS_IDLE);
    $display("idle before command %0d at cycle %0d", index, cycle);
    quad_hold = first_held_quad(index + 1);
  endtask

  task automatic wait_for_drains();
    while (drained_tiles < command_count) begin
      core_cycle();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic configure_fabric(input int latency_min, input int latency_max,
                                  input int arready_percent, input int rvalid_percent);
    fabric.latency_min     = latency_min;
    fabric.latency_max     = latency_max;
    fabric.arready_percent = arready_percent;
    fabric.rvalid_percent  = rvalid_percent;
  endtask

  task automatic start_traffic();
    quad_limit = quad_count;
    fork
      run_commands(0);
    join_none
  endtask

  // Final state: queue empty, idle, every predicted load requested
  task automatic finish_run(input bit fabric_error);
    repeat (40) core_cycle();
    expect_status(STATUS_IDLE | (fabric_error ? STATUS_FABRIC_ERROR : 32'h0));
    if (quad_index != quad_count) begin
      fail($sformatf("%0d of %0d quads accepted", quad_index, quad_count));
    end
    if (load_head != load_tail) begin
      fail($sformatf("load %0d stopped after %0d of %0d requests", load_head, load_request[load_head], TILE_ROWS));
    end
    if (drained_tiles != command_count || drained_beat != 0) begin
      fail($sformatf("%0d tiles and %0d beats drained", drained_tiles, drained_beat));
    end
  endtask

  // The block is busy from the first accepted quad until its tile drains
  task automatic run_standard(input bit fabric_error);
    start_traffic();
    while (quad_index == 0) begin
      core_cycle();
    end
    if (drained_tiles == 0) begin
      expect_read_bits(STATUS_OFFSET, STATUS_IDLE | STATUS_CORE_RESET, 32'h0);
    end
    wait_for_drains();
    finish_run(fabric_error);
  endtask

  // The second command reopens the first tile while its first half of
  // quads has been taken and the second half waits.
  task automatic run_revisit();
    configure_fabric(40, 40, 100, 100);
    quad_gap_percent    = 10;
    drain_ready_percent = 50;
    quad_limit          = (session_last[0] + 1) / 2;
    fork
      run_commands(0);
    join_none
    while (commands_accepted < 2 || quad_index < quad_limit) begin
      core_cycle();
    end
    repeat (30) core_cycle();
    quad_limit = quad_count;
    wait_for_drains();
    finish_run(1'b0);
  endtask

  // Accepted quads per 1000 cycles over the quads of one kind of session,
  // counted from the cycle of the first acceptance to that of the last,
  // both included, so one quad per cycle gives exactly 1000. The opaque
  // sessions come first, so their window holds every opaque tile switch
  // and the switch to the merged sessions holds none.
  function automatic int phase_rate(input bit merge);
    longint first;
    longint last;
    int     accepted;

    first    = -1;
    last     = -1;
    accepted = 0;
    for (int index = 0; index < quad_count; index++) begin
      if (session_merge[quad_session[index]] == merge) begin
        if (first < 0 || accept_cycle[index] < first) first = accept_cycle[index];
        if (accept_cycle[index] > last) last = accept_cycle[index];
        accepted = accepted + 1;
      end
    end
    if (accepted == 0) begin
      return 0;
    end
    return int'((longint'(accepted) * 1000) / (last - first + 1));
  endfunction

  // Quads marked in the case must be accepted one per cycle when the input
  // is offered without gaps, and at LANES/4 of that rate with fewer lanes
  // (+lanes). A run of marked quads that spans a tile switch checks that no
  // quad waits for a quad to its site on the other buffer.
  task automatic check_windows();
    int     first;
    int     windows;
    longint allowed;

    first   = -1;
    windows = 0;
    for (int index = 0; index <= quad_count; index++) begin
      if (index < quad_count && quads[index][WINDOW_BIT]) begin
        if (first < 0) first = index;
      end else if (first >= 0) begin
        windows = windows + 1;
        $display("window of quads %0d to %0d accepted in %0d cycles", first, index - 1,
                 accept_cycle[index - 1] - accept_cycle[first] + 1);
        allowed = (longint'(index - 1 - first) * 4 + lanes - 1) / lanes;
        if (accept_cycle[index - 1] - accept_cycle[first] > allowed) begin
          fail($sformatf("quads %0d to %0d accepted in %0d cycles, specified %0d", first, index - 1,
                         accept_cycle[index - 1] - accept_cycle[first] + 1, allowed + 1));
        end
        first = -1;
      end
    end
    if (windows == 0) begin
      fail("no acceptance window in the case");
    end
  endtask

  // A short first session, then the same position of another frame, then a
  // third tile whose buffer still drains when it is assigned: its load
  // starts after that drain has ended (the ownership model's deadlock).
  // The fabric latency makes the second load outlast the first drain.
  task automatic run_hazard();
    configure_fabric(60, 60, 100, 100);
    run_standard(1'b0);
    check_windows();
    $display("load of command 2 first request at cycle %0d, drain of command 0 ended at cycle %0d",
             load_first_cycle[2], drain_end_cycle[0]);
    if (load_first_cycle[2] <= drain_end_cycle[0]) begin
      fail("the load of command 2 began before the drain of command 0 ended, so the case missed its order");
    end
  endtask

  task automatic run_workload();
    longint start_ns;

    configure_fabric(100, 100, 100, 100);

    // Quads wait until the first tile has arrived, so that its load is not
    // counted against the opaque rate.
    fork
      run_commands(0);
    join_none
    while (fabric.beats_served < TILE_BEATS) begin
      core_cycle();
    end
    repeat (20) core_cycle();
    quad_limit = quad_count;
    start_ns   = longint'($realtime / 1ns);
    wait_for_drains();
    finish_run(1'b0);
    $display("FIGURE opaque_quads_per_kcycle %0d", phase_rate(1'b0));
    $display("FIGURE merge_quads_per_kcycle %0d", phase_rate(1'b1));
    if (phase_rate(1'b0) < OPAQUE_RATE_REQUIRED) begin
      fail($sformatf("opaque rate %0d quads per kcycle, required %0d", phase_rate(1'b0), OPAQUE_RATE_REQUIRED));
    end
    if (phase_rate(1'b1) < MERGE_RATE_REQUIRED) begin
      fail($sformatf("merged rate %0d quads per kcycle, required %0d", phase_rate(1'b1), MERGE_RATE_REQUIRED));
    end
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
  endtask

  task automatic run_random();
    configure_fabric(1, 60, 70, 75);
    quad_gap_percent    = 30;
    drain_ready_percent = 60;
    axil_random         = 1'b1;
    run_standard(1'b0);
  endtask

  // Register map, strobes and refused accesses, then traffic with read-back
  task automatic run_axil();
    logic [1:0] response;
    logic [7:0] unmapped [6];

    axil_random = 1'b1;
    configure_fabric(10, 30, 90, 90);
    quad_gap_percent    = 20;
    drain_ready_percent = 80;

    // Reset values
    expect_read(ID_OFFSET, ID_VALUE, OKAY);
    expect_status(STATUS_IDLE);
    expect_read(LUMA_BASE_LO_OFFSET, 32'h0, OKAY);
    expect_read(LUMA_BASE_HI_OFFSET, 32'h0, OKAY);
    expect_read(CHROMA_BASE_LO_OFFSET, 32'h0, OKAY);
    expect_read(CHROMA_BASE_HI_OFFSET, 32'h0, OKAY);
    expect_read(PITCH_OFFSET, 32'h0, OKAY);
    expect_read(TILE_OFFSET, 32'h0, OKAY);
    expect_read(ERROR_TILE_OFFSET, 32'h0, OKAY);

    // Field widths
    expect_write(LUMA_BASE_LO_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(LUMA_BASE_HI_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(CHROMA_BASE_LO_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(CHROMA_BASE_HI_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(PITCH_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(LUMA_BASE_LO_OFFSET, 32'hFFFF_FFC0, OKAY);
    expect_read(LUMA_BASE_HI_OFFSET, 32'h0000_00FF, OKAY);
    expect_read(CHROMA_BASE_LO_OFFSET, 32'hFFFF_FFC0, OKAY);
    expect_read(CHROMA_BASE_HI_OFFSET, 32'h0000_00FF, OKAY);
    expect_read(PITCH_OFFSET, 32'h0000_FFC0, OKAY);

    // Byte strobes
    expect_write(LUMA_BASE_LO_OFFSET, 32'h1234_5678, 4'b0101, OKAY);
    expect_read(LUMA_BASE_LO_OFFSET, 32'hFF34_FF40, OKAY);
    expect_write(CHROMA_BASE_LO_OFFSET, 32'h1234_5678, 4'b1010, OKAY);
    expect_read(CHROMA_BASE_LO_OFFSET, 32'h12FF_56C0, OKAY);
    expect_write(PITCH_OFFSET, 32'h0000_1234, 4'b0010, OKAY);
    expect_read(PITCH_OFFSET, 32'h0000_12C0, OKAY);
    expect_write(LUMA_BASE_HI_OFFSET, 32'h0000_0000, 4'b0000, OKAY);
    expect_read(LUMA_BASE_HI_OFFSET, 32'h0000_00FF, OKAY);
    expect_write(CHROMA_BASE_HI_OFFSET, 32'h0000_0012, 4'b1110, OKAY);
    expect_read(CHROMA_BASE_HI_OFFSET, 32'h0000_00FF, OKAY);

    // Address before data, data before address, both together
    axil_write_timed(PITCH_OFFSET, 32'h0000_0440, 4'hF, 0, 3, 1, response);
    if (response !== OKAY) fail("write with late data refused");
    expect_read(PITCH_OFFSET, 32'h0000_0440, OKAY);
    axil_write_timed(PITCH_OFFSET, 32'h0000_0880, 4'hF, 3, 0, 0, response);
    if (response !== OKAY) fail("write with late address refused");
    expect_read(PITCH_OFFSET, 32'h0000_0880, OKAY);
    axil_write_timed(PITCH_OFFSET, 32'h0000_1100, 4'hF, 0, 0, 4, response);
    if (response !== OKAY) fail("write with late response ready refused");

    // Read and write channels together on other registers
    fork
      expect_write(LUMA_BASE_HI_OFFSET, 32'h0000_0021, 4'hF, OKAY);
      expect_read(PITCH_OFFSET, 32'h0000_1100, OKAY);
    join
    expect_read(LUMA_BASE_HI_OFFSET, 32'h0000_0021, OKAY);

    // Unmapped and misaligned accesses
    unmapped = '{8'h0C, 8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, SLVERR);
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_write(8'h11, 32'h0000_0000, 4'hF, SLVERR);
    expect_write(8'h22, 32'h0000_0000, 4'hF, SLVERR);
    expect_write(8'h27, 32'h0000_0101, 4'hF, SLVERR);
    expect_read(8'h11, 32'h0, SLVERR);
    expect_read(8'h05, 32'h0, SLVERR);
    expect_read(8'h26, 32'h0, SLVERR);
    expect_read(LUMA_BASE_LO_OFFSET, 32'hFF34_FF40, OKAY);
    expect_read(PITCH_OFFSET, 32'h0000_1100, OKAY);

    // Read-only ID and ERROR_TILE, write-one-to-clear STATUS
    expect_write(ID_OFFSET, 32'h0, 4'hF, SLVERR);
    expect_read(ID_OFFSET, ID_VALUE, OKAY);
    expect_write(ERROR_TILE_OFFSET, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(ERROR_TILE_OFFSET, 32'h0, OKAY);
    expect_write(STATUS_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_status(STATUS_IDLE);

    // TILE needs all four strobes
    expect_write(TILE_OFFSET, 32'h0000_0101, 4'b0011, SLVERR);
    expect_write(TILE_OFFSET, 32'h0000_0101, 4'b1110, SLVERR);
    expect_write(TILE_OFFSET, 32'h0000_0101, 4'b0000, SLVERR);
    expect_read(TILE_OFFSET, 32'h0, OKAY);
    repeat (20) core_cycle();
    expect_status(STATUS_IDLE);
    if (requests_checked != 0) begin
      fail("a refused TILE write started a load");
    end

    // Traffic with read-back and ignored upper TILE bits
    readback   = 1'b1;
    tile_upper = 16'hA5C3;
    run_standard(1'b0);
    expect_read(TILE_OFFSET, tile_register, OKAY);
  endtask

  task automatic run_errors();
    configure_fabric(10, 30, 100, 100);
    fabric.error_period = 7;
    expect_status(STATUS_IDLE);
    run_standard(1'b1);
    if (fabric.errors_served == 0) begin
      fail("no fabric error was served");
    end

    // Sticky until written with a one
    expect_write(STATUS_OFFSET, 32'h0000_0000, 4'hF, OKAY);
    expect_status(STATUS_IDLE | STATUS_FABRIC_ERROR);
    expect_write(STATUS_OFFSET, STATUS_FABRIC_ERROR, 4'hF, OKAY);
    expect_status(STATUS_IDLE);
  endtask

  task automatic run_queue_full();
    int refused;

    configure_fabric(20, 20, 100, 100);
    quad_limit = 0;
    fill_queue(refused);
    if (refused < 0) begin
      return;
    end
    expect_status(32'h20);
    expect_read(TILE_OFFSET, tile_register, OKAY);
    expect_write(TILE_OFFSET, {16'b0, tile_y_of(refused), tile_x_of(refused)}, 4'hF, SLVERR);
    expect_read(TILE_OFFSET, tile_register, OKAY);
    repeat (50) core_cycle();
    expect_status(32'h20);

    // Quads free the queue, and the refused command is written again
    quad_limit = quad_count;
    fork
      run_commands(refused);
    join_none
    wait_for_drains();
    finish_run(1'b0);
  endtask

  // Core reset alone, while tiles load, render and drain
  task automatic run_core_reset();
    longint reset_start;

    configure_fabric(20, 40, 80, 80);
    quad_gap_percent    = 10;
    drain_ready_percent = 50;
    start_traffic();

    while (drained_tiles == 0 && drained_beat < 40) begin
      core_cycle();
    end
    command_stop = 1'b1;
    while (writer_running) begin
      core_cycle();
    end

    // Assert between two cfg edges so that the release lands on one
    cfg_cycle();
    core_cycle();
    core_rst_n  = 1'b0;
    reset_start = cycle;
    $display("core reset at cycle %0d: %0d tiles and %0d beats drained, %0d quads accepted",
             cycle, drained_tiles, drained_beat, quad_index);

    // Commands written during the reset are refused
    repeat (6) core_cycle();
    expect_write(TILE_OFFSET, {16'b0, tile_y_of(0), tile_x_of(0)}, 4'hF, SLVERR);
    expect_write(TILE_OFFSET, {16'b0, tile_y_of(0), tile_x_of(0)}, 4'hF, SLVERR);
    expect_read_bits(STATUS_OFFSET, STATUS_CORE_RESET, STATUS_CORE_RESET);
    expect_read(TILE_OFFSET, tile_register, OKAY);
    while (cycle < reset_start + 40) begin
      core_cycle();
    end

    cfg_cycle();
    core_cycle();
    core_rst_n = 1'b1;
    repeat (3) core_cycle();

    // First cycle after the internal reset: quad 0 is offered by the driver
    if (!quad_valid) begin
      fail("no quad offered in the first cycle after the core reset");
    end
    command_stop = 1'b0;
    fork
      run_commands(0);
      expect_read(ID_OFFSET, ID_VALUE, OKAY);
    join_none
    wait_for_drains();
    finish_run(1'b0);
  endtask

  // Cfg reset alone, with the queue full, a tile loading and one rendering
  task automatic run_cfg_reset();
    int     refused;
    int     hold;
    longint timeout;

    configure_fabric(100, 100, 100, 40);
    hold       = session_last[0];
    quad_limit = hold;
    fill_queue(refused);
    if (refused < 0) begin
      return;
    end

    timeout = cycle + 20000;
    while (!(quad_index >= (hold > 0 ? 1 : 0) && fabric.beats_served >= TILE_BEATS + 4) && cycle < timeout) begin
      core_cycle();
    end
    if (fabric.beats_served < TILE_BEATS + 4 || fabric.beats_served >= 2 * TILE_BEATS || quad_index < (hold > 0 ? 1 : 0)) begin
      fail($sformatf("cfg reset not placed during a load: %0d beats served, %0d quads accepted",
                     fabric.beats_served, quad_index));
    end
    $display("cfg reset at cycle %0d: %0d beats served, %0d quads accepted", cycle, fabric.beats_served, quad_index);

    // Transfers offered from the first cycle of internal reset
    cfg_cycle();
    cfg_rst_n = 1'b0;
    repeat (3) cfg_cycle();
    axil_awaddr  = LUMA_BASE_LO_OFFSET;
    axil_awvalid = 1'b1;
    axil_wdata   = 32'hFFFF_FFC0;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    axil_araddr  = ID_OFFSET;
    axil_arvalid = 1'b1;
    axil_bready  = 1'b1;
    axil_rready  = 1'b1;
    repeat (3) cfg_cycle();
    cfg_rst_n = 1'b1;
    repeat (3) cfg_cycle();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;

    // Reset values, read from the first cycle after the internal reset
    expect_read(LUMA_BASE_LO_OFFSET, 32'h0, OKAY);
    expect_read(LUMA_BASE_HI_OFFSET, 32'h0, OKAY);
    expect_read(CHROMA_BASE_LO_OFFSET, 32'h0, OKAY);
    expect_read(CHROMA_BASE_HI_OFFSET, 32'h0, OKAY);
    expect_read(PITCH_OFFSET, 32'h0, OKAY);
    expect_read(TILE_OFFSET, 32'h0, OKAY);
    expect_read(ID_OFFSET, ID_VALUE, OKAY);
    expect_status(32'h20);
    tile_register = '0;

    // The queue is still full
    write_registers(refused);
    expect_write(TILE_OFFSET, {16'b0, tile_y_of(refused), tile_x_of(refused)}, 4'hF, SLVERR);

    quad_limit = quad_count;
    fork
      run_commands(refused);
    join_none
    wait_for_drains();
    finish_run(1'b0);
  endtask

  // ==========================================================================
  // Error tile register
  // ==========================================================================

  localparam int MAX_STEPS   = 256;
  localparam int PROBE_EDGES = 512;
  localparam int LOAD_MARGIN = 40;

  localparam logic [7:0] STEP_COMMAND          = 8'd1;
  localparam logic [7:0] STEP_QUADS            = 8'd2;
  localparam logic [7:0] STEP_WAIT_LOAD        = 8'd3;
  localparam logic [7:0] STEP_WAIT_DRAIN       = 8'd4;
  localparam logic [7:0] STEP_CLEAR            = 8'd5;
  localparam logic [7:0] STEP_EXPECT           = 8'd6;
  localparam logic [7:0] STEP_WRITE_ERROR_TILE = 8'd7;
  localparam logic [7:0] STEP_CORE_RESET       = 8'd8;
  localparam logic [7:0] STEP_CFG_RESET        = 8'd9;
  localparam logic [7:0] STEP_TRIAL            = 8'd10;
  localparam logic [7:0] STEP_CALIBRATE        = 8'd11;
  localparam logic [7:0] STEP_COLLIDE          = 8'd12;
  localparam logic [7:0] STEP_IDLE             = 8'd13;
  localparam logic [7:0] NO_COMMAND            = 8'hFF;

  logic [15:0] faults [MAX_COMMANDS];
  logic [63:0] script [MAX_STEPS];
  int          step_count = 0;

  // Commands accepted since the last core reset, and the drain slot of each
  int slots_written = 0;
  int command_slot [MAX_COMMANDS];

  // Fabric beats taken since the last core reset
  int load_beats = 0;

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      load_beats <= 0;
    end else if (fab_rvalid && fab_rready) begin
      load_beats <= load_beats + 1;
    end
  end

  // Edge R3 of each reset, where the internal reset ends
  longint core_release_cycle = -1;
  longint cfg_release_edge   = -1;

  always @(posedge core_clk) begin
    if (core_release) begin
      core_release_cycle <= cycle;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_sync[1] && !cfg_sync[2]) begin
      cfg_release_edge <= cfg_edges + 1;
    end
  end

  // Error event and clear timing, measured by calibration
  int probe_sample [PROBE_EDGES];
  int clear_sample [8];
  int event_delay = -1;
  int clear_delay = -1;

  function automatic logic [39:0] request_address(input int index, input int request);
    logic [39:0] pitch;
    int          row_pair;
    int          kind;

    pitch    = 40'(pitch_of(index));
    row_pair = request / 3;
    kind     = request % 3;
    if (kind == 2) begin
      return chroma_base_of(index) + 40'(tile_y_of(index)) * 16 * pitch + 40'(tile_x_of(index)) * 64
             + 40'(row_pair) * pitch;
    end
    return luma_base_of(index) + 40'(tile_y_of(index)) * 32 * pitch + 40'(tile_x_of(index)) * 64
           + 40'(2 * row_pair + kind) * pitch;
  endfunction

  function automatic logic [31:0] step_error_tile(input int index);
    return script[index][31:0];
  endfunction

  // Valid raised after edge number - 1, so the handshake can land on it
  task automatic wait_cfg_edge(input longint number);
    if (cfg_edges > number) begin
      fail($sformatf("planned cfg edge %0d already passed at edge %0d", number, cfg_edges));
    end
    while (cfg_edges < number) begin
      cfg_cycle();
    end
  endtask

  task automatic expect_error_registers(input int index);
    expect_read_bits(STATUS_OFFSET, STATUS_FABRIC_ERROR, script[index][32] ? STATUS_FABRIC_ERROR : 32'h0);
    expect_read(ERROR_TILE_OFFSET, step_error_tile(index), OKAY);
  endtask

  // Registers and TILE of one command, retried while the queue is full
  task automatic write_command(input int index, output longint accept_edge);
    logic [1:0] response;

    write_registers(index);
    write_tile(index, response);
    accept_edge = aw_edge > w_edge ? aw_edge : w_edge;
    while (response !== OKAY) begin
      repeat (4) cfg_cycle();
      write_tile(index, response);
      accept_edge = aw_edge > w_edge ? aw_edge : w_edge;
    end
    command_slot[index]          = slots_written;
    drain_command[slots_written] = index;
    slots_written                = slots_written + 1;
  endtask

  // All beats of the command's load taken, every earlier tile of its buffer
  // drained, then time for the load to complete
  task automatic wait_load(input int index);
    int load;

    load = command_load[index];
    if (load < 0) begin
      fail($sformatf("command %0d was not loaded", index));
      return;
    end
    while (load_beats < (load + 1) * TILE_BEATS) begin
      core_cycle();
    end
    for (int slot = 0; slot < command_slot[index]; slot++) begin
      if (command_buffer[drain_command[slot]] == command_buffer[index]) begin
        while (drained_tiles <= slot) begin
          core_cycle();
        end
      end
    end
    repeat (LOAD_MARGIN) core_cycle();
  endtask

  task automatic wait_drain(input int index);
    while (drained_tiles <= command_slot[index]) begin
      core_cycle();
    end
    repeat (4) core_cycle();
  endtask

  // Quads of every session up to the one that the next command opens are
  // skipped after a core reset
  function automatic int first_quad_after(input int step);
    for (int index = step + 1; index < step_count; index++) begin
      if (script[index][63:56] == STEP_COMMAND) begin
        return script[index][55:48] == 0 ? 0 : session_last[script[index][55:48] - 1] + 1;
      end
    end
    return 0;
  endfunction

  // Core reset with the AXI4-Lite master idle, as at the start of a trial
  task automatic core_reset_quiet();
    quad_limit   = 0;
    quad_restart = 0;
    cfg_cycle();
    core_rst_n = 1'b0;
    repeat (8) cfg_cycle();
    core_rst_n    = 1'b1;
    slots_written = 0;
    repeat (8) cfg_cycle();
  endtask

  // Core reset in mid-traffic, once the named load has taken a number of
  // beats, with ERROR_TILE read during the reset and in the first core
  // cycle after it
  task automatic error_core_reset(input int step);
    int     index;
    int     beats;
    longint reset_start;
    logic [31:0] data;
    logic [1:0]  response;

    index = script[step][55:48];
    beats = script[step][47:40];
    if (index != NO_COMMAND) begin
      while (load_beats < command_load[index] * TILE_BEATS + beats) begin
        core_cycle();
      end
    end
    core_cycle();
    core_rst_n  = 1'b0;
    reset_start = cycle;
    $display("core reset at cycle %0d: %0d beats of the load taken, %0d tiles drained, %0d quads accepted",
             cycle, load_beats, drained_tiles, quad_index);
    if (index != NO_COMMAND && quad_index >= quad_limit) begin
      fail($sformatf("core reset not placed in mid-traffic: all %0d quads of the open sessions taken", quad_limit));
    end
    quad_restart  = first_quad_after(step);
    quad_limit    = quad_restart;
    slots_written = 0;

    repeat (8) core_cycle();
    expect_read(ERROR_TILE_OFFSET, step_error_tile(step), OKAY);
    while (cycle < reset_start + 40) begin
      core_cycle();
    end

    // Released after a cfg edge, so that R4 is a cfg edge as well
    cfg_cycle();
    core_rst_n = 1'b1;
    cfg_cycle();
    axil_read(ERROR_TILE_OFFSET, data, response);
    if (ar_cycle != core_release_cycle + 1) begin
      fail($sformatf("ERROR_TILE read after the core reset at cycle %0d, internal reset ended at %0d",
                     ar_cycle, core_release_cycle));
    end
    if (data !== step_error_tile(step) || response !== OKAY) begin
      fail($sformatf("ERROR_TILE in the first cycle after a core reset: %h response %b, expected %h",
                     data, response, step_error_tile(step)));
    end
  endtask

  // Cfg reset in mid-traffic, with ERROR_TILE read in the first cycle after
  task automatic error_cfg_reset(input int step);
    int          index;
    int          beats;
    logic [31:0] data;
    logic [1:0]  response;

    index = script[step][55:48];
    beats = script[step][47:40];
    while (load_beats < command_load[index] * TILE_BEATS + beats) begin
      core_cycle();
    end
    cfg_cycle();
    cfg_rst_n = 1'b0;
    $display("cfg reset at cycle %0d: %0d beats of the load taken, %0d tiles drained, %0d quads accepted",
             cycle, load_beats, drained_tiles, quad_index);
    if (quad_index >= quad_limit) begin
      fail($sformatf("cfg reset not placed in mid-traffic: all %0d quads of the open sessions taken", quad_limit));
    end
    repeat (5) cfg_cycle();
    cfg_rst_n = 1'b1;
    repeat (3) cfg_cycle();
    axil_read(ERROR_TILE_OFFSET, data, response);
    if (ar_edge != cfg_release_edge + 1) begin
      fail($sformatf("ERROR_TILE read after the cfg reset at edge %0d, internal reset ended at edge %0d",
                     ar_edge, cfg_release_edge));
    end
    if (data !== step_error_tile(step) || response !== OKAY) begin
      fail($sformatf("ERROR_TILE in the first cycle after a cfg reset: %h response %b, expected %h",
                     data, response, step_error_tile(step)));
    end
    tile_register = '0;
  endtask

  // Each round loads the tile alone after a core reset and reads STATUS
  // back to back, on even edges after its TILE write in one round and on
  // odd edges in the next, to find the edge at which FABRIC_ERROR is set.
  // A clear follows, with a STATUS read one edge later in each round, to
  // find the edge at which a clear takes effect. The loads repeat cycle for
  // cycle, because the fabric latency and readies are fixed.
  task automatic calibrate(input int step);
    int          index;
    longint      start;
    longint      clear_edge;
    int          relative;
    logic [31:0] data;
    logic [1:0]  response;

    index = script[step][55:48];
    foreach (probe_sample[edge_index]) begin
      probe_sample[edge_index] = -1;
    end
    foreach (clear_sample[delay]) begin
      clear_sample[delay] = -1;
    end
    event_delay = -1;
    clear_delay = -1;

    for (int round = 0; round < 4 && (event_delay < 0 || clear_delay < 0); round++) begin
      core_reset_quiet();
      write_command(index, start);

      // STATUS reads until FABRIC_ERROR is seen
      wait_cfg_edge(start + 3 + round % 2);
      do begin
        axil_read(STATUS_OFFSET, data, response);
        relative = int'(ar_edge - start);
        if (relative < PROBE_EDGES) begin
          probe_sample[relative] = data[2];
        end
      end while (!data[2] && relative < PROBE_EDGES);
      wait_load(index);

      // Clear, and a read round + 1 edges after its acceptance
      clear_edge = cfg_edges + 2;
      fork
        begin
          wait_cfg_edge(clear_edge - 1);
          axil_write_timed(STATUS_OFFSET, STATUS_FABRIC_ERROR, 4'hF, 0, 0, 0, response);
          if ((aw_edge > w_edge ? aw_edge : w_edge) != clear_edge || response !== OKAY) begin
            fail($sformatf("calibration clear accepted at edge %0d, planned %0d, response %b",
                           aw_edge > w_edge ? aw_edge : w_edge, clear_edge, response));
          end
        end
        begin
          logic [31:0] status;
          logic [1:0]  status_response;
          wait_cfg_edge(clear_edge + round);
          axil_read(STATUS_OFFSET, status, status_response);
          if (ar_edge != clear_edge + round + 1) begin
            fail($sformatf("calibration read accepted at edge %0d, planned %0d", ar_edge, clear_edge + round + 1));
          end
          clear_sample[round + 1] = status[2];
        end
      join
      repeat (4) cfg_cycle();

      // Event: FABRIC_ERROR reads 0 at one edge and 1 at the next
      for (int edge_index = 1; edge_index < PROBE_EDGES; edge_index++) begin
        if (probe_sample[edge_index] == 1 && probe_sample[edge_index - 1] == 0) begin
          event_delay = edge_index - 1;
        end
      end

      // Clear: a read sees it from the edge after the one it takes effect at
      for (int delay = 1; delay <= round + 1 && clear_delay < 0; delay++) begin
        if (clear_sample[delay] == 0) begin
          clear_delay = delay - 1;
        end
      end
    end

    // FABRIC_ERROR never falls back within a round
    for (int edge_index = 1; edge_index < PROBE_EDGES; edge_index++) begin
      if (probe_sample[edge_index] == 0 && probe_sample[edge_index - 1] == 1) begin
        fail($sformatf("calibration: FABRIC_ERROR read 1 and then 0 at %0d edges after the TILE write", edge_index));
      end
    end
    if (event_delay < 0 || clear_delay < 0) begin
      fail($sformatf("calibration unresolved: event delay %0d, clear delay %0d", event_delay, clear_delay));
    end
    $display("calibration: FABRIC_ERROR set at the edge %0d edges after the TILE write, a clear takes effect %0d edges after its acceptance",
             event_delay, clear_delay);
  endtask

  // The tile loads alone after a core reset, and the clear is accepted so
  // that it takes effect one edge before, at, or one edge after the error
  // event. ERROR_TILE is read at the event's edge, which shows the value
  // just before the event, and the following step reads the result.
  task automatic collide(input int step);
    int          index;
    int          offset;
    longint      start;
    longint      event_edge;
    longint      clear_edge;
    logic [31:0] data;
    logic [1:0]  response;

    index  = script[step][55:48];
    offset = int'($signed(script[step][47:40]));
    if (event_delay < 0 || clear_delay < 0) begin
      fail("collision without a calibration");
      return;
    end
    core_reset_quiet();
    write_command(index, start);
    event_edge = start + event_delay;
    clear_edge = event_edge - clear_delay + offset;
    fork
      begin
        logic [1:0] clear_response;
        wait_cfg_edge(clear_edge - 1);
        axil_write_timed(STATUS_OFFSET, STATUS_FABRIC_ERROR, 4'hF, 0, 0, 0, clear_response);
        if ((aw_edge > w_edge ? aw_edge : w_edge) != clear_edge || clear_response !== OKAY) begin
          fail($sformatf("collision clear accepted at edge %0d, planned %0d, response %b",
                         aw_edge > w_edge ? aw_edge : w_edge, clear_edge, clear_response));
        end
      end
      begin
        wait_cfg_edge(event_edge - 1);
        axil_read(ERROR_TILE_OFFSET, data, response);
        if (ar_edge != event_edge) begin
          fail($sformatf("collision read accepted at edge %0d, planned %0d", ar_edge, event_edge));
        end
      end
    join
    $display("collision %0d: error event at edge %0d, clear accepted at edge %0d takes effect at edge %0d, ERROR_TILE before the event %h",
             offset, event_edge, clear_edge, clear_edge + clear_delay, data);

    // The read shows whether the clear came before the event edge. With
    // offsets -1 and 0 both as expected, the clear of offset 0 took effect
    // exactly at the event edge.
    if (data !== step_error_tile(step) || response !== OKAY) begin
      fail($sformatf("collision %0d: ERROR_TILE %h response %b at the error event's edge %0d, expected %h, the value just before the event",
                     offset, data, response, event_edge, step_error_tile(step)));
    end
    wait_load(index);
  endtask

  task automatic run_error_tile();
    int          index;
    longint      accept_edge;
    logic [7:0]  opcode;

    configure_fabric(8, 8, 100, 100);
    quad_gap_percent    = 10;
    drain_ready_percent = 70;
    quad_limit          = 0;
    $readmemh({cases_dir, "/", case_name, "/faults.hex"}, faults, 0, command_count - 1);
    foreach (script[step]) begin
      script[step] = {8'h00, 56'h0};
    end
    $readmemh({cases_dir, "/", case_name, "/script.hex"}, script);
    step_count = 0;
    while (step_count < MAX_STEPS && script[step_count][63:56] != 8'h00) begin
      step_count = step_count + 1;
    end

    // Faulty beats by request address, beat 0 or 1 of the request
    for (int command = 0; command < command_count; command++) begin
      if (faults[command][1:0] != 2'b00) begin
        fabric.add_fault(request_address(command, faults[command][15:8] / 2), faults[command][8], faults[command][1:0]);
      end
    end

    expect_read(ID_OFFSET, ID_VALUE, OKAY);

    for (int step = 0; step < step_count; step++) begin
      opcode = script[step][63:56];
      index  = script[step][55:48];
      case (opcode)
        STEP_COMMAND:    write_command(index, accept_edge);
        STEP_QUADS:      quad_limit = session_last[index] + 1;
        STEP_WAIT_LOAD:  wait_load(index);
        STEP_WAIT_DRAIN: wait_drain(index);
        STEP_CLEAR:      expect_write(STATUS_OFFSET, STATUS_FABRIC_ERROR, 4'hF, OKAY);
        STEP_EXPECT:     expect_error_registers(step);
        STEP_WRITE_ERROR_TILE: begin
          expect_write(ERROR_TILE_OFFSET, 32'hFFFF_FFFF, 4'hF, SLVERR);
          expect_write(ERROR_TILE_OFFSET, 32'h0000_0000, 4'h1, SLVERR);
          expect_read(8'h09, 32'h0, SLVERR);
          expect_read(8'h0A, 32'h0, SLVERR);
          expect_read(8'h0B, 32'h0, SLVERR);
          expect_error_registers(step);
        end
        STEP_CORE_RESET: error_core_reset(step);
        STEP_CFG_RESET:  error_cfg_reset(step);
        STEP_TRIAL: begin
          core_reset_quiet();
          write_command(index, accept_edge);
          if (script[step][47:40] != NO_COMMAND) begin
            write_command(script[step][47:40], accept_edge);
            index = script[step][47:40];
          end
          wait_load(index);
        end
        STEP_CALIBRATE:  calibrate(step);
        STEP_COLLIDE:    collide(step);
        STEP_IDLE: begin
          while (drained_tiles < slots_written || quad_index < quad_limit) begin
            core_cycle();
          end
          repeat (40) core_cycle();
          expect_read_bits(STATUS_OFFSET, STATUS_IDLE | STATUS_CORE_RESET, STATUS_IDLE);
          if (load_head != load_tail) begin
            fail($sformatf("load %0d stopped after %0d of %0d requests", load_head, load_request[load_head], TILE_ROWS));
          end
          if (drained_beat != 0) begin
            fail($sformatf("%0d beats of a tile drained", drained_beat));
          end
        end
        default: fail($sformatf("step %0d: unknown opcode %0d", step, opcode));
      endcase
    end
    $display("%0d steps, %0d faulty beats served", step_count, fabric.errors_served);
    if (step_count == 0) begin
      fail("no step in the case");
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "core_reset", "cfg_reset", "queue_full", "axil": case_name = "reset";
        default:                                          case_name = test_name;
      endcase
    end

    quad_random_state   = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    drain_random_state  = 32'h85EB_CA6B ^ (32'(seed) * 32'h0001_0003);
    axil_random_state   = 32'hC2B2_AE35 ^ (32'(seed) * 32'h0003_0001);
    fabric.random_state = 32'h27D4_EB2F ^ (32'(seed) * 32'h0100_0001);

    load_case(case_name);
    cycle_limit = 20000 + longint'(command_count) * 3000 + longint'(quad_count) * 8;

    // Both domains from reset
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (8) cfg_cycle();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (8) cfg_cycle();

    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "hazard":     run_hazard();
      "extremes": begin
        configure_fabric(8, 8, 100, 100);
        run_standard(1'b0);
      end
      "revisit":    run_revisit();
      "core_reset": run_core_reset();
      "cfg_reset":  run_cfg_reset();
      "queue_full": run_queue_full();
      "axil":       run_axil();
      "errors":     run_errors();
      "error_tile": run_error_tile();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
