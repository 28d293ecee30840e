// Four-state reset of the cluster netlist from an unknown start: no control output may stay unknown
`timescale 1ps / 1ps

module ge_netlist_tb_reset;

  localparam int HALF_PERIOD_PS = 625;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int TAP_RESET_PS = 40000;
  localparam int WATCH_CYCLES = 600;
  localparam logic [31:0] IDCODE = 32'h0C1E0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic clk_core;
  logic clk_ctrl;
  logic core_rst_n;
  logic ctrl_rst_n;
  longint cycle;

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
  logic [35:0]  scan_out;

  // TAP pins are unknown until the bench hands them to the driver at reset.
  logic tap_driven;
  logic driver_tck;
  logic driver_tms;
  logic driver_tdi;
  logic driver_trst_n;
  assign tck = tap_driven ? driver_tck : 1'bx;
  assign tms = tap_driven ? driver_tms : 1'bx;
  assign tdi = tap_driven ? driver_tdi : 1'bx;
  assign trst_n = tap_driven ? driver_trst_n : 1'bx;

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
    .scan_in        (36'bx),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  ge_tb_tap_driver u_tap (
    .tck    (driver_tck),
    .tms    (driver_tms),
    .tdi    (driver_tdi),
    .trst_n (driver_trst_n),
    .tdo    (tdo)
  );

  // clocks: clk_ctrl is clk_core divided by two, rising edges together
  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #(HALF_PERIOD_PS);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(HALF_PERIOD_PS);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // checks
  int unknown_count [string];
  longint first_unknown [string];
  int checked [string];
  int failures;

  function automatic void judge(input string name, input logic unknown);
    if (!checked.exists(name)) begin
      checked[name] = 0;
      unknown_count[name] = 0;
    end
    checked[name]++;
    if (unknown) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = cycle;
        $display("ERROR: %s is unknown at %0t ps (core cycle %0d)", name, $time, cycle);
      end
      unknown_count[name]++;
    end
  endfunction

  // Each domain's outputs are judged from the release of its own reset. A
  // data bus is judged only while its valid is high.
  logic core_watch;
  logic ctrl_watch;
  logic tap_watch;

  always @(negedge clk_core) begin
    if (core_watch) begin
      judge("link_in_ready", $isunknown(link_in_ready));
      judge("link_out_valid", $isunknown(link_out_valid));
      judge("m_axi_arvalid", $isunknown(m_axi_arvalid));
      judge("m_axi_rready", $isunknown(m_axi_rready));
      judge("pass_out_valid", $isunknown(pass_out_valid));
      if (link_out_valid === 1'b1) begin
        judge("link_out_data", $isunknown(link_out_data));
      end
      if (m_axi_arvalid === 1'b1) begin
        judge("m_axi_araddr", $isunknown(m_axi_araddr));
        judge("m_axi_arid", $isunknown(m_axi_arid));
        judge("m_axi_arlen", $isunknown(m_axi_arlen));
        judge("m_axi_arsize", $isunknown(m_axi_arsize));
        judge("m_axi_arburst", $isunknown(m_axi_arburst));
      end
    end
    if (ctrl_watch) begin
      judge("s_axil_awready", $isunknown(s_axil_awready));
      judge("s_axil_wready", $isunknown(s_axil_wready));
      judge("s_axil_bvalid", $isunknown(s_axil_bvalid));
      judge("s_axil_arready", $isunknown(s_axil_arready));
      judge("s_axil_rvalid", $isunknown(s_axil_rvalid));
      judge("irq", $isunknown(irq));
      if (s_axil_bvalid === 1'b1) begin
        judge("s_axil_bresp", $isunknown(s_axil_bresp));
      end
      if (s_axil_rvalid === 1'b1) begin
        judge("s_axil_rresp", $isunknown(s_axil_rresp));
        judge("s_axil_rdata", $isunknown(s_axil_rdata));
      end
    end
    if (tap_watch) begin
      judge("tdo", $isunknown(tdo));
    end
  end

  // AXI4-Lite accesses, driven on the falling edge of clk_ctrl; address and
  // data are unknown whenever their valid is low
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge clk_ctrl);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    for (int waited = 0; s_axil_awvalid || s_axil_wvalid; waited++) begin
      @(posedge clk_ctrl);
      if (s_axil_awready === 1'b1) begin
        s_axil_awvalid <= 1'b0;
        s_axil_awaddr <= 'x;
      end
      if (s_axil_wready === 1'b1) begin
        s_axil_wvalid <= 1'b0;
        s_axil_wdata <= 'x;
        s_axil_wstrb <= 'x;
      end
      @(negedge clk_ctrl);
      if (waited > 100) begin
        $display("ERROR: AXI4-Lite write to %h not accepted", address);
        failures++;
        return;
      end
    end
    for (int waited = 0; s_axil_bvalid !== 1'b1; waited++) begin
      @(negedge clk_ctrl);
      if (waited > 100) begin
        $display("ERROR: no AXI4-Lite write response from %h", address);
        failures++;
        return;
      end
    end
    response = s_axil_bresp;
    @(posedge clk_ctrl);
    @(negedge clk_ctrl);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_ctrl);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    for (int waited = 0; s_axil_arready !== 1'b1; waited++) begin
      @(negedge clk_ctrl);
      if (waited > 100) begin
        $display("ERROR: AXI4-Lite read of %h not accepted", address);
        failures++;
        return;
      end
    end
    @(posedge clk_ctrl);
    @(negedge clk_ctrl);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    for (int waited = 0; s_axil_rvalid !== 1'b1; waited++) begin
      @(negedge clk_ctrl);
      if (waited > 100) begin
        $display("ERROR: no AXI4-Lite read data from %h", address);
        failures++;
        return;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge clk_ctrl);
    @(negedge clk_ctrl);
    s_axil_rready = 1'b0;
  endtask

  initial begin
    logic [1:0] response;
    logic [31:0] data;
    logic [63:0] out;
    logic [3:0] captured;
    longint released_cycle;

    // Every input but the clocks and the static test pins starts unknown.
    failures = 0;
    cycle = 0;
    tap_driven = 1'b0;
    core_watch = 1'b0;
    ctrl_watch = 1'b0;
    tap_watch = 1'b0;
    core_rst_n = 1'bx;
    ctrl_rst_n = 1'bx;
    {pass_in_valid, m_axi_arready, m_axi_rvalid, m_axi_rlast, link_in_valid, link_out_ready} = 'x;
    {s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = 'x;
    pass_in_data = 'x;
    m_axi_rdata = 'x;
    m_axi_rid = 'x;
    m_axi_rresp = 'x;
    link_in_data = 'x;
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_araddr = 'x;
    repeat (5) @(posedge clk_core);

    // All three resets are asserted together between clock edges, and each is
    // released on the first falling edge after its minimum length. The
    // surroundings drop their valids and readies with the reset, and data
    // stays unknown.
    #(HALF_PERIOD_PS / 3);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    tap_driven = 1'b1;
    {pass_in_valid, m_axi_arready, m_axi_rvalid, m_axi_rlast, link_in_valid, link_out_ready} = '0;
    {s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = '0;
    fork
      u_tap.reset(TAP_RESET_PS);
      begin
        #(CORE_RESET_CYCLES * 2 * HALF_PERIOD_PS);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_watch = 1'b1;
        released_cycle = cycle;
        $display("core reset released at %0t ps", $time);
      end
      begin
        #(CTRL_RESET_CYCLES * 4 * HALF_PERIOD_PS);
        @(negedge clk_ctrl);
        ctrl_rst_n = 1'b1;
        ctrl_watch = 1'b1;
        $display("ctrl reset released at %0t ps", $time);
      end
    join
    tap_watch = 1'b1;
    $display("TAP reset released at %0t ps", $time);

    // 257 cycles of record clearing after the core reset, and then some
    while (cycle < released_cycle + WATCH_CYCLES) begin
      @(negedge clk_core);
    end

    // A write, a read of the core side and reads through the TAP
    axil_write(16'h014, 32'h6, response);
    if (response !== 2'b00) begin
      $display("ERROR: write of CLUSTER answered %b", response);
      failures++;
    end
    axil_read(16'h008, data, response);
    $display("STATUS %h, response %b", data, response);
    if (response !== 2'b00) begin
      $display("ERROR: read of STATUS answered %b", response);
      failures++;
    end
    u_tap.idle(1);
    u_tap.shift_dr(32, 64'd0, out);
    $display("IDCODE %h", out[31:0]);
    if (out[31:0] !== IDCODE) begin
      $display("ERROR: IDCODE reads %h", out[31:0]);
      failures++;
    end

    u_tap.shift_ir(IR_BIST_STATUS, captured);
    u_tap.shift_dr(32, 64'd0, out);
    $display("BIST_STATUS %h", out[31:0]);
    if (out[31:0] !== 32'd0) begin
      $display("ERROR: BIST_STATUS reads %h after reset, expected zero", out[31:0]);
      failures++;
    end

    // A BIST run started and stopped through the TAP must report a known
    // BUSY or DONE all along.
    for (int run = 1; run >= 0; run--) begin
      u_tap.shift_ir(IR_BIST_CTRL, captured);
      u_tap.shift_dr(8, 64'(run), out);
      u_tap.idle(8);
      u_tap.shift_ir(IR_BIST_STATUS, captured);
      u_tap.shift_dr(32, 64'd0, out);
      $display("BIST_STATUS %h with RUN %0d", out[31:0], run);
      if ($isunknown(out[31:0]) || (run == 1 && out[1:0] == 2'b00) || (run == 0 && out[1:0] != 2'b00)) begin
        $display("ERROR: BIST_STATUS reads %h with RUN %0d", out[31:0], run);
        failures++;
      end
    end
    repeat (4) @(negedge clk_core);

    foreach (checked[name]) begin
      if (unknown_count[name] > 0) begin
        $display("ERROR: %s unknown in %0d of %0d samples, first at core cycle %0d", name, unknown_count[name],
                 checked[name], first_unknown[name]);
        failures++;
      end
    end
    $display("four-state: %0d outputs judged for %0d core cycles after the core reset", checked.num(),
             cycle - released_cycle);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
