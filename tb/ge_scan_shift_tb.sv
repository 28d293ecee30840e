// Scan shift through all 36 chains of the cluster netlist, lengths and inversions from the chain order
`timescale 1ps / 1ps

module ge_scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_HALF_PS = 5000;
  localparam int MARKER_LENGTH = 5;
  localparam logic [MARKER_LENGTH-1:0] MARKER = 5'b10111;
  localparam int PATTERN_LENGTH = 64;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + PATTERN_LENGTH;

  logic clk;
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

  // Both core and ctrl clocks run at the shift clock, on the same edges.
  ge_cluster dut (
    .clk_core       (clk),
    .clk_ctrl       (clk),
    .core_rst_n     (1'b1),
    .ctrl_rst_n     (1'b1),
    .pass_in_valid  (1'b0),
    .pass_in_data   (576'd0),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // A marker, then 0011 repeating. Odd chains get the complement, so that two
  // neighbouring chains shorted together or swapped differ.
  function automatic logic pattern_bit(input int chain, input int index);
    logic value;
    if (index < MARKER_LENGTH) begin
      value = MARKER[MARKER_LENGTH - 1 - index];
    end else begin
      value = ((index - MARKER_LENGTH) % 4) >= 2;
    end
    return value ^ chain[0];
  endfunction

  logic [SHIFT_CYCLES:1] observed [CHAIN_COUNT];

  // Delay from the start of the marker at scan_in to its first appearance at
  // scan_out with the given inversion, or -1
  function automatic int pattern_delay(input int chain, input logic inverted);
    for (int delay = 1; delay + PATTERN_LENGTH - 1 <= SHIFT_CYCLES; delay++) begin
      int index;
      index = 0;
      while (index < PATTERN_LENGTH && observed[chain][delay + index] === (pattern_bit(chain, index) ^ inverted)) begin
        index++;
      end
      if (index == PATTERN_LENGTH) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failures;

  initial begin
    int first_bad_cycle [CHAIN_COUNT];
    int bad_cycles [CHAIN_COUNT];
    int delay;
    int inverted_delay;

    failures = 0;
    clk = 1'b0;
    scan_in = '0;
    $display("scan shift: %0d chains, longest %0d cells, %0d shift cycles at %0d MHz", CHAIN_COUNT, LONGEST_CHAIN,
             SHIFT_CYCLES, 1000000 / (2 * SHIFT_HALF_PS));

    // Cycle n is the value at scan_out after the n-th rising edge. Bit i of
    // the pattern goes in before edge i+1 and reaches the end of a chain of
    // length L after edge i+L.
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle - 1);
      end
      #(SHIFT_HALF_PS);
      clk = 1'b1;
      #(SHIFT_HALF_PS);
      clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_bad_cycle[chain] = 0;
      bad_cycles[chain] = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle <= SHIFT_CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain])) begin
          bad_cycles[chain]++;
          if (first_bad_cycle[chain] == 0) begin
            first_bad_cycle[chain] = cycle;
          end
        end
      end
      if (bad_cycles[chain] == 0) begin
        continue;
      end
      failures++;
      $display("ERROR: chain %0d: scan_out[%0d] is %b at cycle %0d, expected %b; %0d of %0d cycles wrong", chain, chain,
               observed[chain][first_bad_cycle[chain]], first_bad_cycle[chain],
               pattern_bit(chain, first_bad_cycle[chain] - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain],
               bad_cycles[chain], SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1);
      delay = pattern_delay(chain, CHAIN_INVERTED[chain]);
      inverted_delay = pattern_delay(chain, !CHAIN_INVERTED[chain]);
      if (delay > 0) begin
        $display("ERROR: chain %0d: the pattern comes out after %0d cycles, the chain order has %0d cells", chain, delay,
                 CHAIN_LENGTH[chain]);
      end else if (inverted_delay > 0) begin
        $display("ERROR: chain %0d: the pattern comes out after %0d cycles with the opposite inversion", chain,
                 inverted_delay);
      end else begin
        $display("ERROR: chain %0d: the pattern never comes out whole", chain);
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (bad_cycles[chain] == 0) begin
        $display("chain %0d: %0d cells, pattern out after %0d cycles%s", chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? ", inverted" : "");
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAIN_COUNT);
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
