// ============================================================================
// axil_slave.sv    AXI4-Lite slave and configuration registers
// ============================================================================

module axil_slave (
  input  logic        clock,
  input  logic        port_reset,
  input  logic        logic_reset,
  input  logic        scan_enable,

  // AXI4-Lite
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Core domain status
  input  logic        core_logic_reset,
  input  logic        core_idle,
  input  logic [1:0]  queue_count,
  input  logic        fabric_error_toggle,
  input  logic [15:0] fabric_error_tile,

  // Tile command
  output logic        command_request,
  input  logic        command_acknowledge,
  input  logic        command_accepted,
  output logic [7:0]  command_tile_x,
  output logic [7:0]  command_tile_y,
  output logic [39:6] command_luma_base,
  output logic [39:6] command_chroma_base,
  output logic [15:6] command_pitch
);

  // Register map
  localparam logic [7:0]  ID_OFFSET          = 8'h00;
  localparam logic [7:0]  STATUS_OFFSET      = 8'h04;
  localparam logic [7:0]  ERROR_TILE_OFFSET  = 8'h08;
  localparam logic [7:0]  LUMA_LOW_OFFSET    = 8'h10;
  localparam logic [7:0]  LUMA_HIGH_OFFSET   = 8'h14;
  localparam logic [7:0]  CHROMA_LOW_OFFSET  = 8'h18;
  localparam logic [7:0]  CHROMA_HIGH_OFFSET = 8'h1C;
  localparam logic [7:0]  PITCH_OFFSET       = 8'h20;
  localparam logic [7:0]  TILE_OFFSET        = 8'h24;
  localparam logic [31:0] ID_VALUE           = 32'h5452_0101;

  localparam logic [1:0]  RESPONSE_OKAY      = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR    = 2'b10;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
  endfunction

  // Configuration registers
  logic [39:6] luma_base;
  logic [39:6] chroma_base;
  logic [15:6] pitch;
  logic [15:0] tile_register;
  logic        fabric_error;
  logic        fabric_error_seen;
  logic [15:0] error_tile_register;
  logic        error_multiple;

  // Write channel state
  logic        address_held;
  logic        data_held;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        command_waiting;

  logic        address_held_next;
  logic        data_held_next;

  // Handshakes
  logic address_handshake;
  logic data_handshake;
  logic response_handshake;
  logic read_handshake;
  logic read_done;

  assign address_handshake  = axil_awready && axil_awvalid;
  assign data_handshake     = axil_wready && axil_wvalid;
  assign response_handshake = axil_bvalid && axil_bready;
  assign read_handshake     = axil_arready && axil_arvalid;
  assign read_done          = axil_rvalid && axil_rready;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Address and data in either order
  always_comb begin
    address_held_next = address_held;
    data_held_next    = data_held;

    if (address_handshake)
      address_held_next = 1'b1;
    if (data_handshake)
      data_held_next = 1'b1;

    if (response_handshake) begin
      address_held_next = 1'b0;
      data_held_next    = 1'b0;
    end

    if (logic_reset) begin
      address_held_next = 1'b0;
      data_held_next    = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    address_held <= address_held_next;
    data_held    <= data_held_next;

    if (logic_reset) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end
    else begin
      if (address_handshake)
        write_address <= axil_awaddr;
      if (data_handshake) begin
        write_data   <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
    end
  end

  // Write decode
  logic write_execute;
  logic select_status;
  logic select_luma_low;
  logic select_luma_high;
  logic select_chroma_low;
  logic select_chroma_high;
  logic select_pitch;
  logic select_tile;
  logic register_write_okay;
  logic command_start;
  logic immediate_response;

  assign write_execute      = address_held && data_held && !command_waiting && !axil_bvalid;
  assign select_status      = write_address == STATUS_OFFSET;
  assign select_luma_low    = write_address == LUMA_LOW_OFFSET;
  assign select_luma_high   = write_address == LUMA_HIGH_OFFSET;
  assign select_chroma_low  = write_address == CHROMA_LOW_OFFSET;
  assign select_chroma_high = write_address == CHROMA_HIGH_OFFSET;
  assign select_pitch       = write_address == PITCH_OFFSET;
  assign select_tile        = write_address == TILE_OFFSET;

  assign register_write_okay = select_status || select_luma_low || select_luma_high
                            || select_chroma_low || select_chroma_high || select_pitch;

  // A TILE write goes to the core only when whole and the core is running
  assign command_start      = write_execute && select_tile && write_strobe == 4'b1111 && !core_logic_reset;
  assign immediate_response = write_execute && !command_start;

  // Byte strobes
  logic [31:0] luma_low_merged;
  logic [31:0] luma_high_merged;
  logic [31:0] chroma_low_merged;
  logic [31:0] chroma_high_merged;
  logic [31:0] pitch_merged;

  assign luma_low_merged    = merge_bytes({luma_base[31:6], 6'b0}, write_data, write_strobe);
  assign luma_high_merged   = merge_bytes({24'b0, luma_base[39:32]}, write_data, write_strobe);
  assign chroma_low_merged  = merge_bytes({chroma_base[31:6], 6'b0}, write_data, write_strobe);
  assign chroma_high_merged = merge_bytes({24'b0, chroma_base[39:32]}, write_data, write_strobe);
  assign pitch_merged       = merge_bytes({16'b0, pitch, 6'b0}, write_data, write_strobe);

  // Address and pitch registers, clocked only by a reset or a register
  // write: the reset opens the gate, so they clear as before
  logic base_clock;

  clock_gate base_gate (
    .clock       (clock),
    .enable      (logic_reset || write_execute),
    .test_enable (scan_enable),
    .gated_clock (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (logic_reset) begin
      luma_base   <= '0;
      chroma_base <= '0;
      pitch       <= '0;
    end
    else if (write_execute) begin
      if (select_luma_low)
        luma_base[31:6] <= luma_low_merged[31:6];
      if (select_luma_high)
        luma_base[39:32] <= luma_high_merged[7:0];
      if (select_chroma_low)
        chroma_base[31:6] <= chroma_low_merged[31:6];
      if (select_chroma_high)
        chroma_base[39:32] <= chroma_high_merged[7:0];
      if (select_pitch)
        pitch <= pitch_merged[15:6];
    end
  end

  // ==========================================================================
  // Tile command to the core domain
  // ==========================================================================

  // The command fields are read straight from the held write data and the
  // registers. They cannot change while the request is open, because no
  // other write is accepted until its response.
  assign command_tile_x      = write_data[7:0];
  assign command_tile_y      = write_data[15:8];
  assign command_luma_base   = luma_base;
  assign command_chroma_base = chroma_base;
  assign command_pitch       = pitch;

  // The core answers by copying the request toggle into its acknowledge.
  // A core reset clears the acknowledge and the accepted level, so a
  // command caught by it finishes here with SLVERR.
  logic command_done;
  logic command_finish;
  logic command_okay;

  assign command_done   = command_request == command_acknowledge;
  assign command_finish = command_waiting && (command_done || core_logic_reset);
  assign command_okay   = command_done && command_accepted;

  always_ff @(posedge clock) begin
    if (logic_reset || core_logic_reset)
      command_request <= 1'b0;
    else if (command_start)
      command_request <= !command_request;

    if (logic_reset)
      command_waiting <= 1'b0;
    else if (command_start)
      command_waiting <= 1'b1;
    else if (command_finish)
      command_waiting <= 1'b0;
  end

  // TILE, clocked only by a reset or an accepted command
  logic tile_clock;

  clock_gate tile_gate (
    .clock       (clock),
    .enable      (logic_reset || (command_finish && command_okay)),
    .test_enable (scan_enable),
    .gated_clock (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    if (logic_reset)
      tile_register <= '0;
    else
      tile_register <= write_data[15:0];
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (port_reset)
      axil_bvalid <= 1'b0;
    else if (immediate_response || command_finish)
      axil_bvalid <= 1'b1;
    else if (response_handshake)
      axil_bvalid <= 1'b0;

    if (logic_reset)
      axil_bresp <= RESPONSE_OKAY;
    else if (immediate_response)
      axil_bresp <= register_write_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
    else if (command_finish)
      axil_bresp <= command_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  // Readies follow the held state, so they rise on the edge that ends reset
  always_ff @(posedge clock) begin
    if (port_reset) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end
    else begin
      axil_awready <= !address_held_next;
      axil_wready  <= !data_held_next;
    end
  end

  // ==========================================================================
  // Fabric error
  // ==========================================================================

  logic fabric_error_event;
  logic fabric_error_clear;

  assign fabric_error_event = !core_logic_reset && fabric_error_toggle != fabric_error_seen;
  assign fabric_error_clear = write_execute && select_status && write_strobe[0] && write_data[2];

  always_ff @(posedge clock) begin
    if (logic_reset || core_logic_reset)
      fabric_error_seen <= 1'b0;
    else
      fabric_error_seen <= fabric_error_toggle;

    // A new error wins over a clear in the same cycle
    if (logic_reset)
      fabric_error <= 1'b0;
    else if (fabric_error_event)
      fabric_error <= 1'b1;
    else if (fabric_error_clear)
      fabric_error <= 1'b0;
  end

  // Error tile
  // The core holds the tile from its toggle edge until the next erroneous
  // load completes, so it is taken in the event cycle on a related-clock
  // path without a synchroniser.
  logic error_tile_write;

  assign error_tile_write = fabric_error_event && (!fabric_error || fabric_error_clear);

  // The tile fields, clocked only by a reset or a write of the register
  logic error_tile_clock;

  clock_gate error_tile_gate (
    .clock       (clock),
    .enable      (logic_reset || error_tile_write),
    .test_enable (scan_enable),
    .gated_clock (error_tile_clock)
  );

  always_ff @(posedge error_tile_clock) begin
    if (logic_reset)
      error_tile_register <= '0;
    else
      error_tile_register <= fabric_error_tile;
  end

  always_ff @(posedge clock) begin
    if (logic_reset) begin
      error_multiple      <= 1'b0;
    end
    else if (error_tile_write) begin
      error_multiple      <= 1'b0;
    end
    else if (fabric_error_event)
      error_multiple <= 1'b1;
    else if (fabric_error_clear)
      error_multiple <= 1'b0;
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        status_idle;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_error;
  logic        read_valid_next;

  assign status_idle  = core_idle && queue_count == 2'd0;
  assign status_value = {26'b0, queue_count, 1'b0, fabric_error, core_logic_reset, status_idle};

  // Read decode, misaligned offsets fall to the default
  always_comb begin
    read_value = '0;
    read_error = 1'b0;

    case (axil_araddr)
      ID_OFFSET:          read_value = ID_VALUE;
      STATUS_OFFSET:      read_value = status_value;
      ERROR_TILE_OFFSET:  read_value = {15'b0, error_multiple, error_tile_register};
      LUMA_LOW_OFFSET:    read_value = {luma_base[31:6], 6'b0};
      LUMA_HIGH_OFFSET:   read_value = {24'b0, luma_base[39:32]};
      CHROMA_LOW_OFFSET:  read_value = {chroma_base[31:6], 6'b0};
      CHROMA_HIGH_OFFSET: read_value = {24'b0, chroma_base[39:32]};
      PITCH_OFFSET:       read_value = {16'b0, pitch, 6'b0};
      TILE_OFFSET:        read_value = {16'b0, tile_register};
      default:            read_error = 1'b1;
    endcase
  end

  always_comb begin
    read_valid_next = axil_rvalid;

    if (read_handshake)
      read_valid_next = 1'b1;
    if (read_done)
      read_valid_next = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (port_reset) begin
      axil_rvalid  <= 1'b0;
      axil_arready <= 1'b0;
    end
    else begin
      axil_rvalid  <= read_valid_next;
      axil_arready <= !read_valid_next;
    end

    if (logic_reset) begin
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end
    else if (read_handshake) begin
      axil_rdata <= read_value;
      axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

endmodule
