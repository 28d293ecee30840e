// Scan capture on the cluster netlist: load every chain, pulse one capture and record the unload
`timescale 1ps / 1ps

module ge_scan_capture_tb;

  `include "scan_capture.svh"

  localparam int SHIFT_HALF_PS = 5000;
  localparam int CAPTURE_HALF_PS = 625;

  logic clk_core;
  logic clk_ctrl;
  logic scan_en;
  logic pass_in_valid;
  logic [575:0] pass_in_data;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic [63:0] link_out_data;
  logic [39:0] m_axi_araddr;
  logic [3:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [575:0] pass_out_data;
  logic [1:0] s_axil_bresp;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic link_in_ready;
  logic link_out_valid;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic pass_out_valid;
  logic s_axil_arready;
  logic s_axil_awready;
  logic s_axil_bvalid;
  logic s_axil_rvalid;
  logic s_axil_wready;
  logic tdo;

  // The tester holds the resets and test mode through load, capture and unload.
  ge_cluster dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .core_rst_n     (1'b1),
    .ctrl_rst_n     (1'b1),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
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
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (16'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .link_in_valid  (1'b0),
    .link_in_ready  (link_in_ready),
    .link_in_data   (64'd0),
    .link_out_valid (link_out_valid),
    .link_out_ready (1'b0),
    .link_out_data  (link_out_data),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (1'b1)
  );

  int failures;

  task automatic shift_edge(input logic [CHAIN_COUNT-1:0] value);
    scan_in = value;
    #(SHIFT_HALF_PS);
    clk_core = 1'b1;
    clk_ctrl = 1'b1;
    #(SHIFT_HALF_PS);
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
  endtask

  initial begin
    logic [CHAIN_COUNT-1:0] value;
    logic [LOAD_CYCLES-1:0] observed [CHAIN_COUNT];
    string record_path;
    string unload_path;
    int record_file;
    int unload_file;

    failures = 0;
    if (!$value$plusargs("capture_record=%s", record_path) || !$value$plusargs("capture_unload=%s", unload_path)) begin
      $fatal(1, "ERROR: the bench needs +capture_record=FILE and +capture_unload=FILE");
    end
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    pass_in_valid = PASS_IN[576];
    pass_in_data = PASS_IN[575:0];
    $display("scan capture: %0d chains, %0d load cycles at %0d MHz, one capture pulse on clk_core", CHAIN_COUNT,
             LOAD_CYCLES, 1000000 / (2 * SHIFT_HALF_PS));

    // load
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        value[chain] = LOAD_BITS[chain][cycle];
      end
      shift_edge(value);
    end
    scan_in = '0;
    if ({pass_out_valid, pass_out_data} !== PASS_OUT_LOADED) begin
      $display("ERROR: pass_out after the load is %h, expected %h", {pass_out_valid, pass_out_data}, PASS_OUT_LOADED);
      failures++;
    end

    // state that scan doesn't load, for the reference
    record_file = $fopen(record_path, "w");
    if (record_file == 0) begin
      $fatal(1, "ERROR: cannot write %s", record_path);
    end
    record_unscanned(record_file);
    $fclose(record_file);

    // Capture with one core clock pulse of the 800 MHz period. clk_ctrl stays low, so its flops must keep their load.
    #(SHIFT_HALF_PS);
    scan_en = 1'b0;
    #(SHIFT_HALF_PS);
    clk_core = 1'b1;
    #(CAPTURE_HALF_PS);
    clk_core = 1'b0;
    #(CAPTURE_HALF_PS);
    if ({pass_out_valid, pass_out_data} !== PASS_OUT_CAPTURED) begin
      $display("ERROR: pass_out after the capture is %h, expected %h", {pass_out_valid, pass_out_data},
               PASS_OUT_CAPTURED);
      failures++;
    end
    #(SHIFT_HALF_PS);
    scan_en = 1'b1;
    #(SHIFT_HALF_PS);

    // unload: cycle k is scan_out after k shift edges
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      shift_edge('0);
    end

    // Bit k of a chain's line is scan_out after k shift edges.
    unload_file = $fopen(unload_path, "w");
    if (unload_file == 0) begin
      $fatal(1, "ERROR: cannot write %s", unload_path);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $fwrite(unload_file, "chain %0d ", chain);
      for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
        $fwrite(unload_file, "%b", observed[chain][cycle]);
      end
      $fwrite(unload_file, "\n");
    end
    $fclose(unload_file);

    if (failures == 0) begin
      $display("scan capture: unload of %0d chains recorded in %s", CHAIN_COUNT, unload_path);
      $display("SCAN CAPTURE UNLOAD RECORDED");
    end else begin
      $display("SCAN CAPTURE FAIL (%0d failures at the pass-through outputs)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
