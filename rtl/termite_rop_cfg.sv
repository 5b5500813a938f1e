// ============================================================================
// termite_rop_cfg.sv    Configuration domain with its reset synchroniser
// ============================================================================

module termite_rop_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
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
  output logic        cfg_logic_reset,
  output logic        command_request,
  input  logic        command_acknowledge,
  input  logic        command_accepted,
  output logic [7:0]  command_tile_x,
  output logic [7:0]  command_tile_y,
  output logic [39:6] command_luma_base,
  output logic [39:6] command_chroma_base,
  output logic [15:6] command_pitch
);

  logic cfg_port_reset;

  reset_sync cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_n     (cfg_rst_n),
    .port_reset  (cfg_port_reset),
    .logic_reset (cfg_logic_reset)
  );

  axil_slave slave (
    .clock               (cfg_clk),
    .port_reset          (cfg_port_reset),
    .logic_reset         (cfg_logic_reset),
    .scan_enable         (scan_enable),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .core_logic_reset    (core_logic_reset),
    .core_idle           (core_idle),
    .queue_count         (queue_count),
    .fabric_error_toggle (fabric_error_toggle),
    .fabric_error_tile   (fabric_error_tile),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command_accepted    (command_accepted),
    .command_tile_x      (command_tile_x),
    .command_tile_y      (command_tile_y),
    .command_luma_base   (command_luma_base),
    .command_chroma_base (command_chroma_base),
    .command_pitch       (command_pitch)
  );

endmodule
