// Creedite-GE cluster: eight tiles around a spine that holds the event crossbar, the AXI4
// read master, the event link, the register block, the TAP and BIST sequencer, and the
// pass-through bus. Every signal into a tile leaves a register of its tile column at the
// tile's edge, and the synchronized core reset reaches the tiles the same way.
module ge_cluster
  import ge_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,

  input  logic         pass_in_valid,
  input  logic [575:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [575:0] pass_out_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  input  logic         link_in_valid,
  output logic         link_in_ready,
  input  logic [63:0]  link_in_data,
  output logic         link_out_valid,
  input  logic         link_out_ready,
  output logic [63:0]  link_out_data,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // The top chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int COLUMNS = TILES / 2;

  // Resets
  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;

  ge_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .test_mode,
    .rst_out_n(core_rst_sync_n)
  );

  ge_reset_sync u_ctrl_reset_sync (
    .clk      (clk_ctrl),
    .rst_in_n (ctrl_rst_n),
    .test_mode,
    .rst_out_n(ctrl_rst_sync_n)
  );

  // Tile reset release
  // The two stages follow the column register and the tile's own reset register, so the
  // ports open exactly when the last tile flop leaves reset.
  logic released_column;
  logic ports_released;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      released_column <= 1'b0;
      ports_released <= 1'b0;
    end else begin
      released_column <= 1'b1;
      ports_released <= released_column;
    end
  end

  // Configuration and record access
  logic                      cfg_run;
  logic                      cfg_mode;
  logic [3:0]                cfg_cluster;
  logic [7:0]                cfg_slice;
  logic [ADDR_W-1:0]         cfg_edge_base;
  logic [TILES-1:0]          vacc_valid;
  logic                      vacc_write;
  logic [INDEX_W-1:0]        vacc_index;
  logic [RECORD_W-1:0]       vacc_wdata;
  logic [TILES-1:0]          vacc_done;
  logic [TILES*RECORD_W-1:0] vacc_rdata;

  // Tile outputs
  logic [TILES-1:0]               tiles_idle;
  logic [TILES-1:0]               tiles_drained;
  logic                           records_ready;
  logic [TILES*LANES-1:0]         lane_valid;
  logic [TILES*LANES*EVENT_W-1:0] lane_data;
  logic [TILES-1:0]               tile_credit;
  logic [TILES-1:0]               edge_req_valid;
  logic [TILES*ADDR_W-1:0]        edge_req_addr;
  logic [TILES*2-1:0]             edge_req_len;
  logic [TILES-1:0]               bist_done;
  logic [CLUSTER_MACROS-1:0]      bist_fail;
  logic [TILES*8-1:0]             bist_fail_addr;
  logic [TILES*7-1:0]             bist_fail_bit;

  // Spine outputs towards the tiles
  logic [TILES*LANES-1:0]         lane_credit;
  logic [TILES-1:0]               tile_valid;
  logic [TILES*EVENT_W-1:0]       tile_data;
  logic [TILES-1:0]               edge_req_credit;
  logic [TILES-1:0]               rsp_valid;
  logic [BEAT_W-1:0]              rsp_data;
  logic                           rsp_error;
  logic                           rsp_last;
  logic [TILES-1:0]               bist_run;
  logic [3:0]                     bist_sel;

  // Column registers
  // One set sits between the two tiles of each column and drives both of them.
  logic [COLUMNS-1:0]                    column_rst_n;
  logic [COLUMNS-1:0]                    column_cfg_run;
  logic [COLUMNS-1:0]                    column_cfg_mode;
  logic [COLUMNS-1:0][ADDR_W-1:0]        column_cfg_edge_base;
  logic [COLUMNS-1:0]                    column_vacc_write;
  logic [COLUMNS-1:0][INDEX_W-1:0]       column_vacc_index;
  logic [COLUMNS-1:0][RECORD_W-1:0]      column_vacc_wdata;
  logic [COLUMNS-1:0][BEAT_W-1:0]        column_rsp_data;
  logic [COLUMNS-1:0]                    column_rsp_error;
  logic [COLUMNS-1:0]                    column_rsp_last;
  logic [COLUMNS-1:0][3:0]               column_bist_sel;

  // The raw pin clears the column reset at once, so no tile runs a cycle unreset after power-up. It still
  // releases one edge after the core synchronizer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_rst_n <= '0;
    end else begin
      column_rst_n <= {COLUMNS{core_rst_sync_n}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      column_cfg_run <= '0;
      column_cfg_mode <= '0;
      column_bist_sel <= '0;
    end else begin
      // The tiles see the engine stopped until the record fence opens after a core reset
      column_cfg_run <= {COLUMNS{cfg_run & records_ready}};
      column_cfg_mode <= {COLUMNS{cfg_mode}};
      column_bist_sel <= {COLUMNS{bist_sel}};
    end
  end

  always_ff @(posedge clk_core) begin
    column_cfg_edge_base <= {COLUMNS{cfg_edge_base}};
    column_vacc_write <= {COLUMNS{vacc_write}};
    column_vacc_index <= {COLUMNS{vacc_index}};
    column_vacc_wdata <= {COLUMNS{vacc_wdata}};
    column_rsp_data <= {COLUMNS{rsp_data}};
    column_rsp_error <= {COLUMNS{rsp_error}};
    column_rsp_last <= {COLUMNS{rsp_last}};
  end

  // Tile port registers
  logic [TILES-1:0]                  port_evt_valid;
  logic [TILES-1:0][EVENT_W-1:0]     port_evt_data;
  logic [TILES-1:0][LANES-1:0]       port_lane_credit;
  logic [TILES-1:0]                  port_edge_req_credit;
  logic [TILES-1:0]                  port_rsp_valid;
  logic [TILES-1:0]                  port_vacc_valid;
  logic [TILES-1:0]                  port_bist_run;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      port_evt_valid <= '0;
      port_lane_credit <= '0;
      port_edge_req_credit <= '0;
      port_rsp_valid <= '0;
      port_vacc_valid <= '0;
      port_bist_run <= '0;
    end else begin
      port_evt_valid <= tile_valid;
      port_lane_credit <= lane_credit;
      port_edge_req_credit <= edge_req_credit;
      port_rsp_valid <= rsp_valid;
      port_vacc_valid <= vacc_valid;
      port_bist_run <= bist_run;
    end
  end

  always_ff @(posedge clk_core) begin
    port_evt_data <= tile_data;
  end

  // Tiles, north row 0 to 3 and south row 4 to 7, tile t in column t mod 4
  // The pending count is not used at the top, and the tile scan outputs are stitched after synthesis.
  /* verilator lint_off PINCONNECTEMPTY */
  ge_tile u_tile_0 (
    .clk_core,
    .rst_n         (column_rst_n[0]),
    .cfg_run       (column_cfg_run[0]),
    .cfg_mode      (column_cfg_mode[0]),
    .cfg_edge_base (column_cfg_edge_base[0]),
    .stat_idle     (tiles_idle[0]),
    .stat_drained  (tiles_drained[0]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[0]),
    .vacc_write    (column_vacc_write[0]),
    .vacc_index    (column_vacc_index[0]),
    .vacc_wdata    (column_vacc_wdata[0]),
    .vacc_done     (vacc_done[0]),
    .vacc_rdata    (vacc_rdata[0*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[0]),
    .evt_in_data   (port_evt_data[0]),
    .evt_in_ready  (tile_credit[0]),
    .lane_out_valid(lane_valid[0*LANES +: LANES]),
    .lane_out_data (lane_data[0*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[0]),
    .edge_req_valid(edge_req_valid[0]),
    .edge_req_addr (edge_req_addr[0*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[0*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[0]),
    .edge_rsp_valid(port_rsp_valid[0]),
    .edge_rsp_data (column_rsp_data[0]),
    .edge_rsp_error(column_rsp_error[0]),
    .edge_rsp_last (column_rsp_last[0]),
    .bist_run      (port_bist_run[0]),
    .bist_sel      (column_bist_sel[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[0*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[0*7 +: 7]),
    .scan_in       (scan_in[0*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_1 (
    .clk_core,
    .rst_n         (column_rst_n[1]),
    .cfg_run       (column_cfg_run[1]),
    .cfg_mode      (column_cfg_mode[1]),
    .cfg_edge_base (column_cfg_edge_base[1]),
    .stat_idle     (tiles_idle[1]),
    .stat_drained  (tiles_drained[1]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[1]),
    .vacc_write    (column_vacc_write[1]),
    .vacc_index    (column_vacc_index[1]),
    .vacc_wdata    (column_vacc_wdata[1]),
    .vacc_done     (vacc_done[1]),
    .vacc_rdata    (vacc_rdata[1*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[1]),
    .evt_in_data   (port_evt_data[1]),
    .evt_in_ready  (tile_credit[1]),
    .lane_out_valid(lane_valid[1*LANES +: LANES]),
    .lane_out_data (lane_data[1*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[1]),
    .edge_req_valid(edge_req_valid[1]),
    .edge_req_addr (edge_req_addr[1*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[1*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[1]),
    .edge_rsp_valid(port_rsp_valid[1]),
    .edge_rsp_data (column_rsp_data[1]),
    .edge_rsp_error(column_rsp_error[1]),
    .edge_rsp_last (column_rsp_last[1]),
    .bist_run      (port_bist_run[1]),
    .bist_sel      (column_bist_sel[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[1*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[1*7 +: 7]),
    .scan_in       (scan_in[1*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_2 (
    .clk_core,
    .rst_n         (column_rst_n[2]),
    .cfg_run       (column_cfg_run[2]),
    .cfg_mode      (column_cfg_mode[2]),
    .cfg_edge_base (column_cfg_edge_base[2]),
    .stat_idle     (tiles_idle[2]),
    .stat_drained  (tiles_drained[2]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[2]),
    .vacc_write    (column_vacc_write[2]),
    .vacc_index    (column_vacc_index[2]),
    .vacc_wdata    (column_vacc_wdata[2]),
    .vacc_done     (vacc_done[2]),
    .vacc_rdata    (vacc_rdata[2*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[2]),
    .evt_in_data   (port_evt_data[2]),
    .evt_in_ready  (tile_credit[2]),
    .lane_out_valid(lane_valid[2*LANES +: LANES]),
    .lane_out_data (lane_data[2*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[2]),
    .edge_req_valid(edge_req_valid[2]),
    .edge_req_addr (edge_req_addr[2*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[2*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[2]),
    .edge_rsp_valid(port_rsp_valid[2]),
    .edge_rsp_data (column_rsp_data[2]),
    .edge_rsp_error(column_rsp_error[2]),
    .edge_rsp_last (column_rsp_last[2]),
    .bist_run      (port_bist_run[2]),
    .bist_sel      (column_bist_sel[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[2*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[2*7 +: 7]),
    .scan_in       (scan_in[2*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_3 (
    .clk_core,
    .rst_n         (column_rst_n[3]),
    .cfg_run       (column_cfg_run[3]),
    .cfg_mode      (column_cfg_mode[3]),
    .cfg_edge_base (column_cfg_edge_base[3]),
    .stat_idle     (tiles_idle[3]),
    .stat_drained  (tiles_drained[3]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[3]),
    .vacc_write    (column_vacc_write[3]),
    .vacc_index    (column_vacc_index[3]),
    .vacc_wdata    (column_vacc_wdata[3]),
    .vacc_done     (vacc_done[3]),
    .vacc_rdata    (vacc_rdata[3*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[3]),
    .evt_in_data   (port_evt_data[3]),
    .evt_in_ready  (tile_credit[3]),
    .lane_out_valid(lane_valid[3*LANES +: LANES]),
    .lane_out_data (lane_data[3*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[3]),
    .edge_req_valid(edge_req_valid[3]),
    .edge_req_addr (edge_req_addr[3*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[3*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[3]),
    .edge_rsp_valid(port_rsp_valid[3]),
    .edge_rsp_data (column_rsp_data[3]),
    .edge_rsp_error(column_rsp_error[3]),
    .edge_rsp_last (column_rsp_last[3]),
    .bist_run      (port_bist_run[3]),
    .bist_sel      (column_bist_sel[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[3*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[3*7 +: 7]),
    .scan_in       (scan_in[3*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_4 (
    .clk_core,
    .rst_n         (column_rst_n[0]),
    .cfg_run       (column_cfg_run[0]),
    .cfg_mode      (column_cfg_mode[0]),
    .cfg_edge_base (column_cfg_edge_base[0]),
    .stat_idle     (tiles_idle[4]),
    .stat_drained  (tiles_drained[4]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[4]),
    .vacc_write    (column_vacc_write[0]),
    .vacc_index    (column_vacc_index[0]),
    .vacc_wdata    (column_vacc_wdata[0]),
    .vacc_done     (vacc_done[4]),
    .vacc_rdata    (vacc_rdata[4*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[4]),
    .evt_in_data   (port_evt_data[4]),
    .evt_in_ready  (tile_credit[4]),
    .lane_out_valid(lane_valid[4*LANES +: LANES]),
    .lane_out_data (lane_data[4*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[4]),
    .edge_req_valid(edge_req_valid[4]),
    .edge_req_addr (edge_req_addr[4*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[4*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[4]),
    .edge_rsp_valid(port_rsp_valid[4]),
    .edge_rsp_data (column_rsp_data[0]),
    .edge_rsp_error(column_rsp_error[0]),
    .edge_rsp_last (column_rsp_last[0]),
    .bist_run      (port_bist_run[4]),
    .bist_sel      (column_bist_sel[0]),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[4*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[4*7 +: 7]),
    .scan_in       (scan_in[4*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_5 (
    .clk_core,
    .rst_n         (column_rst_n[1]),
    .cfg_run       (column_cfg_run[1]),
    .cfg_mode      (column_cfg_mode[1]),
    .cfg_edge_base (column_cfg_edge_base[1]),
    .stat_idle     (tiles_idle[5]),
    .stat_drained  (tiles_drained[5]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[5]),
    .vacc_write    (column_vacc_write[1]),
    .vacc_index    (column_vacc_index[1]),
    .vacc_wdata    (column_vacc_wdata[1]),
    .vacc_done     (vacc_done[5]),
    .vacc_rdata    (vacc_rdata[5*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[5]),
    .evt_in_data   (port_evt_data[5]),
    .evt_in_ready  (tile_credit[5]),
    .lane_out_valid(lane_valid[5*LANES +: LANES]),
    .lane_out_data (lane_data[5*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[5]),
    .edge_req_valid(edge_req_valid[5]),
    .edge_req_addr (edge_req_addr[5*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[5*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[5]),
    .edge_rsp_valid(port_rsp_valid[5]),
    .edge_rsp_data (column_rsp_data[1]),
    .edge_rsp_error(column_rsp_error[1]),
    .edge_rsp_last (column_rsp_last[1]),
    .bist_run      (port_bist_run[5]),
    .bist_sel      (column_bist_sel[1]),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[5*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[5*7 +: 7]),
    .scan_in       (scan_in[5*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_6 (
    .clk_core,
    .rst_n         (column_rst_n[2]),
    .cfg_run       (column_cfg_run[2]),
    .cfg_mode      (column_cfg_mode[2]),
    .cfg_edge_base (column_cfg_edge_base[2]),
    .stat_idle     (tiles_idle[6]),
    .stat_drained  (tiles_drained[6]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[6]),
    .vacc_write    (column_vacc_write[2]),
    .vacc_index    (column_vacc_index[2]),
    .vacc_wdata    (column_vacc_wdata[2]),
    .vacc_done     (vacc_done[6]),
    .vacc_rdata    (vacc_rdata[6*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[6]),
    .evt_in_data   (port_evt_data[6]),
    .evt_in_ready  (tile_credit[6]),
    .lane_out_valid(lane_valid[6*LANES +: LANES]),
    .lane_out_data (lane_data[6*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[6]),
    .edge_req_valid(edge_req_valid[6]),
    .edge_req_addr (edge_req_addr[6*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[6*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[6]),
    .edge_rsp_valid(port_rsp_valid[6]),
    .edge_rsp_data (column_rsp_data[2]),
    .edge_rsp_error(column_rsp_error[2]),
    .edge_rsp_last (column_rsp_last[2]),
    .bist_run      (port_bist_run[6]),
    .bist_sel      (column_bist_sel[2]),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[6*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[6*7 +: 7]),
    .scan_in       (scan_in[6*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  ge_tile u_tile_7 (
    .clk_core,
    .rst_n         (column_rst_n[3]),
    .cfg_run       (column_cfg_run[3]),
    .cfg_mode      (column_cfg_mode[3]),
    .cfg_edge_base (column_cfg_edge_base[3]),
    .stat_idle     (tiles_idle[7]),
    .stat_drained  (tiles_drained[7]),
    .stat_pending  (),
    .vacc_valid    (port_vacc_valid[7]),
    .vacc_write    (column_vacc_write[3]),
    .vacc_index    (column_vacc_index[3]),
    .vacc_wdata    (column_vacc_wdata[3]),
    .vacc_done     (vacc_done[7]),
    .vacc_rdata    (vacc_rdata[7*RECORD_W +: RECORD_W]),
    .evt_in_valid  (port_evt_valid[7]),
    .evt_in_data   (port_evt_data[7]),
    .evt_in_ready  (tile_credit[7]),
    .lane_out_valid(lane_valid[7*LANES +: LANES]),
    .lane_out_data (lane_data[7*LANES*EVENT_W +: LANES*EVENT_W]),
    .lane_out_ready(port_lane_credit[7]),
    .edge_req_valid(edge_req_valid[7]),
    .edge_req_addr (edge_req_addr[7*ADDR_W +: ADDR_W]),
    .edge_req_len  (edge_req_len[7*2 +: 2]),
    .edge_req_ready(port_edge_req_credit[7]),
    .edge_rsp_valid(port_rsp_valid[7]),
    .edge_rsp_data (column_rsp_data[3]),
    .edge_rsp_error(column_rsp_error[3]),
    .edge_rsp_last (column_rsp_last[3]),
    .bist_run      (port_bist_run[7]),
    .bist_sel      (column_bist_sel[3]),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7*TILE_MACROS +: TILE_MACROS]),
    .bist_fail_addr(bist_fail_addr[7*8 +: 8]),
    .bist_fail_bit (bist_fail_bit[7*7 +: 7]),
    .scan_in       (scan_in[7*4 +: 4]),
    .scan_en,
    .test_mode,
    .scan_out      ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Event crossbar
  logic               crossbar_empty;
  logic [4:0]         accepted_count;
  logic [3:0]         delivered_count;
  logic               crossbar_in_valid;
  logic [EVENT_W-1:0] crossbar_in_data;
  logic               crossbar_in_ready;
  logic               crossbar_out_valid;
  logic [EVENT_W-1:0] crossbar_out_data;
  logic               crossbar_out_ready;

  ge_event_crossbar u_crossbar (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .cfg_cluster,
    .lane_valid,
    .lane_data,
    .lane_credit,
    .link_valid     (crossbar_in_valid),
    .link_data      (crossbar_in_data),
    .link_ready     (crossbar_in_ready),
    .tile_valid,
    .tile_data,
    .tile_credit,
    .out_valid      (crossbar_out_valid),
    .out_data       (crossbar_out_data),
    .out_ready      (crossbar_out_ready),
    .accepted_count,
    .delivered_count,
    .empty          (crossbar_empty)
  );

  // Events in the tile port registers still count as held by the crossbar
  logic crossbar_idle;

  assign crossbar_idle = crossbar_empty & !(|port_evt_valid);

  // Event link
  logic link_sent;
  logic link_received;
  logic link_dropped;
  logic link_empty;
  // Closed by the register block's record fence after a core reset
  logic link_hold;

  ge_event_link u_link (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .cfg_slice,
    .ports_released,
    .in_hold           (link_hold),
    .link_in_valid,
    .link_in_ready,
    .link_in_data,
    .link_out_valid,
    .link_out_ready,
    .link_out_data,
    .crossbar_in_valid,
    .crossbar_in_data,
    .crossbar_in_ready,
    .crossbar_out_valid,
    .crossbar_out_data,
    .crossbar_out_ready,
    .sent              (link_sent),
    .received          (link_received),
    .dropped           (link_dropped),
    .empty             (link_empty)
  );

  // AXI4 read master
  logic axi_error_beat;
  logic axi_idle;

  ge_axi_read_master u_axi (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .ports_released,
    .tile_req_valid (edge_req_valid),
    .tile_req_addr  (edge_req_addr),
    .tile_req_len   (edge_req_len),
    .tile_req_credit(edge_req_credit),
    .rsp_valid,
    .rsp_data,
    .rsp_error,
    .rsp_last,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_araddr,
    .m_axi_arid,
    .m_axi_arlen,
    .m_axi_arsize,
    .m_axi_arburst,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_rdata,
    .m_axi_rid,
    .m_axi_rresp,
    .m_axi_rlast,
    .error_beat     (axi_error_beat),
    .idle           (axi_idle)
  );

  // Registers
  ge_ctrl_regs u_regs (
    .clk_ctrl,
    .ctrl_rst_n         (ctrl_rst_sync_n),
    .clk_core,
    .core_rst_n         (core_rst_sync_n),
    .core_ports_released(ports_released),
    .bist_active        (|bist_run),
    .link_hold,
    .records_ready,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_awaddr,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_bresp,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_araddr,
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp,
    .irq,
    .cfg_run,
    .cfg_mode,
    .cfg_cluster,
    .cfg_slice,
    .cfg_edge_base,
    .vacc_valid,
    .vacc_write,
    .vacc_index,
    .vacc_wdata,
    .vacc_done,
    .vacc_rdata,
    .accepted_count,
    .delivered_count,
    .link_sent,
    .link_received,
    .link_dropped,
    .axi_error_beat,
    .tiles_idle,
    .tiles_drained,
    .crossbar_empty     (crossbar_idle),
    .link_empty,
    .axi_idle
  );

  // TAP and BIST
  logic        bist_ctrl_run;
  logic [6:0]  bist_ctrl_sel;
  logic [31:0] bist_status;

  ge_tap u_tap (
    .tck,
    .trst_n,
    .tms,
    .tdi,
    .tdo,
    .bist_ctrl_run,
    .bist_ctrl_sel,
    .bist_status
  );

  ge_bist_sequencer u_bist_seq (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .tck,
    .trst_n,
    .bist_ctrl_run,
    .bist_ctrl_sel,
    .bist_status,
    .bist_run,
    .bist_sel,
    .bist_done,
    .bist_fail,
    .bist_fail_addr,
    .bist_fail_bit
  );

  // Pass-through
  ge_pass_through u_pass (
    .clk(clk_core),
    .pass_in_valid,
    .pass_in_data,
    .pass_out_valid,
    .pass_out_data
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
