// Register block behind the AXI4-Lite slave. The slave and the host-written
// registers run on clk_ctrl, while the engine configuration, counters, idle
// detection and record access run on clk_core. clk_ctrl is clk_core divided
// by two with coincident rising edges, so values cross as timed synchronous
// paths, and commands cross as request and acknowledge levels, which stay
// consistent when either side is reset alone.
module ge_ctrl_regs
  import ge_pkg::*;
(
  input  logic                      clk_ctrl,
  input  logic                      ctrl_rst_n,
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      core_ports_released,
  input  logic                      bist_active,
  output logic                      link_hold,
  output logic                      records_ready,

  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [15:0]               s_axil_awaddr,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  input  logic [15:0]               s_axil_araddr,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      irq,

  output logic                      cfg_run,
  output logic                      cfg_mode,
  output logic [3:0]                cfg_cluster,
  output logic [7:0]                cfg_slice,
  output logic [ADDR_W-1:0]         cfg_edge_base,

  output logic [TILES-1:0]          vacc_valid,
  output logic                      vacc_write,
  output logic [INDEX_W-1:0]        vacc_index,
  output logic [RECORD_W-1:0]       vacc_wdata,
  input  logic [TILES-1:0]          vacc_done,
  input  logic [TILES*RECORD_W-1:0] vacc_rdata,

  input  logic [4:0]                accepted_count,
  input  logic [3:0]                delivered_count,
  input  logic                      link_sent,
  input  logic                      link_received,
  input  logic                      link_dropped,
  input  logic                      axi_error_beat,

  input  logic [TILES-1:0]          tiles_idle,
  input  logic [TILES-1:0]          tiles_drained,
  input  logic                      crossbar_empty,
  input  logic                      link_empty,
  input  logic                      axi_idle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Register word offsets
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_CLUSTER = 6'h05;
  localparam logic [5:0] REG_SLICE = 6'h06;
  localparam logic [5:0] REG_EDGE_BASE_LO = 6'h07;
  localparam logic [5:0] REG_EDGE_BASE_HI = 6'h08;
  localparam logic [5:0] REG_EVT_ACCEPTED = 6'h10;
  localparam logic [5:0] REG_EVT_DELIVERED = 6'h11;
  localparam logic [5:0] REG_LINK_SENT = 6'h12;
  localparam logic [5:0] REG_LINK_RECEIVED = 6'h13;
  localparam logic [5:0] REG_LINK_DROPPED = 6'h14;
  localparam logic [5:0] REG_AXI_ERRORS = 6'h15;
  localparam logic [5:0] REG_VACC_INDEX = 6'h20;
  localparam logic [5:0] REG_VACC_DATA_LO = 6'h21;
  localparam logic [5:0] REG_VACC_DATA_HI = 6'h22;
  localparam logic [5:0] REG_VACC_CTRL = 6'h23;

  localparam logic [31:0] ID_VALUE = 32'h4745_0001;

  // Commands to the core
  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_STOP = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR = 2'd2;

  function automatic logic is_mapped(input logic [15:0] address);
    logic [5:0] word;
    word = address[7:2];
    if (address[15:8] != 8'd0 || address[1:0] != 2'd0) begin
      return 1'b0;
    end
    case (word)
      REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_CLUSTER, REG_SLICE,
      REG_EDGE_BASE_LO, REG_EDGE_BASE_HI, REG_EVT_ACCEPTED, REG_EVT_DELIVERED, REG_LINK_SENT,
      REG_LINK_RECEIVED, REG_LINK_DROPPED, REG_AXI_ERRORS, REG_VACC_INDEX, REG_VACC_DATA_LO,
      REG_VACC_DATA_HI, REG_VACC_CTRL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_core(input logic [5:0] word);
    case (word)
      REG_STATUS, REG_IRQ_STATUS, REG_EVT_ACCEPTED, REG_EVT_DELIVERED, REG_LINK_SENT,
      REG_LINK_RECEIVED, REG_LINK_DROPPED, REG_AXI_ERRORS, REG_VACC_CTRL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Core-side state seen by the slave
  logic                core_ready;
  logic                command_acknowledge;
  logic                vacc_active;
  logic                vacc_acknowledge;
  logic [RECORD_W-1:0] vacc_result;
  logic                axi_error;
  logic                idle;
  logic                fence_open;
  logic [31:0]         accepted_total;
  logic [31:0]         delivered_total;
  logic [31:0]         link_sent_total;
  logic [31:0]         link_received_total;
  logic [31:0]         link_dropped_total;
  logic [31:0]         axi_error_total;

  function automatic logic [1:0] response(input logic mapped, input logic [5:0] word, input logic ready);
    if (!mapped) begin
      return RESP_DECERR;
    end
    if (is_core(word) && !ready) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  // clk_ctrl side

  // Write channels
  logic        aw_held;
  logic        awready;
  logic        aw_mapped;
  logic [5:0]  aw_word;
  logic        w_held;
  logic        wready;
  logic        w_full;
  logic [31:0] w_data;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic [1:0]  write_response;
  logic        write_enable;
  logic        command_busy;

  assign aw_accept = s_axil_awvalid && awready;
  assign w_accept = s_axil_wvalid && wready;
  assign write_fire = aw_held && w_held && !bvalid && !command_busy;
  assign write_response = response(aw_mapped, aw_word, core_ready);
  assign write_enable = write_fire && w_full && write_response == RESP_OKAY;

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      aw_held <= 1'b0;
      awready <= 1'b0;
      w_held <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_accept || (aw_held && !write_fire);
      awready <= !(aw_accept || (aw_held && !write_fire));
      w_held <= w_accept || (w_held && !write_fire);
      wready <= !(w_accept || (w_held && !write_fire));
      bvalid <= write_fire || (bvalid && !s_axil_bready);
      if (write_fire) begin
        bresp <= write_response;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (aw_accept) begin
      aw_mapped <= is_mapped(s_axil_awaddr);
      aw_word <= s_axil_awaddr[7:2];
    end
    if (w_accept) begin
      w_full <= &s_axil_wstrb;
      w_data <= s_axil_wdata;
    end
  end

  // Read channels
  logic        ar_held;
  logic        arready;
  logic        ar_mapped;
  logic [5:0]  ar_word;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        ar_accept;
  logic        read_fire;
  logic [1:0]  read_response;
  logic [31:0] read_value;

  assign ar_accept = s_axil_arvalid && arready;
  assign read_fire = ar_held && !rvalid;
  assign read_response = response(ar_mapped, ar_word, core_ready);

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      ar_held <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
    end else begin
      ar_held <= ar_accept || (ar_held && !read_fire);
      arready <= !(ar_accept || (ar_held && !read_fire));
      rvalid <= read_fire || (rvalid && !s_axil_rready);
      if (read_fire) begin
        rresp <= read_response;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ar_accept) begin
      ar_mapped <= is_mapped(s_axil_araddr);
      ar_word <= s_axil_araddr[7:2];
    end
    if (read_fire) begin
      rdata <= (read_response == RESP_OKAY) ? read_value : 32'd0;
    end
  end

  // Valids and readies fall with the reset itself, not one edge later
  assign s_axil_awready = awready && ctrl_rst_n;
  assign s_axil_wready = wready && ctrl_rst_n;
  assign s_axil_bvalid = bvalid && ctrl_rst_n;
  assign s_axil_bresp = bresp;
  assign s_axil_arready = arready && ctrl_rst_n;
  assign s_axil_rvalid = rvalid && ctrl_rst_n;
  assign s_axil_rdata = rdata;
  assign s_axil_rresp = rresp;

  // Host registers
  logic                mode;
  logic                irq_enable;
  logic [3:0]          cluster;
  logic [7:0]          slice;
  logic [ADDR_W-6:0]   edge_base;
  logic [13:0]         vacc_target;
  logic [RECORD_W-1:0] vacc_data;
  logic                vacc_request;
  logic                vacc_request_write;
  logic                vacc_complete;

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      mode <= MODE_MIN;
      irq_enable <= 1'b0;
      cluster <= '0;
      slice <= '0;
      edge_base <= '0;
      vacc_target <= '0;
      vacc_data <= '0;
    end else begin
      if (write_enable && aw_word == REG_CTRL) begin
        mode <= w_data[2];
      end
      if (write_enable && aw_word == REG_IRQ_ENABLE) begin
        irq_enable <= w_data[0];
      end
      if (write_enable && aw_word == REG_CLUSTER) begin
        cluster <= w_data[3:0];
      end
      if (write_enable && aw_word == REG_SLICE) begin
        slice <= w_data[7:0];
      end
      if (write_enable && aw_word == REG_EDGE_BASE_LO) begin
        edge_base[26:0] <= w_data[31:5];
      end
      if (write_enable && aw_word == REG_EDGE_BASE_HI) begin
        edge_base[34:27] <= w_data[7:0];
      end
      if (write_enable && aw_word == REG_VACC_INDEX) begin
        vacc_target <= w_data[13:0];
      end

      // A returning record takes precedence over a host write in the same cycle
      if (vacc_complete && !vacc_request_write) begin
        vacc_data <= vacc_result;
      end else if (write_enable && aw_word == REG_VACC_DATA_LO) begin
        vacc_data[31:0] <= w_data;
      end else if (write_enable && aw_word == REG_VACC_DATA_HI) begin
        vacc_data[63:32] <= w_data;
      end
    end
  end

  // Command request
  // A request is dropped when the core is seen in reset, so that a core reset
  // can never leave it pending for the core to act on after its release.
  logic       command_request;
  logic [1:0] command_code;
  logic       command_issue;
  logic [1:0] command_next;

  assign command_busy = command_request || command_acknowledge;

  always_comb begin
    command_issue = 1'b0;
    command_next = COMMAND_START;
    if (write_enable && aw_word == REG_CTRL && (w_data[0] || w_data[1]) && core_ready) begin
      command_issue = 1'b1;
      command_next = w_data[0] ? COMMAND_START : COMMAND_STOP;
    end
    if (write_enable && aw_word == REG_IRQ_STATUS && w_data[0]) begin
      command_issue = 1'b1;
      command_next = COMMAND_CLEAR;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      command_request <= 1'b0;
    end else if (command_issue) begin
      command_request <= 1'b1;
    end else if (command_acknowledge || !core_ready) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (command_issue) begin
      command_code <= command_next;
    end
  end

  // Record access request
  logic vacc_busy;
  logic vacc_issue;

  assign vacc_busy = vacc_request || vacc_active || vacc_acknowledge;
  assign vacc_issue = write_enable && aw_word == REG_VACC_CTRL && (w_data[0] || w_data[1]) && !vacc_busy;
  assign vacc_complete = vacc_request && vacc_acknowledge;

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      vacc_request <= 1'b0;
    end else if (vacc_issue) begin
      vacc_request <= 1'b1;
    end else if (vacc_acknowledge || !core_ready) begin
      vacc_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (vacc_issue) begin
      vacc_request_write <= w_data[1];
    end
  end

  // Interrupt
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= axi_error && irq_enable;
    end
  end

  // Read data
  always_comb begin
    case (ar_word)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {29'd0, mode, 2'b00};
      REG_STATUS: read_value = {29'd0, axi_error, cfg_run, idle};
      REG_IRQ_STATUS: read_value = {31'd0, axi_error};
      REG_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      REG_CLUSTER: read_value = {28'd0, cluster};
      REG_SLICE: read_value = {24'd0, slice};
      REG_EDGE_BASE_LO: read_value = {edge_base[26:0], 5'd0};
      REG_EDGE_BASE_HI: read_value = {24'd0, edge_base[34:27]};
      REG_EVT_ACCEPTED: read_value = accepted_total;
      REG_EVT_DELIVERED: read_value = delivered_total;
      REG_LINK_SENT: read_value = link_sent_total;
      REG_LINK_RECEIVED: read_value = link_received_total;
      REG_LINK_DROPPED: read_value = link_dropped_total;
      REG_AXI_ERRORS: read_value = axi_error_total;
      REG_VACC_INDEX: read_value = {18'd0, vacc_target};
      REG_VACC_DATA_LO: read_value = vacc_data[31:0];
      REG_VACC_DATA_HI: read_value = vacc_data[63:32];
      REG_VACC_CTRL: read_value = {vacc_busy, 31'd0};
      default: read_value = 32'd0;
    endcase
  end

  // clk_core side

  // The core counts as out of reset once the tiles have left it
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ports_released;
    end
  end

  // Command acknowledge
  logic command_accept;

  assign command_accept = command_request && !command_acknowledge && core_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (command_accept) begin
      command_acknowledge <= 1'b1;
    end else if (!command_request) begin
      command_acknowledge <= 1'b0;
    end
  end

  // Engine configuration copy
  logic [ADDR_W-6:0] edge_base_copy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_run <= 1'b0;
      cfg_mode <= MODE_MIN;
      cfg_cluster <= '0;
      cfg_slice <= '0;
      edge_base_copy <= '0;
    end else if (command_accept && command_code == COMMAND_START) begin
      cfg_run <= 1'b1;
      cfg_mode <= mode;
      cfg_cluster <= cluster;
      cfg_slice <= slice;
      edge_base_copy <= edge_base;
    end else if (command_accept && command_code == COMMAND_STOP) begin
      cfg_run <= 1'b0;
    end
  end

  assign cfg_edge_base = {edge_base_copy, 5'd0};

  // AXI error status, set in preference to a clear in the same cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      axi_error <= 1'b0;
    end else if (axi_error_beat) begin
      axi_error <= 1'b1;
    end else if (command_accept && command_code == COMMAND_CLEAR) begin
      axi_error <= 1'b0;
    end
  end

  // Counters
  ge_regs_counter #(.STEP_W(5)) u_accepted (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (accepted_count),
    .count (accepted_total)
  );

  ge_regs_counter #(.STEP_W(4)) u_delivered (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (delivered_count),
    .count (delivered_total)
  );

  ge_regs_counter #(.STEP_W(1)) u_link_sent (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (link_sent),
    .count (link_sent_total)
  );

  ge_regs_counter #(.STEP_W(1)) u_link_received (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (link_received),
    .count (link_received_total)
  );

  ge_regs_counter #(.STEP_W(1)) u_link_dropped (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (link_dropped),
    .count (link_dropped_total)
  );

  ge_regs_counter #(.STEP_W(1)) u_axi_errors (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .step  (axi_error_beat),
    .count (axi_error_total)
  );

  // Idle detection
  // The balance flag lags the counters by a cycle, which is harmless because
  // any change of them comes with activity that restarts the quiet count.
  logic       balanced;
  logic       activity;
  logic       quiet;
  logic [4:0] quiet_cycles;

  assign activity = accepted_count != '0 || delivered_count != '0;
  assign quiet = &tiles_idle && crossbar_empty && link_empty && axi_idle && balanced && !activity;
  assign idle = quiet_cycles[4] && quiet;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      balanced <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      balanced <= accepted_total == delivered_total;
      if (!quiet) begin
        quiet_cycles <= '0;
      end else if (!quiet_cycles[4]) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

  // Record fence
  // After a core reset each tile clears its records, 257 cycles from the release of its ports or
  // from the last cycle in which BIST held its RAMs, and the events that the link takes until then
  // wait for the clear. FENCE_CLOSE cycles after that point, later than any tile's clear can end,
  // the link input closes. Until the fence opens the tiles see the engine stopped, so their
  // generators send no event, and the only events in the cluster are those that the link took.
  // The fence opens once the link, the crossbar and every tile's input queue, coalescer, bins and
  // update queues have held no event for eight cycles. Every event taken before the clear ended
  // has then been applied to its cleared record, before any record access, which is started only
  // from then on. The link input opens again and the tiles see RUNNING as it is.
  localparam int FENCE_CLOSE = 288;

  logic [8:0] fence_count;
  logic       clear_over;
  logic [1:0] hold_age;
  logic       fence_quiet;
  logic [3:0] fence_quiet_cycles;

  assign clear_over = fence_count == 9'(FENCE_CLOSE);
  assign link_hold = clear_over && !fence_open;
  assign records_ready = fence_open;
  // The balance flag and the tiles' flags come from registers, and an event moving between units
  // can show in none of the flags for a cycle, so they must hold for eight cycles.
  assign fence_quiet = &tiles_drained && crossbar_empty && link_empty && balanced && !activity;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fence_count <= '0;
      hold_age <= '0;
      fence_quiet_cycles <= '0;
      fence_open <= 1'b0;
    end else begin
      if (!core_ports_released || bist_active) begin
        fence_count <= '0;
      end else if (!clear_over) begin
        fence_count <= fence_count + 1'b1;
      end
      // A word taken in the first held cycle shows in the link one cycle later, so the
      // quiet count starts in the third held cycle.
      hold_age <= link_hold ? {hold_age[0], 1'b1} : 2'b00;
      if (!(link_hold && hold_age[1] && fence_quiet)) begin
        fence_quiet_cycles <= '0;
      end else if (!fence_quiet_cycles[3]) begin
        fence_quiet_cycles <= fence_quiet_cycles + 1'b1;
      end
      if (link_hold && fence_quiet_cycles[3] && fence_quiet) begin
        fence_open <= 1'b1;
      end
    end
  end

  // Record access
  // The core takes an access as soon as it is out of reset, with the index and record of the VACC_CTRL
  // write, and sends it to its tile once the record fence is open. A ctrl reset in between leaves it to
  // complete, as at any other time.
  logic [2:0] vacc_tile;
  logic       vacc_accept;
  logic       vacc_sent;
  logic       vacc_send;
  logic       vacc_finish;

  assign vacc_accept = vacc_request && !vacc_active && !vacc_acknowledge && core_ready;
  assign vacc_send = vacc_active && !vacc_sent && fence_open;
  assign vacc_finish = vacc_active && vacc_sent && vacc_done[vacc_tile];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      vacc_valid <= '0;
      vacc_active <= 1'b0;
      vacc_sent <= 1'b0;
      vacc_acknowledge <= 1'b0;
    end else begin
      vacc_valid <= vacc_send ? TILES'(1) << vacc_tile : '0;
      if (vacc_accept) begin
        vacc_active <= 1'b1;
      end else if (vacc_finish) begin
        vacc_active <= 1'b0;
      end
      if (vacc_accept) begin
        vacc_sent <= 1'b0;
      end else if (vacc_send) begin
        vacc_sent <= 1'b1;
      end
      if (vacc_finish) begin
        vacc_acknowledge <= 1'b1;
      end else if (!vacc_request) begin
        vacc_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (vacc_accept) begin
      vacc_tile <= vacc_target[13:11];
      vacc_index <= vacc_target[10:0];
      vacc_wdata <= vacc_data;
      vacc_write <= vacc_request_write;
    end
    if (vacc_finish) begin
      vacc_result <= vacc_rdata[vacc_tile*RECORD_W +: RECORD_W];
    end
  end

endmodule
