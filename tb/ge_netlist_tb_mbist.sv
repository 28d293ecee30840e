// MBIST of the cluster netlist through the TAP, with all macros healthy or one made to fail by +sram_fault
`timescale 1ps / 1ps

module ge_netlist_tb_mbist;

  localparam int HALF_PERIOD_PS = 625;
  localparam int MACROS = 96;
  localparam int TILE_MACROS = 12;
  localparam int STATUS_POLLS = 40;
  localparam logic [31:0] IDCODE = 32'h0C1E0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic clk_core;
  logic clk_ctrl;
  logic core_rst_n;
  logic ctrl_rst_n;

  logic         pass_out_valid;
  logic [575:0] pass_out_data;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         link_in_ready;
  logic         link_out_valid;
  logic [63:0]  link_out_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic [35:0]  scan_out;

  // The functional ports stay idle: MBIST needs only the clocks, the resets and the TAP.
  ge_cluster dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .pass_in_valid  (1'b0),
    .pass_in_data   (576'd0),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rid      (4'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (16'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (16'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .link_in_valid  (1'b0),
    .link_in_ready  (link_in_ready),
    .link_in_data   (64'd0),
    .link_out_valid (link_out_valid),
    .link_out_ready (1'b1),
    .link_out_data  (link_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  ge_tb_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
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

  int failures;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    failures++;
  endtask

  // TAP access
  task automatic read_status(output logic [31:0] status);
    logic [63:0] out;
    logic [3:0] captured;
    u_tap.shift_ir(IR_BIST_STATUS, captured);
    u_tap.shift_dr(32, 64'd0, out);
    status = out[31:0];
  endtask

  task automatic write_control(input logic run, input int select);
    logic [63:0] out;
    logic [3:0] captured;
    u_tap.shift_ir(IR_BIST_CTRL, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
    u_tap.shift_dr(8, 64'({7'(select), run}), out);
  endtask

  // Macro m is bin way m mod 12 of tile m / 12 below position 8, and record
  // bank m mod 12 - 8 above.
  function automatic string macro_name(input int macro);
    int position;
    position = macro % TILE_MACROS;
    if (position < 8) begin
      return $sformatf("u_tile_%0d.u_coalescer.u_bin_ram_%0d", macro / TILE_MACROS, position);
    end
    return $sformatf("u_tile_%0d.u_vertex_update.u_record_ram_%0d", macro / TILE_MACROS, position - 8);
  endfunction

  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The macro that the SRAM models will pick for +sram_fault, which must be
  // exactly one, and a word and bit that it has. A coupling fault is reported
  // at its victim word.
  task automatic planted_fault(output int macro, output int address, output int bit_number, output int aggressor);
    string instance_text;
    int named;
    int words;
    int bits;
    macro = -1;
    address = 0;
    bit_number = 0;
    aggressor = -1;
    if (!$value$plusargs("sram_fault=%s", instance_text)) begin
      return;
    end
    if (!$value$plusargs("sram_fault_addr=%d", address) || !$value$plusargs("sram_fault_bit=%d", bit_number)) begin
      fail("+sram_fault needs +sram_fault_addr and +sram_fault_bit");
      return;
    end
    named = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (contains(macro_name(m), instance_text)) begin
        macro = m;
        named++;
      end
    end
    if (named != 1) begin
      fail($sformatf("+sram_fault=%s names %0d macros, expected exactly one", instance_text, named));
      macro = -1;
      return;
    end
    if (!$value$plusargs("sram_fault_aggressor=%d", aggressor)) begin
      aggressor = -1;
    end
    words = macro % TILE_MACROS < 8 ? 128 : 256;
    bits = macro % TILE_MACROS < 8 ? 64 : 128;
    if (address >= words || bit_number >= bits || aggressor >= words || aggressor == address) begin
      fail($sformatf("macro %0d has no word %0d bit %0d with aggressor %0d", macro, address, bit_number, aggressor));
      macro = -1;
    end
  endtask

  initial begin
    logic [63:0] out;
    logic [31:0] status;
    int macro;
    int address;
    int bit_number;
    int aggressor;
    int polls;
    int other;

    failures = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    planted_fault(macro, address, bit_number, aggressor);
    if (failures > 0) begin
      $display("MBIST FAIL (bad fault settings)");
      $error("bad fault settings");
      $finish;
    end
    if (macro >= 0 && aggressor >= 0) begin
      $display("planted: macro %0d (%s), word %0d, bit %0d, coupled to word %0d", macro, macro_name(macro), address,
               bit_number, aggressor);
    end else if (macro >= 0) begin
      $display("planted: macro %0d (%s), word %0d, bit %0d", macro, macro_name(macro), address, bit_number);
    end else begin
      $display("planted: none, all %0d macros healthy", MACROS);
    end

    // every reset at its minimum length
    @(negedge clk_core);
    fork
      u_tap.reset(40000);
      begin
        repeat (8) @(negedge clk_core);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge clk_core);
    u_tap.idle(1);
    u_tap.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h", out[31:0]));
    end

    // Run with SEL on the planted macro, so the first status read after DONE
    // holds its address and bit.
    write_control(1'b1, macro >= 0 ? macro : 0);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < STATUS_POLLS);
    $display("BIST_STATUS %h after %0d polls", status, polls);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST not done after %0d polls, BIST_STATUS %h", polls, status));
    end else if ($isunknown(status)) begin
      fail($sformatf("BIST_STATUS %h has unknown bits", status));
    end else if (macro < 0) begin
      if (status[2] !== 1'b0 || status[9:3] !== 7'd0) begin
        fail($sformatf("healthy macros reported failing: BIST_STATUS %h, %0d macros, SEL failed %b, address %0d bit %0d",
                       status, status[9:3], status[10], status[18:11], status[25:19]));
      end
    end else begin
      if (status[2] !== 1'b1 || status[9:3] !== 7'd1 || status[10] !== 1'b1) begin
        fail($sformatf("BIST_STATUS %h: %0d failing macros, SEL failed %b, expected macro %0d alone", status,
                       status[9:3], status[10], macro));
      end else if (status[18:11] !== 8'(address) || status[25:19] !== 7'(bit_number) || status[31:26] !== 6'd0) begin
        fail($sformatf("macro %0d reports address %0d bit %0d, planted at address %0d bit %0d", macro, status[18:11],
                       status[25:19], address, bit_number));
      end
      $display("BIST macro %0d (%s) failed at address %0d bit %0d", macro, macro_name(macro), status[18:11],
               status[25:19]);

      // one count and the planted macro flagged leave no room for another
      other = (macro + 1) % MACROS;
      write_control(1'b1, other);
      read_status(status);
      if (status[10] !== 1'b0) begin
        fail($sformatf("macro %0d also reported failing, BIST_STATUS %h", other, status));
      end
    end

    // After an unexpected result every macro is selected in turn, to list
    // those that failed.
    if (failures > 0 && status[1] === 1'b1) begin
      for (int m = 0; m < MACROS; m++) begin
        write_control(1'b1, m);
        read_status(status);
        if (status[10] !== 1'b0) begin
          $display("macro %0d (%s) reports failed %b at address %0d bit %0d", m, macro_name(m), status[10],
                   status[18:11], status[25:19]);
        end
      end
    end

    // Clearing RUN ends the test.
    write_control(1'b0, 0);
    u_tap.idle(8);
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("BIST busy or done after RUN cleared, BIST_STATUS %h", status));
    end

    if (failures == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
