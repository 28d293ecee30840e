// Self-checking testbench of the cluster against the reference model's cases
`timescale 1ps / 1ps

module ge_cluster_tb;

  localparam int CLUSTER = 6;
  localparam logic [7:0] SLICE = 8'h2A;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam logic [31:0] IDCODE = 32'h0C1E0001;

  // register offsets
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] REG_CLUSTER = 16'h014;
  localparam logic [15:0] REG_SLICE = 16'h018;
  localparam logic [15:0] REG_EDGE_BASE_LO = 16'h01C;
  localparam logic [15:0] REG_EDGE_BASE_HI = 16'h020;
  localparam logic [15:0] REG_COUNTERS = 16'h040;
  localparam logic [15:0] REG_VACC_INDEX = 16'h080;
  localparam logic [15:0] REG_VACC_DATA_LO = 16'h084;
  localparam logic [15:0] REG_VACC_DATA_HI = 16'h088;
  localparam logic [15:0] REG_VACC_CTRL = 16'h08C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clocks: clk_ctrl is clk_core divided by two, rising edges together
  real period_ns;
  int half_period_ps;
  logic clk_core;
  logic clk_ctrl;
  logic core_rst_n;
  logic ctrl_rst_n;
  longint cycle;

  // cluster ports
  logic         pass_in_valid;
  logic [575:0] pass_in_data;
  logic         pass_out_valid;
  logic [575:0] pass_out_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         link_in_valid;
  logic         link_in_ready;
  logic [63:0]  link_in_data;
  logic         link_out_valid;
  logic         link_out_ready;
  logic [63:0]  link_out_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  // bench state
  int round_trip;
  int extra_latency;
  int ar_stall_percent;
  int link_stall_percent;
  int failures;
  string test;

  ge_cluster dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  ge_tb_case u_case ();

  ge_tb_axi_memory u_memory (
    .clk              (clk_core),
    .core_rst_n       (core_rst_n),
    .round_trip       (round_trip),
    .extra_latency    (extra_latency),
    .ar_stall_percent (ar_stall_percent),
    .cycle            (cycle),
    .arvalid          (m_axi_arvalid),
    .arready          (m_axi_arready),
    .araddr           (m_axi_araddr),
    .arid             (m_axi_arid),
    .arlen            (m_axi_arlen),
    .arsize           (m_axi_arsize),
    .arburst          (m_axi_arburst),
    .rvalid           (m_axi_rvalid),
    .rready           (m_axi_rready),
    .rdata            (m_axi_rdata),
    .rid              (m_axi_rid),
    .rresp            (m_axi_rresp),
    .rlast            (m_axi_rlast)
  );

  ge_tb_axil_host u_host (
    .clk     (clk_ctrl),
    .rst_n   (ctrl_rst_n),
    .cycle   (cycle),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  ge_tb_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  ge_tb_link_driver u_link (
    .clk               (clk_core),
    .core_rst_n        (core_rst_n),
    .cycle             (cycle),
    .out_stall_percent (link_stall_percent),
    .link_in_valid     (link_in_valid),
    .link_in_ready     (link_in_ready),
    .link_in_data      (link_in_data),
    .link_out_valid    (link_out_valid),
    .link_out_ready    (link_out_ready),
    .link_out_data     (link_out_data)
  );

  ge_tb_pass_checker u_pass (
    .clk            (clk_core),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    half_period_ps = $rtoi(period_ns * 500.0);
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #(half_period_ps);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(half_period_ps);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("ERROR: watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    failures++;
  endtask

  // No port takes or offers a transfer while the logic behind it is in reset.
  // Reset flops clear on the first edge after assertion, so judge from the second.
  int core_low_edges;
  int ctrl_low_edges;
  always @(posedge clk_core) begin
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 2 && (link_in_ready !== 1'b0 || m_axi_rready !== 1'b0 || link_out_valid !== 1'b0
                                || m_axi_arvalid !== 1'b0)) begin
      fail($sformatf("core port ready or valid high in core reset (link_in_ready %b rready %b link_out_valid %b arvalid %b)",
                     link_in_ready, m_axi_rready, link_out_valid, m_axi_arvalid));
    end
  end
  always @(posedge clk_ctrl) begin
    ctrl_low_edges <= ctrl_rst_n ? 0 : ctrl_low_edges + 1;
    if (ctrl_low_edges >= 2 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
      fail("AXI4-Lite ready high in ctrl reset");
    end
  end

  // register access

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_host.write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_host.read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic vacc_wait();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_VACC_CTRL, status);
      polls++;
    end while (status[31] !== 1'b0 && polls < 200);
    if (polls >= 200) begin
      fail("VACC_CTRL.BUSY never fell");
    end
  endtask

  task automatic write_record(input int tile, input int index, input logic [63:0] record);
    reg_write(REG_VACC_INDEX, {18'd0, 3'(tile), 11'(index)});
    reg_write(REG_VACC_DATA_LO, record[31:0]);
    reg_write(REG_VACC_DATA_HI, record[63:32]);
    reg_write(REG_VACC_CTRL, 32'h2);
    vacc_wait();
  endtask

  task automatic read_record(input int tile, input int index, output logic [63:0] record);
    reg_write(REG_VACC_INDEX, {18'd0, 3'(tile), 11'(index)});
    reg_write(REG_VACC_CTRL, 32'h1);
    vacc_wait();
    reg_read(REG_VACC_DATA_LO, record[31:0]);
    reg_read(REG_VACC_DATA_HI, record[63:32]);
  endtask

  // resets

  task automatic wait_ports();
    int waited;
    waited = 0;
    while ((link_in_ready !== 1'b1 || m_axi_rready !== 1'b1) && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 200) begin
      fail("core ports never came out of reset");
    end
  endtask

  // every reset at its minimum length, asserted together on a falling edge of
  // clk_core in the given clk_ctrl phase
  task automatic reset_all(input int phase);
    @(negedge clk_core);
    while (clk_ctrl !== phase[0]) begin
      @(negedge clk_core);
    end
    fork
      u_tap.reset(40000);
      begin
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (8) @(negedge clk_core);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
    join
  endtask

  // TAP and BIST

  task automatic tap_read_status(output logic [31:0] status);
    logic [63:0] out;
    logic [3:0] captured;
    u_tap.shift_ir(IR_BIST_STATUS, captured);
    u_tap.shift_dr(32, 64'd0, out);
    status = out[31:0];
  endtask

  task automatic tap_write_ctrl(input logic run, input int select);
    logic [63:0] out;
    logic [3:0] captured;
    u_tap.shift_ir(IR_BIST_CTRL, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
    u_tap.shift_dr(8, 64'({7'(select), run}), out);
  endtask

  task automatic check_idcode();
    logic [63:0] out;
    u_tap.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after TAP reset reads %h", out[31:0]));
    end else begin
      $display("IDCODE %h", out[31:0]);
    end
  endtask

  // March C- of all 96 macros; it leaves every SRAM word zero, so untouched
  // records read as value 0, not pending, degree 0
  task automatic check_selected(input int macro, input logic failing, input int fail_addr, input int fail_bit);
    logic [31:0] status;
    tap_write_ctrl(1'b1, macro);
    tap_read_status(status);
    if (status[10] !== failing || (failing && (status[18:11] !== 8'(fail_addr) || status[25:19] !== 7'(fail_bit)))) begin
      fail($sformatf("BIST_STATUS %h with macro %0d selected, expected failing %b at address %0d bit %0d", status, macro,
                     failing, fail_addr, fail_bit));
    end
  endtask

  task automatic run_bist(input logic [95:0] fail_macros, input int fail_addr, input int fail_bit);
    logic [31:0] status;
    int polls;
    int first;
    first = 0;
    while (first < 95 && !fail_macros[first]) begin
      first++;
    end
    tap_write_ctrl(1'b1, first);
    #(5us);
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 40);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST not done, BIST_STATUS %h", status));
    end
    $display("BIST_STATUS %h after %0d polls", status, polls);
    if (fail_macros == '0) begin
      if (status[2] !== 1'b0 || status[9:3] !== 7'd0) begin
        fail($sformatf("clean BIST reports a failure, BIST_STATUS %h", status));
      end
    end else begin
      if (status[2] !== 1'b1 || status[9:3] !== 7'($countones(fail_macros)) || status[10] !== 1'b1
          || status[18:11] !== 8'(fail_addr) || status[25:19] !== 7'(fail_bit) || status[31:26] !== 6'd0) begin
        fail($sformatf("BIST_STATUS %h, expected %0d failing macros, the first (%0d) at address %0d bit %0d", status,
                       $countones(fail_macros), first, fail_addr, fail_bit));
      end else begin
        $display("BIST macro %0d failed at address %0d bit %0d", first, status[18:11], status[25:19]);
      end
      // the next macro, and with several failing one macro of every tile at a
      // position that moves with the tile
      check_selected((first + 1) % 96, fail_macros[(first + 1) % 96], fail_addr, fail_bit);
      for (int tile = 0; tile < 8 && $countones(fail_macros) > 1; tile++) begin
        check_selected(12 * tile + (5 * tile) % 12, fail_macros[12 * tile + (5 * tile) % 12], fail_addr, fail_bit);
      end
      // and every position of the last tile, each through its own comparator
      for (int position = 0; position < 12 && $countones(fail_macros) > 1; position++) begin
        check_selected(84 + position, fail_macros[84 + position], fail_addr, fail_bit);
      end
    end
    tap_write_ctrl(1'b0, 0);
    u_tap.idle(8);
    tap_read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0) begin
      fail($sformatf("BIST still busy or done after RUN cleared, BIST_STATUS %h", status));
    end
  endtask

  // case set-up, run and checks

  task automatic configure(input logic mode);
    reg_write(REG_CLUSTER, 32'(CLUSTER));
    reg_write(REG_SLICE, 32'(SLICE));
    reg_write(REG_EDGE_BASE_LO, u_case.edge_base[31:0]);
    reg_write(REG_EDGE_BASE_HI, 32'(u_case.edge_base[39:32]));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, {29'd0, mode, 2'b00});
  endtask

  task automatic start_case(input string name, input logic first_reset);
    logic [31:0] data;
    if (first_reset) begin
      reset_all(0);
      wait_ports();
      u_tap.idle(1);
      check_idcode();
    end
    run_bist('0, 0, 0);
    // an MBIST run must be followed by a core reset before functional use
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_ports();
    u_case.load(name);
    u_memory.u_store.load(name, u_case.edge_base, u_case.error_beat_count);
    if (u_case.cluster != CLUSTER || u_case.slice_number != int'(SLICE)) begin
      fail("case made for another cluster or slice");
    end
    reg_read(REG_ID, data);
    if (data !== 32'h47450001) begin
      fail($sformatf("ID reads %h", data));
    end
    configure(u_case.mode[0]);
    for (int i = 0; i < u_case.record_count; i++) begin
      write_record(int'(u_case.records[i][77:75]), int'(u_case.records[i][74:64]), u_case.records[i][63:0]);
    end
    u_link.received.delete();
    u_link.received_cycle.delete();
  endtask

  task automatic start_run();
    reg_write(REG_CTRL, {29'd0, u_case.mode[0], 2'b01});
    for (int i = 0; i < u_case.event_count; i++) begin
      u_link.push(u_case.events[i]);
    end
  endtask

  // The host ends a run when two polls in a row find IDLE set and the link
  // counts unchanged.
  task automatic wait_end(input int limit_polls);
    logic [31:0] status;
    logic [31:0] sent;
    logic [31:0] received;
    logic [63:0] last_counts;
    int idle_polls;
    int polls;
    idle_polls = 0;
    polls = 0;
    last_counts = '1;
    while (idle_polls < 2 && polls < limit_polls) begin
      reg_read(REG_STATUS, status);
      reg_read(REG_COUNTERS + 16'h8, sent);
      reg_read(REG_COUNTERS + 16'hC, received);
      polls++;
      if (status[0] === 1'b1 && {sent, received} === last_counts && u_link.empty() && u_memory.outstanding() == 0) begin
        idle_polls++;
      end else begin
        idle_polls = 0;
      end
      last_counts = {sent, received};
      repeat (8) @(negedge clk_core);
    end
    if (idle_polls < 2) begin
      fail($sformatf("%s: cluster not idle after %0d polls, STATUS %h", u_case.name, polls, status));
    end
  endtask

  task automatic check_records();
    logic [63:0] record;
    logic [63:0] expected;
    int wrong;
    wrong = 0;
    for (int i = 0; i < u_case.expect_count; i++) begin
      expected = u_case.expect_records[i][63:0];
      read_record(int'(u_case.expect_records[i][77:75]), int'(u_case.expect_records[i][74:64]), record);
      if ((record & ~64'h1_0000_0000) !== (expected & ~64'h1_0000_0000)) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s: record %0d/%0d is value %0d pending %b degree %0d, expected value %0d pending %b degree %0d",
                         u_case.name, u_case.expect_records[i][77:75], u_case.expect_records[i][74:64],
                         record[63:34], record[33], record[9:0], expected[63:34], expected[33], expected[9:0]));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d records wrong", u_case.name, wrong, u_case.expect_count));
    end else begin
      $display("%s: %0d records match the model", u_case.name, u_case.expect_count);
    end
  endtask

  // link output: an exact multiset, or in MIN mode the least value per vertex
  task automatic check_link_out();
    int expected [logic [63:0]];
    logic [29:0] least [logic [17:0]];
    logic [29:0] seen [logic [17:0]];
    logic [63:0] word;
    int wrong;
    wrong = 0;
    foreach (u_link.received[i]) begin
      word = u_link.received[i];
      if (word[63:56] !== SLICE) begin
        wrong++;
        fail($sformatf("%s: link_out word %h carries slice %h", u_case.name, word, word[63:56]));
      end
    end
    if (u_case.remote_least == 0) begin
      for (int i = 0; i < u_case.remote_count; i++) begin
        word = u_case.remote[i];
        expected[word] = expected.exists(word) ? expected[word] + 1 : 1;
      end
      foreach (u_link.received[i]) begin
        word = u_link.received[i];
        if (!expected.exists(word) || expected[word] == 0) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: unexpected link_out word %h", u_case.name, word));
          end
        end else begin
          expected[word]--;
        end
      end
      foreach (expected[key]) begin
        if (expected[key] > 0) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: missing link_out word %h", u_case.name, key));
          end
        end
      end
    end else begin
      for (int i = 0; i < u_case.remote_count; i++) begin
        least[u_case.remote[i][47:30]] = u_case.remote[i][29:0];
      end
      foreach (u_link.received[i]) begin
        word = u_link.received[i];
        if (!least.exists(word[47:30]) || word[29:0] < least[word[47:30]]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: link_out word %h below the model's least", u_case.name, word));
          end
        end else if (!seen.exists(word[47:30]) || word[29:0] < seen[word[47:30]]) begin
          seen[word[47:30]] = word[29:0];
        end
      end
      foreach (least[key]) begin
        if (!seen.exists(key) || seen[key] != least[key]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: vertex %05h never got its least value %0d on the link", u_case.name, key, least[key]));
          end
        end
      end
    end
    if (wrong == 0) begin
      $display("%s: %0d link_out words match the model", u_case.name, u_link.received.size());
    end
  endtask

  // every counter against the model, and against what the bench saw
  task automatic check_counters(input int beat_base, input int error_base);
    logic [31:0] value [6];
    string names [6];
    names = '{"EVT_ACCEPTED", "EVT_DELIVERED", "LINK_SENT", "LINK_RECEIVED", "LINK_DROPPED", "AXI_ERRORS"};
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), value[i]);
      if (u_case.counter_checked[i] && value[i] !== u_case.counter_value[i]) begin
        fail($sformatf("%s: %s is %0d, model %0d", u_case.name, names[i], value[i], u_case.counter_value[i]));
      end
    end
    if (value[0] !== value[1]) begin
      fail($sformatf("%s: %0d events accepted but %0d delivered", u_case.name, value[0], value[1]));
    end
    if (value[2] !== 32'(u_link.received.size())) begin
      fail($sformatf("%s: LINK_SENT %0d, %0d words seen", u_case.name, value[2], u_link.received.size()));
    end
    if (value[5] !== 32'(u_memory.error_beats - error_base)) begin
      fail($sformatf("%s: AXI_ERRORS %0d, %0d error beats sent", u_case.name, value[5], u_memory.error_beats - error_base));
    end
    if (u_case.counter_checked[7] && 32'(u_memory.beats - beat_base) !== u_case.counter_value[7]) begin
      fail($sformatf("%s: %0d edge beats read, model %0d", u_case.name, u_memory.beats - beat_base, u_case.counter_value[7]));
    end
    $display("%s: accepted %0d delivered %0d sent %0d received %0d dropped %0d axi errors %0d, %0d beats", u_case.name,
             value[0], value[1], value[2], value[3], value[4], value[5], u_memory.beats - beat_base);
  endtask

  task automatic check_irq(input logic expected);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[2] !== expected || irq !== expected) begin
      fail($sformatf("%s: STATUS.AXI_ERROR %b irq %b, expected %b", u_case.name, status[2], irq, expected));
    end
  endtask

  task automatic run_case(input string name, input logic first_reset);
    int beat_base;
    int error_base;
    start_case(name, first_reset);
    beat_base = u_memory.beats;
    error_base = u_memory.error_beats;
    start_run();
    wait_end(2000);
    check_counters(beat_base, error_base);
    check_link_out();
    check_records();
  endtask

  // runs

  // Throughput: the host polls EVT_ACCEPTED while the sweep runs, and the
  // AXI model logs the cycle of every beat. Both rates are taken between 25%
  // and 75% of the run's total, where every tile is busy.
  task automatic test_throughput(input string name, input string prefix);
    longint sample_cycle [$];
    int sample_value [$];
    logic [31:0] value;
    int total;
    int low;
    int high;
    int beat_base;
    int error_base;
    real events_rate;
    real edges_rate;
    longint first_cycle;
    longint last_cycle;
    int first_value;
    int last_value;
    logic [1:0] response;
    start_case(name, 1'b1);
    beat_base = u_memory.beats;
    error_base = u_memory.error_beats;
    start_run();
    total = int'(u_case.counter_value[0]);
    do begin
      u_host.read(REG_COUNTERS, value, response);
      sample_cycle.push_back(u_host.return_cycle);
      sample_value.push_back(int'(value));
    end while (int'(value) < total && sample_value.size() < 20000);
    wait_end(2000);
    check_counters(beat_base, error_base);
    check_records();

    low = total / 4;
    high = 3 * total / 4;
    first_cycle = -1;
    foreach (sample_value[i]) begin
      if (first_cycle < 0 && sample_value[i] >= low) begin
        first_cycle = sample_cycle[i];
        first_value = sample_value[i];
      end
      if (sample_value[i] <= high) begin
        last_cycle = sample_cycle[i];
        last_value = sample_value[i];
      end
    end
    events_rate = real'(last_value - first_value) / real'(last_cycle - first_cycle);
    low = beat_base + (u_memory.beats - beat_base) / 4;
    high = beat_base + 3 * (u_memory.beats - beat_base) / 4;
    edges_rate = 8.0 * real'(high - low) / real'(u_memory.beat_cycle[high] - u_memory.beat_cycle[low]);
    $display("%s: round trip %0d cycles, events window %0d cycles, beats window %0d cycles", name, round_trip,
             last_cycle - first_cycle, u_memory.beat_cycle[high] - u_memory.beat_cycle[low]);
    $display("FIGURE %sevents_per_cycle %0.3f", prefix, events_rate);
    $display("FIGURE %sedges_per_cycle %0.3f", prefix, edges_rate);
  endtask

  // Sustained workload in ADD mode. Every tile holds SUSTAINED_SOURCES pending
  // sources of degree 1016, and edge k of source s in tile t goes to tile
  // (k + s + t) mod 8, to one of the first 64 vertices. Sources with the same
  // rotation (s + t) mod 8 share one list, because the edge store holds only
  // 4,096 beats.
  localparam int SUSTAINED_SOURCES = 40;
  localparam int SUSTAINED_DEGREE = 1016;
  localparam int SUSTAINED_LIST_BEATS = SUSTAINED_DEGREE / 8;
  localparam int SUSTAINED_OUTPUTS = 64;
  localparam int SUSTAINED_FIRST_SOURCE = 1024;
  localparam int SUSTAINED_EDGES = 8 * SUSTAINED_SOURCES * SUSTAINED_DEGREE;
  localparam logic [39:0] SUSTAINED_EDGE_BASE = 40'h12_3456_7A40;
  localparam longint VALUE_MAX = 64'h3FFF_FFFF;

  // Rates are printed for every RATE_WINDOW cycles after START. The edges
  // held in the cluster stop growing about 3,000 cycles after START, and the
  // last sources drain from about cycle 38,000, so the figures come from a
  // window well inside that span.
  localparam longint RATE_WINDOW = 2000;
  localparam longint SUSTAINED_FROM = 16000;
  localparam longint SUSTAINED_TO = 36000;

  logic [29:0] sustained_value [8][SUSTAINED_SOURCES];
  longint sustained_sum [8][SUSTAINED_OUTPUTS];
  longint sustained_start;
  int sustained_beat_base;
  longint poll_cycle [$];
  int poll_count [$];

  function automatic logic [31:0] sustained_edge(input int rotation, input int k);
    return u_memory.u_store.memory[SUSTAINED_LIST_BEATS * rotation + k / 8][32 * (k % 8) +: 32];
  endfunction

  // edge lists in the bench's own store, then the expected output values
  task automatic sustained_fill();
    logic [31:0] edge_word;
    for (int beat = 0; beat < 4096; beat++) begin
      u_memory.u_store.memory[beat] = '0;
    end
    u_memory.u_store.base = SUSTAINED_EDGE_BASE;
    u_memory.u_store.error_beat_count = 0;
    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int k = 0; k < SUSTAINED_DEGREE; k++) begin
        u_memory.u_store.memory[SUSTAINED_LIST_BEATS * rotation + k / 8][32 * (k % 8) +: 32] =
          {14'($urandom_range(16383)), 4'(CLUSTER), 3'((k + rotation) % 8), 11'($urandom_range(SUSTAINED_OUTPUTS - 1))};
      end
    end

    for (int tile = 0; tile < 8; tile++) begin
      for (int index = 0; index < SUSTAINED_OUTPUTS; index++) begin
        sustained_sum[tile][index] = 0;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int s = 0; s < SUSTAINED_SOURCES; s++) begin
        sustained_value[tile][s] = 30'($urandom_range((1 << 20) - 1, 1));
        for (int k = 0; k < SUSTAINED_DEGREE; k++) begin
          edge_word = sustained_edge((s + tile) % 8, k);
          sustained_sum[edge_word[13:11]][edge_word[5:0]] +=
            (longint'(sustained_value[tile][s]) * longint'(edge_word[31:18])) >> 14;
        end
      end
    end
  endtask

  // beats accepted at the R pins from cycle `from` after START up to `to`
  function automatic int sustained_beats(input longint from, input longint to);
    int count;
    count = 0;
    for (int i = sustained_beat_base; i < u_memory.beats; i++) begin
      count += int'(u_memory.beat_cycle[i] - sustained_start >= from && u_memory.beat_cycle[i] - sustained_start < to);
    end
    return count;
  endfunction

  // first and last EVT_ACCEPTED polls that return inside a window
  function automatic void polls_inside(input longint from, input longint to, output int first, output int last);
    first = -1;
    last = -1;
    foreach (poll_cycle[i]) begin
      if (poll_cycle[i] >= from && poll_cycle[i] <= to) begin
        first = first < 0 ? i : first;
        last = i;
      end
    end
  endfunction

  function automatic real polled_rate(input int first, input int last);
    if (first < 0 || last <= first) begin
      return 0.0;
    end
    return real'(poll_count[last] - poll_count[first]) / real'(poll_cycle[last] - poll_cycle[first]);
  endfunction

  // The events figure comes from EVT_ACCEPTED, polled back to back by the
  // host, and the edges figure from the beats accepted at the R pins. Edges
  // held in the cluster are those read up to a window's last poll less the
  // events accepted by then.
  task automatic test_sustained();
    logic [31:0] value;
    logic [31:0] counters [6];
    logic [63:0] record;
    logic [63:0] expected;
    logic [1:0] response;
    int first;
    int last;
    int wrong;
    real events_figure;
    real edges_figure;

    reset_all(0);
    wait_ports();
    sustained_fill();
    reg_write(REG_CLUSTER, 32'(CLUSTER));
    reg_write(REG_SLICE, 32'(SLICE));
    reg_write(REG_EDGE_BASE_LO, SUSTAINED_EDGE_BASE[31:0]);
    reg_write(REG_EDGE_BASE_HI, 32'(SUSTAINED_EDGE_BASE[39:32]));
    reg_write(REG_CTRL, 32'h4);
    for (int tile = 0; tile < 8; tile++) begin
      for (int s = 0; s < SUSTAINED_SOURCES; s++) begin
        write_record(tile, SUSTAINED_FIRST_SOURCE + s, {sustained_value[tile][s], 2'b10,
                                                        22'(SUSTAINED_LIST_BEATS * ((s + tile) % 8)),
                                                        10'(SUSTAINED_DEGREE)});
      end
    end

    // run, polling the event count
    sustained_beat_base = u_memory.beats;
    reg_write(REG_CTRL, 32'h5);
    sustained_start = cycle;
    do begin
      u_host.read(REG_COUNTERS, value, response);
      poll_cycle.push_back(u_host.return_cycle - sustained_start);
      poll_count.push_back(int'(value));
    end while (int'(value) < SUSTAINED_EDGES && poll_cycle[$] < longint'(SUSTAINED_EDGES) / 2);
    wait_end(2000);

    // counters
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), counters[i]);
    end
    if (counters[0] !== 32'(SUSTAINED_EDGES) || counters[1] !== 32'(SUSTAINED_EDGES)) begin
      fail($sformatf("sustained: %0d events accepted and %0d delivered for %0d edges", counters[0], counters[1],
                     SUSTAINED_EDGES));
    end
    if (counters[2] !== 32'd0 || counters[3] !== 32'd0 || counters[4] !== 32'd0 || counters[5] !== 32'd0) begin
      fail($sformatf("sustained: LINK_SENT %0d LINK_RECEIVED %0d LINK_DROPPED %0d AXI_ERRORS %0d", counters[2],
                     counters[3], counters[4], counters[5]));
    end
    if (u_memory.beats - sustained_beat_base != 8 * SUSTAINED_SOURCES * SUSTAINED_LIST_BEATS) begin
      fail($sformatf("sustained: %0d edge beats read, %0d in the lists", u_memory.beats - sustained_beat_base,
                     8 * SUSTAINED_SOURCES * SUSTAINED_LIST_BEATS));
    end

    // every output record
    wrong = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int index = 0; index < SUSTAINED_OUTPUTS; index++) begin
        expected = {30'(sustained_sum[tile][index] > VALUE_MAX ? VALUE_MAX : sustained_sum[tile][index]), 34'd0};
        read_record(tile, index, record);
        if (record !== expected) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("sustained: record %0d/%0d reads %h, expected value %0d", tile, index, record,
                           expected[63:34]));
          end
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("sustained: %0d of %0d output records wrong", wrong, 8 * SUSTAINED_OUTPUTS));
    end else begin
      $display("sustained: %0d edges, %0d output records match", SUSTAINED_EDGES, 8 * SUSTAINED_OUTPUTS);
    end

    // rate of every window
    for (longint from = 0; from + RATE_WINDOW <= poll_cycle[$]; from += RATE_WINDOW) begin
      polls_inside(from, from + RATE_WINDOW, first, last);
      $display("sustained: cycles %5d to %5d, %0.3f edges and %0.3f events a cycle, %0d edges held", from,
               from + RATE_WINDOW, 8.0 * real'(sustained_beats(from, from + RATE_WINDOW)) / real'(RATE_WINDOW),
               polled_rate(first, last), 8 * sustained_beats(0, poll_cycle[last] + 1) - poll_count[last]);
    end

    // the figures
    edges_figure = 8.0 * real'(sustained_beats(SUSTAINED_FROM, SUSTAINED_TO)) / real'(SUSTAINED_TO - SUSTAINED_FROM);
    polls_inside(SUSTAINED_FROM, SUSTAINED_TO, first, last);
    events_figure = polled_rate(first, last);
    $display("sustained: figures from cycles %0d to %0d after START, round trip %0d cycles", SUSTAINED_FROM,
             SUSTAINED_TO, round_trip);
    $display("FIGURE events_per_cycle %0.3f", events_figure);
    $display("FIGURE edges_per_cycle %0.3f", edges_figure);
    if (u_memory.beat_cycle[u_memory.beats - 1] - sustained_start < SUSTAINED_TO) begin
      fail("sustained: the last edges came inside the figures' window, so it holds the drain");
    end
    // The two rates part only while buffers fill or drain.
    if (edges_figure - events_figure > 0.01 || events_figure - edges_figure > 0.01) begin
      fail($sformatf("sustained: %0.3f edges against %0.3f events a cycle, so buffers fill or drain in the window",
                     edges_figure, events_figure));
    end
    if (events_figure < 7.9 || edges_figure < 7.9) begin
      fail($sformatf("cluster throughput %0.3f events and %0.3f edges a cycle, target 8", events_figure,
                     edges_figure));
    end
  endtask

  // AXI error beats on the first, middle and last beat and on a split burst
  task automatic test_errors();
    logic [31:0] status;
    run_case("cluster_errors", 1'b1);
    check_irq(1'b1);
    reg_read(REG_IRQ_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("IRQ_STATUS.AXI_ERROR not set after error beats");
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b0);
  endtask

  // R6: STATUS polled back to back while one event at a time crosses the
  // tiles. The words ahead of the chain's start word are sent first, and the
  // start word only once a read has found IDLE set. From the cycle after the
  // start word is accepted on link_in until the chain's link_out word leaves,
  // an event is always held somewhere in the cluster, the link input register
  // included, so a read accepted in that time must not find IDLE.
  task automatic test_link();
    logic [31:0] status;
    logic [1:0] response;
    longint issued [$];
    longint returned [$];
    logic idle [$];
    longint start_cycle;
    longint end_cycle;
    int beat_base;
    int error_base;
    int start_word;
    int polls;
    start_case("cluster_link", 1'b1);
    beat_base = u_memory.beats;
    error_base = u_memory.error_beats;
    link_stall_percent = 30;
    start_word = 0;
    while (start_word < u_case.event_count && u_case.events[start_word][79:76] != 4'd1) begin
      start_word++;
    end
    reg_write(REG_CTRL, {29'd0, u_case.mode[0], 2'b01});
    for (int i = 0; i < start_word; i++) begin
      u_link.push(u_case.events[i]);
    end
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[0] !== 1'b1 || !u_link.empty()) && polls < 200);
    if (status[0] !== 1'b1) begin
      fail("STATUS.IDLE never set before the chain's start word");
    end
    for (int i = start_word; i < u_case.event_count; i++) begin
      u_link.push(u_case.events[i]);
    end
    while (u_link.received.size() == 0 && issued.size() < 5000) begin
      u_host.read(REG_STATUS, status, response);
      issued.push_back(u_host.issue_cycle);
      returned.push_back(u_host.return_cycle);
      idle.push_back(status[0]);
    end
    start_cycle = u_link.marker_cycle[1];
    end_cycle = u_link.received_cycle[0];
    foreach (idle[i]) begin
      if (idle[i] === 1'b1 && issued[i] > start_cycle && returned[i] < end_cycle) begin
        fail($sformatf("STATUS.IDLE read at cycle %0d while the chain's event was in flight (cycles %0d to %0d)",
                       issued[i], start_cycle, end_cycle));
      end
    end
    $display("%0d STATUS polls, chain from cycle %0d to %0d", idle.size(), start_cycle, end_cycle);
    wait_end(2000);
    check_counters(beat_base, error_base);
    check_link_out();
    check_records();
    check_irq(1'b0);
    link_stall_percent = 0;
    check_bin_fill();
  endtask

  // Every bin of every tile gets five vertices back to back, in ADD mode from
  // cleared records. The fifth evicts a way, and each bin then drains one way
  // after another while the rest of its group is empty. Bins go in order, so
  // that each tile gets five words every 40 cycles.
  localparam int FILL_VERTICES = 5;

  function automatic logic [29:0] fill_value(input int tile, input int bin, input int vertex);
    return 30'(1 + FILL_VERTICES * (8 * bin + tile) + vertex);
  endfunction

  task automatic check_bin_fill();
    logic [31:0] data;
    logic [63:0] record;
    int words;
    int bin;
    int wrong;
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_ports();
    u_link.received.delete();
    reg_write(REG_CTRL, 32'h5);
    for (int b = 0; b < 256; b++) begin
      for (int tile = 0; tile < 8; tile++) begin
        for (int vertex = 0; vertex < FILL_VERTICES; vertex++) begin
          u_link.push({16'd0, SLICE, 8'd0, 4'(CLUSTER), 3'(tile), index_of({3'(vertex), 8'(b)}),
                       fill_value(tile, b, vertex)});
        end
      end
    end
    words = 256 * 8 * FILL_VERTICES;
    wait_end(2000);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), data);
      if (data !== ((i < 2 || i == 3) ? 32'(words) : 32'd0)) begin
        fail($sformatf("counter %0d reads %0d after %0d words that fill every bin", i, data, words));
      end
    end
    // four bins of each tile, one in each record bank
    wrong = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bin = 32 * tile + 9 * bank;
        for (int vertex = 0; vertex < FILL_VERTICES; vertex++) begin
          read_record(tile, index_of({3'(vertex), 8'(bin)}), record);
          if (record !== {fill_value(tile, bin, vertex), 34'd0}) begin
            wrong++;
            fail($sformatf("bin fill: record %0d/%0d reads %h, expected value %0d", tile,
                           index_of({3'(vertex), 8'(bin)}), record, fill_value(tile, bin, vertex)));
          end
        end
      end
    end
    if (wrong == 0) begin
      $display("bin fill: %0d words, %0d records read back", words, 8 * 4 * FILL_VERTICES);
    end
  endtask

  // host access details: strobes, unmapped addresses, busy
  task automatic test_min();
    logic [31:0] data;
    logic [1:0] response;
    run_case("cluster_min", 1'b1);
    check_saturation();
    u_host.write(REG_CLUSTER, 32'h3, 4'b0111, response);
    reg_read(REG_CLUSTER, data);
    if (response !== OKAY || data[3:0] !== 4'(CLUSTER)) begin
      fail($sformatf("partial-strobe write answered %b and changed CLUSTER to %0d", response, data[3:0]));
    end
    u_host.read(16'h0F0, data, response);
    if (response !== DECERR) begin
      fail($sformatf("read of an unmapped address answered %b", response));
    end
    u_host.write(16'h0F4, 32'h1, 4'hF, response);
    if (response !== DECERR) begin
      fail($sformatf("write to an unmapped address answered %b", response));
    end
    reg_read(REG_CTRL, data);
    if (data[1:0] !== 2'b00) begin
      fail($sformatf("CTRL START and STOP read %b", data[1:0]));
    end
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1) begin
      fail("STATUS.RUNNING clear while the run is started");
    end
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b0) begin
      fail("STATUS.RUNNING still set after STOP");
    end

    // read-back of the address registers, with their unused bits
    reg_read(REG_EDGE_BASE_LO, data);
    if (data !== {u_case.edge_base[31:5], 5'd0}) begin
      fail($sformatf("EDGE_BASE_LO reads %h, written %h", data, u_case.edge_base[31:0]));
    end
    reg_read(REG_EDGE_BASE_HI, data);
    if (data !== 32'(u_case.edge_base[39:32])) begin
      fail($sformatf("EDGE_BASE_HI reads %h, written %h", data, u_case.edge_base[39:32]));
    end
    reg_write(REG_EDGE_BASE_LO, 32'hFFFF_FFFF);
    reg_write(REG_EDGE_BASE_HI, 32'hFFFF_FFFF);
    reg_write(REG_VACC_INDEX, 32'hFFFF_FFFF);
    reg_read(REG_EDGE_BASE_LO, data);
    if (data !== 32'hFFFF_FFE0) begin
      fail($sformatf("EDGE_BASE_LO reads %h after writing all ones", data));
    end
    reg_read(REG_EDGE_BASE_HI, data);
    if (data !== 32'h0000_00FF) begin
      fail($sformatf("EDGE_BASE_HI reads %h after writing all ones", data));
    end
    reg_read(REG_VACC_INDEX, data);
    if (data !== 32'h0000_3FFF) begin
      fail($sformatf("VACC_INDEX reads %h after writing all ones", data));
    end
  endtask

  // A pending record swept in MIN mode sends sat(r + w) on each edge, here to
  // two vertices of another cluster through link_out. Its edge list is placed
  // in an unused beat of the edge image, with one edge that saturates and one
  // that just does not.
  localparam int SATURATION_BEAT = 4000;
  localparam int SATURATION_TILE = 1;
  localparam int SATURATION_INDEX = 1500;
  localparam logic [29:0] SATURATION_VALUE = 30'h3FFF_FFF0;

  task automatic check_saturation();
    logic [63:0] record;
    logic [63:0] expected [2];
    logic [17:0] destination [2];
    logic [13:0] weight [2];
    logic [1:0] seen;
    destination = '{{4'(CLUSTER + 1), 3'd4, 11'd77}, {4'(CLUSTER + 7), 3'd0, 11'd5}};
    weight = '{14'd14, 14'd9000};
    expected = '{{SLICE, 8'd0, destination[0], SATURATION_VALUE + 30'(weight[0])},
                 {SLICE, 8'd0, destination[1], 30'h3FFF_FFFF}};
    u_memory.u_store.memory[SATURATION_BEAT] = {192'd0, weight[1], destination[1], weight[0], destination[0]};
    u_link.received.delete();
    write_record(SATURATION_TILE, SATURATION_INDEX, {SATURATION_VALUE, 1'b1, 1'b0, 22'(SATURATION_BEAT), 10'd2});
    wait_end(400);
    seen = '0;
    foreach (u_link.received[i]) begin
      if (u_link.received[i] === expected[0] && !seen[0]) begin
        seen[0] = 1'b1;
      end else if (u_link.received[i] === expected[1] && !seen[1]) begin
        seen[1] = 1'b1;
      end else begin
        fail($sformatf("saturation: unexpected link_out word %h", u_link.received[i]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (!seen[k]) begin
        fail($sformatf("saturation: no link_out word %h", expected[k]));
      end
    end
    read_record(SATURATION_TILE, SATURATION_INDEX, record);
    if (record !== {SATURATION_VALUE, 1'b0, 1'b0, 22'(SATURATION_BEAT), 10'd2}) begin
      fail($sformatf("saturation: swept record reads %h", record));
    end
    $display("saturation: %0d link_out words, values %h and %h", u_link.received.size(), expected[0][29:0],
             expected[1][29:0]);
  endtask

  // vertex index placed at hash position H, from the specification's hash
  function automatic logic [10:0] index_of(input logic [10:0] position);
    logic [10:0] hash;
    for (int x = 0; x < 2048; x++) begin
      logic [10:0] index;
      index = 11'(x);
      hash[10:8] = index[10:8];
      hash[7:2] = index[7:2] ^ {3'b000, index[10:8]};
      hash[1:0] = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]};
      if (hash == position) begin
        return index;
      end
    end
    return '0;
  endfunction

  // core reset alone in mid-traffic: ctrl side answers, core side SLVERR,
  // pass-through keeps flowing, then a whole run from the start
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    int sent_before;
    logic [63:0] record;
    for (int phase = 0; phase < 2; phase++) begin
      start_case("cluster_min", phase == 0);
      start_run();
      repeat (300 + 7 * phase) @(negedge clk_core);
      while (clk_ctrl !== phase[0]) begin
        @(negedge clk_core);
      end
      $display("core reset at cycle %0d, %0d reads outstanding", cycle, u_memory.outstanding());
      core_rst_n = 1'b0;
      u_link.pending.delete();
      u_link.push({4'd0, 12'd0, SLICE, 8'd0, 18'(CLUSTER << 14 | 2 << 11 | 5), 30'd9});
      u_host.read(REG_STATUS, data, response);
      if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("STATUS in core reset answered %b with %h", response, data));
      end
      u_host.write(REG_VACC_CTRL, 32'h1, 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("VACC_CTRL write in core reset answered %b", response));
      end
      reg_read(REG_SLICE, data);
      if (data[7:0] !== SLICE) begin
        fail("SLICE lost in a core reset");
      end
      repeat (8) @(negedge clk_core);
      core_rst_n = 1'b1;
      // the word offered through the reset goes in the first cycle with link_in_ready high
      sent_before = u_link.sent;
      wait_ports();
      @(negedge clk_core);
      if (u_link.sent != sent_before + 1) begin
        fail("link word offered through the reset not taken in the first ready cycle");
      end
      reg_read(REG_STATUS, data);
      if (data[1] !== 1'b0) begin
        fail("STATUS.RUNNING set after a core reset");
      end
      // A write right after the reset waits for the record clear. It goes to
      // the last word that the clear writes, so that it is lost if it does not.
      write_record(7 - 5 * phase, index_of(11'h3FF - 11'(2 * phase)), 64'h0000_0ABC_0000_0005);
      read_record(7 - 5 * phase, index_of(11'h3FF - 11'(2 * phase)), record);
      if (record !== 64'h0000_0ABC_0000_0005) begin
        fail($sformatf("record written right after a core reset reads %h", record));
      end
      read_record(7 - 5 * phase, index_of(11'h7FF - 11'(2 * phase)), record);
      if (record !== 64'd0) begin
        fail($sformatf("other record of the word written after a core reset reads %h", record));
      end
      // the core reset cleared the engine's slice copy, so the word is dropped
      wait_end(400);
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_COUNTERS + 16'(4 * i), data);
        if (data !== 32'(i == 4)) begin
          fail($sformatf("counter %0d reads %0d after a core reset and one dropped link word", i, data));
        end
      end
    end
    check_clear_wait();
    run_case("cluster_min", 1'b1);
  endtask

  // A run started in ADD mode right after a core reset, while the tiles still
  // clear their records. Its link words go to the eight vertices of one bin of
  // tile 2, so that the evictions back up behind the clear and the tile input
  // queue fills. Before them every tile gets five vertices into one bin, in
  // record bank tile mod 4. The first vertex of that bin lies in the last word
  // that the clear writes, and the fifth evicts it long before the clear gets
  // there. One bin a tile is enough, because the eviction queue holds two and
  // only its head can issue. After the clear every word is added to its
  // cleared record.
  localparam int CLEAR_CYCLES = 257;
  localparam logic [7:0] CLEAR_BIN = 8'hA5;
  localparam int CLEAR_TILE = 2;
  localparam int CLEAR_WORDS = 32;
  localparam logic [5:0] CLEAR_LAST_ROW = 6'h3F;
  localparam logic [2:0] CLEAR_ORDER [5] = '{3'd3, 3'd7, 3'd0, 3'd1, 3'd2};
  localparam int BANK_WORDS = 8 * 5;

  // word i goes to tile i / 5, record bank i / 5 mod 4, as vertex CLEAR_ORDER[i % 5] of its bin
  function automatic logic [10:0] bank_word_index(input int i);
    return index_of({CLEAR_ORDER[i % 5], CLEAR_LAST_ROW, 2'(i / 5)});
  endfunction

  task automatic check_clear_wait();
    logic [31:0] data;
    logic [63:0] record;
    longint release_cycle;
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    wait_ports();
    reg_write(REG_CTRL, 32'h5);
    for (int i = 0; i < BANK_WORDS; i++) begin
      u_link.push({16'd0, SLICE, 8'd0, 4'(CLUSTER), 3'(i / 5), bank_word_index(i), 30'(2000 + i)});
    end
    for (int i = 0; i < CLEAR_WORDS; i++) begin
      u_link.push({16'd0, SLICE, 8'd0, 4'(CLUSTER), 3'(CLEAR_TILE), index_of({3'(i % 8), CLEAR_BIN}), 30'(1000 + i)});
    end
    $display("run started %0d cycles after the core reset", cycle - release_cycle);
    if (cycle - release_cycle > CLEAR_CYCLES / 2) begin
      fail("the run started too late to meet the record clear");
    end
    wait_end(400);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), data);
      if (data !== ((i < 2 || i == 3) ? 32'(CLEAR_WORDS + BANK_WORDS) : 32'd0)) begin
        fail($sformatf("counter %0d reads %0d after %0d link words sent during the clear", i, data,
                       CLEAR_WORDS + BANK_WORDS));
      end
    end
    for (int i = 0; i < BANK_WORDS; i++) begin
      read_record(i / 5, bank_word_index(i), record);
      if (record !== {30'(2000 + i), 34'd0}) begin
        fail($sformatf("record %0d/%0d reads %h after a word sent during the clear, expected value %0d", i / 5,
                       bank_word_index(i), record, 2000 + i));
      end
    end
    // vertex k gets the words k, k + 8, k + 16 and k + 24, each of value 1000 + i
    for (int vertex = 0; vertex < 8; vertex++) begin
      read_record(CLEAR_TILE, index_of({3'(vertex), CLEAR_BIN}), record);
      if (record !== {30'(4048 + 4 * vertex), 34'd0}) begin
        fail($sformatf("record %0d/%0d reads %h after words sent during the clear, expected value %0d", CLEAR_TILE,
                       index_of({3'(vertex), CLEAR_BIN}), record, 4048 + 4 * vertex));
      end
    end
  endtask

  // A core reset in the middle of a MIN run of slice 0, the reset value of
  // SLICE, so that the link still delivers words of the ended run. Two of them
  // are taken during the record clear, one early and one near its end, and go
  // to a record that the host writes at once after the release. They must be
  // applied to the cleared record, so the written record reads back as
  // written. A word of the ended run that meets no host write leaves its
  // record cleared in MIN mode, and in ADD mode, with the ADD run started
  // during the clear, it is added to the cleared record.
  localparam int ENDED_TAKE_LIMIT = 250;
  localparam int ENDED_LATE_CYCLE = 226;
  localparam int ENDED_WORDS = 3;
  localparam logic [29:0] ENDED_VALUE = 30'd5;
  localparam logic [29:0] ENDED_LATE_VALUE = 30'd7;
  localparam logic [63:0] HOST_RECORD = {30'd1000, 34'd0};

  // link input transfers, seen at the pins
  logic link_watch = 1'b0;
  logic [63:0] link_taken_word [$];
  longint link_taken_cycle [$];

  always @(posedge clk_core) begin
    if (link_watch && link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
      link_taken_word.push_back(link_in_data);
      link_taken_cycle.push_back(cycle);
    end
  end

  task automatic check_ended_run_word(input logic add_mode, input int tile, input int other_tile, input int gap);
    logic [31:0] data;
    logic [63:0] record;
    logic [63:0] words [ENDED_WORDS];
    logic [63:0] other_expected;
    logic [10:0] index;
    logic [10:0] other_index;
    longint release_cycle;
    longint taken;
    string mode_name;
    int waited;
    mode_name = add_mode ? "ADD" : "MIN";

    // Both records lie in the last word that the clear writes.
    index = index_of({add_mode, 8'hFF, 2'(tile)});
    other_index = index_of({add_mode, 8'hFF, 2'(other_tile)});
    words[0] = {8'd0, 8'd0, 4'(CLUSTER), 3'(tile), index, ENDED_VALUE};
    words[1] = {8'd0, 8'd0, 4'(CLUSTER), 3'(other_tile), other_index, ENDED_VALUE};
    words[2] = {8'd0, 8'd0, 4'(CLUSTER), 3'(tile), index, ENDED_LATE_VALUE};
    other_expected = add_mode ? {ENDED_VALUE, 34'd0} : 64'd0;

    // a MIN run of slice 0
    start_case("cluster_min", !add_mode);
    reg_write(REG_SLICE, 32'd0);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < u_case.event_count; i++) begin
      logic [79:0] entry;
      entry = u_case.events[i];
      entry[63:56] = 8'd0;
      u_link.push(entry);
    end
    waited = 0;
    while (!u_link.empty() && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!u_link.empty()) begin
      fail($sformatf("%s: link words of the run still waiting at the core reset", mode_name));
    end
    repeat (50) @(negedge clk_core);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b10) begin
      fail($sformatf("%s: STATUS %h before the core reset, the run is not in progress", mode_name, data));
    end
    reg_read(REG_COUNTERS + 16'hC, data);
    if (data === 32'd0 || $isunknown(data)) begin
      fail($sformatf("%s: no link word of slice 0 kept before the core reset", mode_name));
    end

    // the reset, then words of the ended run and the host write at once
    @(negedge clk_core);
    core_rst_n = 1'b0;
    link_taken_word.delete();
    link_taken_cycle.delete();
    link_watch = 1'b1;
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    u_link.push({4'd0, 12'(gap), words[0]});
    u_link.push({16'd0, words[1]});
    u_link.push({4'd0, 12'(ENDED_LATE_CYCLE - gap), words[2]});
    reg_write(REG_VACC_INDEX, {18'd0, 3'(tile), index});
    reg_write(REG_VACC_DATA_LO, HOST_RECORD[31:0]);
    reg_write(REG_VACC_DATA_HI, HOST_RECORD[63:32]);
    wait_ports();
    if (add_mode) begin
      reg_write(REG_CTRL, 32'h5);
    end
    reg_write(REG_VACC_CTRL, 32'h2);
    reg_read(REG_VACC_CTRL, data);
    $display("%s: record write issued, BUSY %b at cycle %0d after the core reset", mode_name, data[31],
             cycle - release_cycle);
    if (data[31] !== 1'b1 || cycle - release_cycle >= CLEAR_CYCLES) begin
      fail($sformatf("%s: the record write did not wait in the record clear", mode_name));
    end
    vacc_wait();
    $display("%s: record write done by cycle %0d after the core reset", mode_name, cycle - release_cycle);
    wait_end(400);
    link_watch = 1'b0;

    // every word taken inside the clear
    for (int k = 0; k < ENDED_WORDS; k++) begin
      taken = -1;
      foreach (link_taken_word[i]) begin
        if (link_taken_word[i] === words[k] && link_taken_cycle[i] >= release_cycle && taken < 0) begin
          taken = link_taken_cycle[i] - release_cycle;
        end
      end
      if (taken < 0 || taken > ENDED_TAKE_LIMIT) begin
        fail($sformatf("%s: link word %h taken at cycle %0d after the core reset, not within the record clear",
                       mode_name, words[k], taken));
      end else begin
        $display("%s: link word %h taken at cycle %0d after the core reset", mode_name, words[k], taken);
      end
    end
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 16'(4 * i), data);
      if (data !== ((i < 2 || i == 3) ? 32'(ENDED_WORDS) : 32'd0)) begin
        fail($sformatf("%s: counter %0d reads %0d after %0d link words of slice 0 in the record clear", mode_name, i,
                       data, ENDED_WORDS));
      end
    end

    read_record(tile, index, record);
    if (record !== HOST_RECORD) begin
      fail($sformatf("%s: record %0d/%0d written right after a core reset reads value %0d pending %b (%h), written %0d",
                     mode_name, tile, index, record[63:34], record[33], record, HOST_RECORD[63:34]));
    end else begin
      $display("%s: record %0d/%0d reads value %0d as written", mode_name, tile, index, record[63:34]);
    end
    read_record(other_tile, other_index, record);
    if (record !== other_expected) begin
      fail($sformatf("%s: record %0d/%0d reads %h after a word of the ended run, expected value %0d", mode_name,
                     other_tile, other_index, record, other_expected[63:34]));
    end
  endtask

  // The first MIN word comes in the first cycle with link_in_ready high, the
  // first ADD word after START and the record write.
  task automatic test_reset_link_clear();
    check_ended_run_word(1'b0, 3, 5, 0);
    check_ended_run_word(1'b1, 6, 0, 100);
  endtask

  // A core reset in a MIN run of slice 0, then a START in ADD mode while the
  // link takes a word of slice 0 in every cycle. Each word goes to a vertex
  // and bin of its own, so it misses in the coalescer, and is added to its
  // cleared record.
  localparam int MODE_WORDS = 40;
  localparam int MODE_WORD_GAP = 40;
  localparam int MODE_START_CYCLE = 58;

  // The new mode reaches the coalescers while words taken about ten cycles
  // before the START's write response are in them. The burst must cover that
  // time with some margin, or the test no longer meets the mode change.
  localparam int MODE_COVER_BEFORE = 20;
  localparam int MODE_COVER_AFTER = 2;

  function automatic logic [63:0] mode_word(input int i);
    return {8'd0, 8'd0, 4'(CLUSTER), 3'(i % 8), index_of({3'd0, 8'(i)}), 30'(1 + 23 * i)};
  endfunction

  task automatic test_reset_mode_change();
    logic [31:0] data;
    logic [63:0] record;
    logic [63:0] word;
    longint release_cycle;
    longint answer;
    longint first;
    longint last;
    int wrong;
    reset_all(0);
    wait_ports();
    for (int phase = 0; phase < 2; phase++) begin
      // a MIN run of slice 0
      reg_write(REG_SLICE, 32'd0);
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_STATUS, data);
      if (data[1] !== 1'b1) begin
        fail($sformatf("mode change: STATUS %h, the MIN run is not in progress", data));
      end

      // core reset in the given clk_ctrl phase
      @(negedge clk_core);
      while (clk_ctrl !== phase[0]) begin
        @(negedge clk_core);
      end
      core_rst_n = 1'b0;
      link_taken_word.delete();
      link_taken_cycle.delete();
      link_watch = 1'b1;
      repeat (8) @(negedge clk_core);
      core_rst_n = 1'b1;
      release_cycle = cycle;

      // the burst, and the START in ADD mode in its middle
      u_link.push({4'd0, 12'(MODE_WORD_GAP), mode_word(0)});
      for (int i = 1; i < MODE_WORDS; i++) begin
        u_link.push({16'd0, mode_word(i)});
      end
      reg_write(REG_CTRL, 32'h4);
      wait_ports();
      while (cycle - release_cycle < MODE_START_CYCLE) begin
        @(negedge clk_core);
      end
      reg_write(REG_CTRL, 32'h5);
      answer = cycle - release_cycle;
      wait_end(400);
      link_watch = 1'b0;

      first = link_taken_cycle.size() > 0 ? link_taken_cycle[0] - release_cycle : -1;
      last = link_taken_cycle.size() > 0 ? link_taken_cycle[$] - release_cycle : -1;
      $display("mode change: START answered at cycle %0d, words taken from cycle %0d to %0d", answer, first, last);
      if (link_taken_cycle.size() != MODE_WORDS || last - first != MODE_WORDS - 1
          || first > answer - MODE_COVER_BEFORE || last < answer + MODE_COVER_AFTER) begin
        fail($sformatf("mode change: %0d words not taken one a cycle from cycle %0d to %0d", link_taken_cycle.size(),
                       answer - MODE_COVER_BEFORE, answer + MODE_COVER_AFTER));
      end
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_COUNTERS + 16'(4 * i), data);
        if (data !== ((i < 2 || i == 3) ? 32'(MODE_WORDS) : 32'd0)) begin
          fail($sformatf("mode change: counter %0d reads %0d after %0d link words", i, data, MODE_WORDS));
        end
      end

      wrong = 0;
      for (int i = 0; i < MODE_WORDS; i++) begin
        word = mode_word(i);
        read_record(i % 8, int'(word[40:30]), record);
        if (record !== {word[29:0], 34'd0}) begin
          wrong++;
          fail($sformatf("mode change: record %0d/%0d reads value %0d pending %b (%h), expected value %0d",
                         i % 8, word[40:30], record[63:34], record[33], record, word[29:0]));
        end
      end
      if (wrong == 0) begin
        $display("mode change: %0d records read back as added", MODE_WORDS);
      end
    end
  endtask

  // R7: ctrl reset in mid-run leaves the run intact, and an outstanding record
  // read completes with its response dropped. The reset is asserted at every
  // core cycle from the acceptance of the VACC_CTRL write until well after the
  // access would have completed, so it meets the request to the core and the
  // completion back in each of their cycles and in both clk_ctrl phases.
  localparam int CTRL_RESET_OFFSETS = 20;

  function automatic logic case_checks(input int tile, input int index);
    for (int i = 0; i < u_case.expect_count; i++) begin
      if (int'(u_case.expect_records[i][77:75]) == tile && int'(u_case.expect_records[i][74:64]) == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_reset_ctrl();
    logic [31:0] data;
    logic [63:0] record;
    logic [63:0] probe;
    logic [1:0] response;
    int beat_base;
    int error_base;
    int probe_index;
    start_case("cluster_min", 1'b1);
    beat_base = u_memory.beats;
    error_base = u_memory.error_beats;

    // a record that the case never touches, read back after every reset
    probe_index = 2047;
    while (case_checks(5, probe_index)) begin
      probe_index--;
    end
    probe = 64'h1234_5678_9ABC_DEF0 & ~64'h2_0000_0000;
    write_record(5, probe_index, probe);

    start_run();
    repeat (200) @(negedge clk_core);
    for (int offset = 0; offset < CTRL_RESET_OFFSETS; offset++) begin
      reg_write(REG_VACC_INDEX, {18'd0, 3'd5, 11'(probe_index)});
      fork
        u_host.write(REG_VACC_CTRL, 32'h1, 4'hF, response);
        begin
          do begin
            @(posedge clk_ctrl);
          end while (!(s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1));
          repeat (offset + 1) @(negedge clk_core);
          ctrl_rst_n = 1'b0;
          repeat (8) @(negedge clk_core);
          ctrl_rst_n = 1'b1;
        end
      join
      // the first access in the first cycle after the reset ends
      reg_read(REG_IRQ_ENABLE, data);
      if (data !== 32'd0) begin
        fail($sformatf("IRQ_ENABLE reads %h after a ctrl reset at offset %0d", data, offset));
      end
      reg_read(REG_STATUS, data);
      if (data[1] !== 1'b1) begin
        fail($sformatf("ctrl reset at offset %0d stopped the run", offset));
      end
      vacc_wait();
      read_record(5, probe_index, record);
      if (record !== probe) begin
        fail($sformatf("record read after a ctrl reset at offset %0d gives %h, written %h", offset, record, probe));
      end
    end
    $display("%0d ctrl resets during a record access, %0d host accesses abandoned", CTRL_RESET_OFFSETS,
             u_host.abandoned);
    reg_write(REG_CLUSTER, 32'(CLUSTER));
    reg_write(REG_SLICE, 32'(SLICE));
    wait_end(2000);
    check_counters(beat_base, error_base);
    check_link_out();
    check_records();
  endtask

  // A record write issued right after a core reset waits for the record fence.
  // A ctrl reset while it waits must leave it to complete in the core, with
  // BUSY held until then, so the record reads back as written.
  localparam int FENCE_CLOSE_CYCLES = 288;
  localparam int FENCE_TILE = 2;
  localparam int FENCE_INDEX = 40;
  localparam logic [63:0] FENCE_RECORD = 64'h0000_1000_0000_0000;

  task automatic test_reset_ctrl_fence();
    logic [31:0] data;
    logic [63:0] record;
    longint release_cycle;
    longint ctrl_release_cycle;
    longint done_cycle;
    reset_all(0);
    wait_ports();

    // core reset alone, then the write at once
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    reg_write(REG_VACC_INDEX, {18'd0, 3'(FENCE_TILE), 11'(FENCE_INDEX)});
    reg_write(REG_VACC_DATA_LO, FENCE_RECORD[31:0]);
    reg_write(REG_VACC_DATA_HI, FENCE_RECORD[63:32]);
    wait_ports();
    reg_write(REG_VACC_CTRL, 32'h2);
    reg_read(REG_VACC_CTRL, data);
    if (data[31] !== 1'b1) begin
      fail("the record write written right after the core reset did not wait for the fence");
    end

    // ctrl reset while the write waits
    repeat (20) @(negedge clk_core);
    ctrl_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    ctrl_rst_n = 1'b1;
    ctrl_release_cycle = cycle - release_cycle;
    reg_read(REG_VACC_CTRL, data);
    $display("ctrl reset released at cycle %0d after the core reset, BUSY %b", ctrl_release_cycle, data[31]);
    if (ctrl_release_cycle >= CLEAR_CYCLES) begin
      fail("the ctrl reset came after the record clear, so the write was not waiting for the fence");
    end
    if (data[31] !== 1'b1) begin
      fail("VACC_CTRL.BUSY reads 0 after a ctrl reset while a record write waits for the fence");
    end

    vacc_wait();
    done_cycle = cycle - release_cycle;
    $display("BUSY seen low at cycle %0d after the core reset", done_cycle);
    if (done_cycle < FENCE_CLOSE_CYCLES) begin
      fail($sformatf("BUSY fell by cycle %0d after the core reset, before the record fence could open", done_cycle));
    end
    read_record(FENCE_TILE, FENCE_INDEX, record);
    if (record !== FENCE_RECORD) begin
      fail($sformatf("record %0d/%0d written before a ctrl reset reads %h, written %h", FENCE_TILE, FENCE_INDEX,
                     record, FENCE_RECORD));
    end else begin
      $display("record %0d/%0d reads %h as written", FENCE_TILE, FENCE_INDEX, record);
    end
  endtask

  // all resets together at their minimum length, in both clk_ctrl phases,
  // with an access on every port in the first cycle after release
  task automatic test_reset_all();
    logic [31:0] data;
    int sent_before;
    for (int phase = 0; phase < 2; phase++) begin
      start_case("cluster_link", 1'b1);
      start_run();
      repeat (150) @(negedge clk_core);
      fork
        reset_all(phase);
        begin
          @(negedge core_rst_n);
          u_link.pending.delete();
          u_link.push({4'd0, 12'd0, SLICE, 8'd0, 18'(CLUSTER << 14 | 4 << 11 | 9), 30'd9});
          sent_before = u_link.sent;
        end
        begin
          @(negedge ctrl_rst_n);
          @(posedge ctrl_rst_n);
          reg_read(REG_ID, data);
          if (data !== 32'h47450001) begin
            fail($sformatf("ID right after ctrl reset reads %h", data));
          end
        end
      join
      wait_ports();
      @(negedge clk_core);
      if (u_link.sent != sent_before + 1) begin
        fail("link word offered through the reset not taken in the first ready cycle");
      end
      u_tap.idle(1);
      check_idcode();
    end

    // Test mode takes the reset pins past the synchronizers.
    reg_write(REG_IRQ_ENABLE, 32'h1);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_core);
    reg_read(REG_ID, data);
    if (data !== 32'h47450001) begin
      fail($sformatf("ID in test mode reads %h", data));
    end
    ctrl_rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    ctrl_rst_n = 1'b1;
    reg_read(REG_IRQ_ENABLE, data);
    if (data !== 32'd0) begin
      fail($sformatf("IRQ_ENABLE reads %h after a ctrl reset in test mode", data));
    end
    test_mode = 1'b0;
    repeat (4) @(negedge clk_core);
    run_case("cluster_link", 1'b1);
  endtask

  // TAP: BYPASS, trst_n with tck stopped in the middle of a BIST run, paused
  // and empty scans, the TMS reset, and a BIST run that starts during the
  // record clear
  localparam int BIST_RESET_DELAY = 600;

  task automatic test_tap();
    logic [63:0] out;
    logic [3:0] captured;
    logic [31:0] status;
    longint release_cycle;
    int polls;
    reset_all(1);
    wait_ports();
    u_tap.idle(1);
    check_idcode();
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.shift_dr(16, 64'hA5C3, out);
    if (out[15:0] !== 16'h4B86) begin
      fail($sformatf("BYPASS shifted %h out for A5C3 in", out[15:0]));
    end
    tap_write_ctrl(1'b1, 0);
    u_tap.reset(40000);
    u_tap.idle(10);
    tap_read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0) begin
      fail($sformatf("BIST still running after trst_n, BIST_STATUS %h", status));
    end

    // scans paused in the middle and at the end shift as if unpaused
    u_tap.scan_paused(1'b1, 4, 2, 64'(IR_BYPASS), out);
    if (out[3:0] !== 4'b0001) begin
      fail($sformatf("paused IR scan captured %b, expected 0001", out[3:0]));
    end
    u_tap.scan_paused(1'b0, 16, 7, 64'hA5C3, out);
    if (out[15:0] !== 16'h4B86) begin
      fail($sformatf("paused BYPASS scan shifted %h out for A5C3 in", out[15:0]));
    end

    // five TMS cycles reach Test-Logic-Reset, which selects IDCODE
    u_tap.reset_by_tms();
    u_tap.scan_paused(1'b0, 32, 13, 64'd0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("paused IDCODE scan after the TMS reset reads %h", out[31:0]));
    end

    // An IR scan with no shift updates the captured 0001, which is IDCODE.
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.scan_empty(1'b1);
    check_idcode();
    u_tap.scan_empty(1'b0);
    check_idcode();

    // RUN reaches the core while the tiles still clear their records after a
    // core reset, and the March test must still find every SRAM good. The
    // BIST_CTRL scan takes about 700 core cycles and RUN is updated half a tck
    // cycle before it ends, so the reset is placed to end about 130 cycles
    // before the scan does.
    fork
      tap_write_ctrl(1'b1, 0);
      begin
        repeat (BIST_RESET_DELAY) @(negedge clk_core);
        core_rst_n = 1'b0;
        repeat (8) @(negedge clk_core);
        core_rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    $display("BIST_CTRL scan ended %0d cycles after the core reset", cycle - release_cycle);
    if (cycle - release_cycle < 32 || cycle - release_cycle > CLEAR_CYCLES - 16) begin
      fail("the BIST_CTRL update no longer falls inside the record clear");
    end
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 40);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[9:3] !== 7'd0) begin
      fail($sformatf("BIST started during the record clear ends with BIST_STATUS %h", status));
    end
    tap_write_ctrl(1'b0, 0);
    run_case("cluster_link", 1'b0);
  endtask

  // Every macro whose path contains the +sram_fault text fails, as the SRAM
  // models pick them. A bin RAM has 128 words of 64 bits.
  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_bist_fail();
    string instance_text;
    int address;
    int bit_number;
    logic [95:0] macros;
    if (!$value$plusargs("sram_fault=%s", instance_text) || !$value$plusargs("sram_fault_addr=%d", address)
        || !$value$plusargs("sram_fault_bit=%d", bit_number)) begin
      fail("bist_fail needs +sram_fault, +sram_fault_addr and +sram_fault_bit");
      return;
    end
    macros = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int n = 0; n < 8; n++) begin
        macros[12 * tile + n] = contains($sformatf("u_tile_%0d.u_coalescer.u_bin_ram_%0d", tile, n), instance_text)
                                && bit_number < 64 && address < 128;
      end
      for (int n = 0; n < 4; n++) begin
        macros[12 * tile + 8 + n] = contains($sformatf("u_tile_%0d.u_vertex_update.u_record_ram_%0d", tile, n),
                                             instance_text);
      end
    end
    if (macros == '0) begin
      fail($sformatf("no macro is named %s", instance_text));
      return;
    end
    reset_all(0);
    wait_ports();
    u_tap.idle(1);
    check_idcode();
    run_bist(macros, address, bit_number);
  endtask

  initial begin
    int seed;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    link_stall_percent = 0;
    failures = 0;
    if (!$value$plusargs("round_trip=%d", round_trip)) begin
      round_trip = 48;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    // Reads of the functional runs meet AR back-pressure and come back out of
    // order between tiles. The throughput runs keep the stated round trip.
    extra_latency = 0;
    ar_stall_percent = 0;
    if (test != "workload" && test != "random_dest" && test != "long_trip") begin
      extra_latency = 40;
      ar_stall_percent = 25;
      link_stall_percent = 30;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    case (test)
      "workload": test_sustained();
      "random_dest": test_throughput("cluster_random", "random_");
      "long_trip": test_throughput("cluster_even", "long_trip_");
      "errors": test_errors();
      "link": test_link();
      "min": test_min();
      // The sign-off takes twelve runs at most, so some reset tests also run after another of their kind.
      "reset_core": begin
        test_reset_core();
        test_reset_link_clear();
      end
      "reset_link_clear": test_reset_link_clear();
      "reset_ctrl": begin
        test_reset_ctrl();
        test_reset_ctrl_fence();
      end
      "reset_ctrl_fence": test_reset_ctrl_fence();
      "reset_all": begin
        test_reset_all();
        test_reset_mode_change();
      end
      "reset_mode_change": test_reset_mode_change();
      "tap": test_tap();
      "bist_fail": test_bist_fail();
      default: fail($sformatf("unknown test %s", test));
    endcase

    failures += u_memory.error_count + u_host.error_count + u_link.error_count + u_pass.error_count;
    $display("pass-through: %0d cycles checked, %0d wrong", u_pass.checks, u_pass.error_count);
    $display("AXI model: %0d bursts, %0d of them answered before an older burst of another tile", u_memory.bursts,
             u_memory.reordered);
    if (u_pass.checks == 0) begin
      fail("pass-through never checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
