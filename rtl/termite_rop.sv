// ============================================================================
// termite_rop.sv    Render-target writer top level
// ============================================================================

module termite_rop
  import termite_rop_pkg::*;
#(
  parameter int LANES = 4
) (
  // Clocks, resets and scan
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Quad input
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [39:0]  quad_red,
  input  logic [39:0]  quad_green,
  input  logic [39:0]  quad_blue,
  input  logic [39:0]  quad_alpha,
  input  logic [3:0]   quad_mask,
  input  logic [3:0]   quad_x,
  input  logic [3:0]   quad_y,
  input  logic         quad_last,

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Fabric read master
  output logic         fab_arvalid,
  input  logic         fab_arready,
  output logic [39:0]  fab_araddr,
  output logic [7:0]   fab_arlen,
  output logic [2:0]   fab_arsize,
  output logic [1:0]   fab_arburst,
  input  logic         fab_rvalid,
  output logic         fab_rready,
  input  logic [255:0] fab_rdata,
  input  logic [1:0]   fab_rresp,
  input  logic         fab_rlast,

  // Drain link
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic         drain_last,
  output logic [7:0]   drain_tile_x,
  output logic [7:0]   drain_tile_y,
  output logic [33:0]  drain_luma_addr,
  output logic [33:0]  drain_chroma_addr,
  output logic [9:0]   drain_pitch
);

  // Core reset
  logic core_port_reset;
  logic core_logic_reset;

  reset_sync core_reset_sync (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Configuration side
  logic        cfg_logic_reset;
  logic        core_idle;
  logic [1:0]  queue_count;
  logic        fabric_error_toggle;
  logic [15:0] fabric_error_tile;
  logic        command_request;
  logic        command_acknowledge;
  logic        command_accepted;
  logic [7:0]  command_tile_x;
  logic [7:0]  command_tile_y;
  logic [39:6] command_luma_base;
  logic [39:6] command_chroma_base;
  logic [15:6] command_pitch;

  termite_rop_cfg configuration (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .scan_enable         (scan_en),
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
    .cfg_logic_reset     (cfg_logic_reset),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command_accepted    (command_accepted),
    .command_tile_x      (command_tile_x),
    .command_tile_y      (command_tile_y),
    .command_luma_base   (command_luma_base),
    .command_chroma_base (command_chroma_base),
    .command_pitch       (command_pitch)
  );

  // Tile queue
  logic        head_valid;
  logic [7:0]  head_tile_x;
  logic [7:0]  head_tile_y;
  logic [39:6] head_luma_addr;
  logic [39:6] head_chroma_addr;
  logic [15:6] head_pitch;
  logic        head_pop;

  tile_queue queue (
    .clock               (core_clk),
    .logic_reset         (core_logic_reset),
    .scan_enable         (scan_en),
    .cfg_logic_reset     (cfg_logic_reset),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command_accepted    (command_accepted),
    .command_tile_x      (command_tile_x),
    .command_tile_y      (command_tile_y),
    .command_luma_base   (command_luma_base),
    .command_chroma_base (command_chroma_base),
    .command_pitch       (command_pitch),
    .head_valid          (head_valid),
    .head_tile_x         (head_tile_x),
    .head_tile_y         (head_tile_y),
    .head_luma_addr      (head_luma_addr),
    .head_chroma_addr    (head_chroma_addr),
    .head_pitch          (head_pitch),
    .head_pop            (head_pop),
    .queue_count         (queue_count)
  );

  // Pixel pipeline
  logic        session_valid;
  logic        session_buffer;
  logic        session_close;
  logic        flush_done;
  logic        flush_buffer;
  logic        pipeline_empty;
  logic        read_enable;
  logic        read_buffer;
  logic [6:0]  read_address;
  logic        write_enable;
  logic        write_buffer;
  logic [6:0]  write_address;
  logic [63:0] luma_even_write_data;
  logic [63:0] luma_odd_write_data;
  logic [63:0] chroma_write_data;
  logic [3:0]  luma_even_write_mask;
  logic [3:0]  luma_odd_write_mask;
  logic [3:0]  chroma_write_mask;
  logic [63:0] luma_even_data [2];
  logic [63:0] luma_odd_data [2];
  logic [63:0] chroma_data [2];

  pixel_pipeline #(
    .LANES (LANES)
  ) pipeline (
    .clock                (core_clk),
    .reset                (core_logic_reset),
    .port_reset           (core_port_reset),
    .scan_enable          (scan_en),
    .quad_valid           (quad_valid),
    .quad_ready           (quad_ready),
    .quad_red             (quad_red),
    .quad_green           (quad_green),
    .quad_blue            (quad_blue),
    .quad_alpha           (quad_alpha),
    .quad_mask            (quad_mask),
    .quad_x               (quad_x),
    .quad_y               (quad_y),
    .quad_last            (quad_last),
    .session_valid        (session_valid),
    .session_buffer       (session_buffer),
    .session_close        (session_close),
    .flush_done           (flush_done),
    .flush_buffer         (flush_buffer),
    .pipeline_empty       (pipeline_empty),
    .read_enable          (read_enable),
    .read_buffer          (read_buffer),
    .read_address         (read_address),
    .luma_even_data       (luma_even_data),
    .luma_odd_data        (luma_odd_data),
    .chroma_data          (chroma_data),
    .write_enable         (write_enable),
    .write_buffer         (write_buffer),
    .write_address        (write_address),
    .luma_even_write_data (luma_even_write_data),
    .luma_odd_write_data  (luma_odd_write_data),
    .chroma_write_data    (chroma_write_data),
    .luma_even_write_mask (luma_even_write_mask),
    .luma_odd_write_mask  (luma_odd_write_mask),
    .chroma_write_mask    (chroma_write_mask)
  );

  // Tile control
  logic [1:0]  mover_owns;
  logic        load_start;
  logic        load_target;
  logic [39:6] load_luma_address;
  logic [39:6] load_chroma_address;
  logic [15:6] load_pitch;
  logic [7:0]  load_tile_x;
  logic [7:0]  load_tile_y;
  logic        load_done;
  logic [1:0]  drain_owed;
  logic        drain_start;
  logic        drain_source;
  logic [7:0]  closed_tile_x;
  logic [7:0]  closed_tile_y;
  logic [39:6] closed_luma_address;
  logic [39:6] closed_chroma_address;
  logic [15:6] closed_pitch;
  logic        drain_done;
  logic        tile_idle;

  tile_control control (
    .clock                 (core_clk),
    .reset                 (core_logic_reset),
    .scan_enable           (scan_en),
    .head_valid            (head_valid),
    .head_tile_x           (head_tile_x),
    .head_tile_y           (head_tile_y),
    .head_luma_addr        (head_luma_addr),
    .head_chroma_addr      (head_chroma_addr),
    .head_pitch            (head_pitch),
    .head_pop              (head_pop),
    .session_valid         (session_valid),
    .session_buffer        (session_buffer),
    .session_close         (session_close),
    .flush_done            (flush_done),
    .flush_buffer          (flush_buffer),
    .pipeline_empty        (pipeline_empty),
    .mover_owns            (mover_owns),
    .load_start            (load_start),
    .load_target           (load_target),
    .load_luma_address     (load_luma_address),
    .load_chroma_address   (load_chroma_address),
    .load_pitch            (load_pitch),
    .load_tile_x           (load_tile_x),
    .load_tile_y           (load_tile_y),
    .load_done             (load_done),
    .drain_owed            (drain_owed),
    .drain_start           (drain_start),
    .drain_source          (drain_source),
    .closed_tile_x         (closed_tile_x),
    .closed_tile_y         (closed_tile_y),
    .closed_luma_address   (closed_luma_address),
    .closed_chroma_address (closed_chroma_address),
    .closed_pitch          (closed_pitch),
    .drain_done            (drain_done),
    .tile_idle             (tile_idle)
  );

  assign core_idle = tile_idle && (queue_count == 2'd0);

  // Tile mover
  logic [2:0]       mover_write_enable;
  logic             mover_write_buffer;
  logic [2:0][6:0]  mover_write_address;
  logic [2:0][63:0] mover_write_data;
  logic [2:0]       mover_read_enable;
  logic             mover_read_buffer;
  logic [2:0][6:0]  mover_read_address;

  tile_mover mover (
    .clock                 (core_clk),
    .reset                 (core_logic_reset),
    .cfg_reset             (cfg_logic_reset),
    .port_reset            (core_port_reset),
    .scan_enable           (scan_en),
    .fab_arvalid           (fab_arvalid),
    .fab_arready           (fab_arready),
    .fab_araddr            (fab_araddr),
    .fab_arlen             (fab_arlen),
    .fab_arsize            (fab_arsize),
    .fab_arburst           (fab_arburst),
    .fab_rvalid            (fab_rvalid),
    .fab_rready            (fab_rready),
    .fab_rdata             (fab_rdata),
    .fab_rresp             (fab_rresp),
    .fab_rlast             (fab_rlast),
    .drain_valid           (drain_valid),
    .drain_ready           (drain_ready),
    .drain_data            (drain_data),
    .drain_last            (drain_last),
    .drain_tile_x          (drain_tile_x),
    .drain_tile_y          (drain_tile_y),
    .drain_luma_addr       (drain_luma_addr),
    .drain_chroma_addr     (drain_chroma_addr),
    .drain_pitch           (drain_pitch),
    .load_start            (load_start),
    .load_target           (load_target),
    .load_luma_address     (load_luma_address),
    .load_chroma_address   (load_chroma_address),
    .load_pitch            (load_pitch),
    .load_tile_x           (load_tile_x),
    .load_tile_y           (load_tile_y),
    .load_done             (load_done),
    .drain_owed            (drain_owed),
    .drain_start           (drain_start),
    .drain_source          (drain_source),
    .closed_tile_x         (closed_tile_x),
    .closed_tile_y         (closed_tile_y),
    .closed_luma_address   (closed_luma_address),
    .closed_chroma_address (closed_chroma_address),
    .closed_pitch          (closed_pitch),
    .drain_done            (drain_done),
    .mover_write_enable    (mover_write_enable),
    .mover_write_buffer    (mover_write_buffer),
    .mover_write_address   (mover_write_address),
    .mover_write_data      (mover_write_data),
    .mover_read_enable     (mover_read_enable),
    .mover_read_buffer     (mover_read_buffer),
    .mover_read_address    (mover_read_address),
    .luma_even_data        (luma_even_data),
    .luma_odd_data         (luma_odd_data),
    .chroma_data           (chroma_data),
    .fabric_error_toggle   (fabric_error_toggle),
    .fabric_error_tile     (fabric_error_tile)
  );

  // Tile buffer
  tile_buffer buffer (
    .clock                (core_clk),
    .mover_owns           (mover_owns),
    .read_enable          (read_enable),
    .read_buffer          (read_buffer),
    .read_address         (read_address),
    .write_enable         (write_enable),
    .write_buffer         (write_buffer),
    .write_address        (write_address),
    .luma_even_write_data (luma_even_write_data),
    .luma_odd_write_data  (luma_odd_write_data),
    .chroma_write_data    (chroma_write_data),
    .luma_even_write_mask (luma_even_write_mask),
    .luma_odd_write_mask  (luma_odd_write_mask),
    .chroma_write_mask    (chroma_write_mask),
    .mover_write_enable   (mover_write_enable),
    .mover_write_buffer   (mover_write_buffer),
    .mover_write_address  (mover_write_address),
    .mover_write_data     (mover_write_data),
    .mover_read_enable    (mover_read_enable),
    .mover_read_buffer    (mover_read_buffer),
    .mover_read_address   (mover_read_address),
    .luma_even_data       (luma_even_data),
    .luma_odd_data        (luma_odd_data),
    .chroma_data          (chroma_data)
  );

endmodule
