// Edge list read master. Each tile's requests wait in a two-entry queue and
// are issued on AR in round-robin order, with ARID set to the tile number.
// R beats are registered at the pins and passed to the tile named by RID.
// RREADY stays high once the tiles are out of reset, because every beat has
// a slot reserved in its tile.
module ge_axi_read_master
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ports_released,

  input  logic [TILES-1:0]        tile_req_valid,
  input  logic [TILES*ADDR_W-1:0] tile_req_addr,
  input  logic [TILES*2-1:0]      tile_req_len,
  output logic [TILES-1:0]        tile_req_credit,

  output logic [TILES-1:0]        rsp_valid,
  output logic [BEAT_W-1:0]       rsp_data,
  output logic                    rsp_error,
  output logic                    rsp_last,

  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [ADDR_W-1:0]       m_axi_araddr,
  output logic [3:0]              m_axi_arid,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [BEAT_W-1:0]       m_axi_rdata,
  input  logic [3:0]              m_axi_rid,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,

  output logic                    error_beat,
  output logic                    idle
);

  // Requests are 32-byte aligned, so the queues keep address bits [39:5]
  localparam int LINE_W = ADDR_W - 5;
  localparam int REQUEST_W = LINE_W + 2;

  // Tile request queues
  logic [REQUEST_W-1:0] incoming [TILES];
  logic [REQUEST_W-1:0] head [TILES];
  logic [REQUEST_W-1:0] second [TILES];
  logic [1:0]           fill [TILES];
  logic [TILES-1:0]     request;
  logic [TILES-1:0]     grant;

  for (genvar t = 0; t < TILES; t++) begin : g_queue
    assign incoming[t] = {tile_req_addr[t*ADDR_W+5 +: LINE_W], tile_req_len[t*2 +: 2]};
    assign request[t] = fill[t] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[t] <= 2'd0;
      end else begin
        fill[t] <= fill[t] + {1'b0, tile_req_valid[t]} - {1'b0, grant[t]};
      end
    end

    // The second slot takes every push, so it holds the newer entry whenever two are queued
    always_ff @(posedge clk) begin
      if (fill[t] == 2'd0 || grant[t]) begin
        head[t] <= (fill[t] == 2'd2) ? second[t] : incoming[t];
      end
      if (tile_req_valid[t]) begin
        second[t] <= incoming[t];
      end
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_req_credit <= '0;
    end else begin
      tile_req_credit <= grant;
    end
  end

  // Round-robin arbitration
  logic             ar_valid;
  logic             ar_load;
  logic             skid_valid;
  logic             released;
  logic [TILES-1:0] priority_mask;
  logic [TILES-1:0] masked_request;
  logic [TILES-1:0] eligible;

  assign eligible = (released && !skid_valid) ? request : '0;
  assign masked_request = eligible & priority_mask;

  always_comb begin
    if (|masked_request) begin
      grant = masked_request & (~masked_request + 1'b1);
    end else begin
      grant = eligible & (~eligible + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // Granted request
  logic [REQUEST_W-1:0] granted;
  logic [2:0]           granted_tile;

  always_comb begin
    granted = '0;
    granted_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      granted = granted | ({REQUEST_W{grant[t]}} & head[t]);
      granted_tile = granted_tile | ({3{grant[t]}} & 3'(t));
    end
  end

  // AR register and skid register
  // The grant goes into the skid register whenever AR is stalled, so that
  // ARREADY only steers the AR register and never reaches the arbiter.
  logic [REQUEST_W-1:0] ar_request;
  logic [2:0]           ar_tile;
  logic [REQUEST_W-1:0] skid_request;
  logic [2:0]           skid_tile;

  assign ar_load = !ar_valid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= skid_valid || (|grant);
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || (|grant);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_request <= skid_valid ? skid_request : granted;
      ar_tile <= skid_valid ? skid_tile : granted_tile;
    end
    if (!skid_valid) begin
      skid_request <= granted;
      skid_tile <= granted_tile;
    end
  end

  // Valids and readies fall with the reset itself, not one edge later
  assign m_axi_arvalid = ar_valid && rst_n;
  assign m_axi_araddr = {ar_request[REQUEST_W-1:2], 5'd0};
  assign m_axi_arid = {1'b0, ar_tile};
  assign m_axi_arlen = {6'd0, ar_request[1:0]};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // R input register
  logic              r_valid;
  logic [3:0]        r_id;
  logic              r_error;
  logic              r_last;
  logic [BEAT_W-1:0] r_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      released <= ports_released;
      r_valid <= m_axi_rvalid && released;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_error <= m_axi_rresp[1];
    r_last <= m_axi_rlast;
    r_data <= m_axi_rdata;
  end

  assign m_axi_rready = released && rst_n;

  // Beat to its tile
  for (genvar t = 0; t < TILES; t++) begin : g_response
    assign rsp_valid[t] = r_valid && r_id == 4'(t);
  end

  assign rsp_data = r_data;
  assign rsp_error = r_error;
  assign rsp_last = r_last;
  assign error_beat = r_valid && r_error;

  // Outstanding bursts, from AR acceptance to RLAST
  // Each tile has at most EDGE_BUFFER_BEATS bursts in flight, 80 in all.
  logic       ar_accepted;
  logic [6:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_accepted <= 1'b0;
      outstanding <= '0;
    end else begin
      ar_accepted <= ar_valid && m_axi_arready;
      outstanding <= outstanding + {6'd0, ar_accepted} - {6'd0, r_valid && r_last};
    end
  end

  // Idle
  logic queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      queues_empty = queues_empty && fill[t] == 2'd0;
    end
  end

  assign idle = queues_empty && !ar_valid && !skid_valid && !ar_accepted && outstanding == '0;

endmodule
