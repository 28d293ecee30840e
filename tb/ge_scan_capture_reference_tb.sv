// Scan capture reference: the synthesized netlist before scan, loaded with the capture's state and clocked once
`timescale 1ps / 1ps

module ge_scan_capture_reference_tb;

  `include "scan_capture_reference.svh"

  localparam int SHIFT_HALF_PS = 5000;
  localparam int CAPTURE_HALF_PS = 625;

  logic clk_core;
  logic clk_ctrl;
  logic pass_in_valid;
  logic [575:0] pass_in_data;
  logic [35:0] scan_out;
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

  // pins as the final netlist's bench holds them at the capture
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
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b1)
  );

  initial begin
    string captured_path;
    int captured_file;

    if (!$value$plusargs("capture_reference=%s", captured_path)) begin
      $fatal(1, "ERROR: the bench needs +capture_reference=FILE");
    end
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    pass_in_valid = PASS_IN[576];
    pass_in_data = PASS_IN[575:0];

    // The clocks are low while the state is set, so the clock gates' latches follow their enables.
    #(SHIFT_HALF_PS);
    load_reference();
    #(SHIFT_HALF_PS);
    clk_core = 1'b1;
    #(CAPTURE_HALF_PS);
    clk_core = 1'b0;
    #(CAPTURE_HALF_PS);

    captured_file = $fopen(captured_path, "w");
    if (captured_file == 0) begin
      $fatal(1, "ERROR: cannot write %s", captured_path);
    end
    record_reference(captured_file);
    $fclose(captured_file);
    $display("scan capture reference: state after one clk_core pulse recorded in %s", captured_path);
    $display("SCAN CAPTURE REFERENCE RECORDED");
    $finish;
  end

endmodule
