// Four-state reset of the tile netlist alone from an unknown start: no control output may stay unknown
`timescale 1ps / 1ps

module ge_netlist_tb_tile_reset;

  localparam int HALF_PERIOD_PS = 625;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;
  localparam int CLEAR_CYCLES = 257;
  localparam int BIST_CYCLES = 20000;
  localparam int LANES = 2;

  logic clk_core;
  logic rst_n;
  longint cycle;

  logic                 cfg_run;
  logic                 cfg_mode;
  logic [39:0]          cfg_edge_base;
  logic                 stat_idle;
  logic                 stat_drained;
  logic [11:0]          stat_pending;
  logic                 vacc_valid;
  logic                 vacc_write;
  logic [10:0]          vacc_index;
  logic [63:0]          vacc_wdata;
  logic                 vacc_done;
  logic [63:0]          vacc_rdata;
  logic                 evt_in_valid;
  logic [47:0]          evt_in_data;
  logic                 evt_in_ready;
  logic [LANES-1:0]     lane_out_valid;
  logic [48*LANES-1:0]  lane_out_data;
  logic [LANES-1:0]     lane_out_ready;
  logic                 edge_req_valid;
  logic [39:0]          edge_req_addr;
  logic [1:0]           edge_req_len;
  logic                 edge_req_ready;
  logic                 edge_rsp_valid;
  logic [255:0]         edge_rsp_data;
  logic                 edge_rsp_error;
  logic                 edge_rsp_last;
  logic                 bist_run;
  logic [3:0]           bist_sel;
  logic                 bist_done;
  logic [11:0]          bist_fail;
  logic [7:0]           bist_fail_addr;
  logic [6:0]           bist_fail_bit;
  logic [3:0]           scan_out;

  ge_tile dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .cfg_run        (cfg_run),
    .cfg_mode       (cfg_mode),
    .cfg_edge_base  (cfg_edge_base),
    .stat_idle      (stat_idle),
    .stat_drained   (stat_drained),
    .stat_pending   (stat_pending),
    .vacc_valid     (vacc_valid),
    .vacc_write     (vacc_write),
    .vacc_index     (vacc_index),
    .vacc_wdata     (vacc_wdata),
    .vacc_done      (vacc_done),
    .vacc_rdata     (vacc_rdata),
    .evt_in_valid   (evt_in_valid),
    .evt_in_data    (evt_in_data),
    .evt_in_ready   (evt_in_ready),
    .lane_out_valid (lane_out_valid),
    .lane_out_data  (lane_out_data),
    .lane_out_ready (lane_out_ready),
    .edge_req_valid (edge_req_valid),
    .edge_req_addr  (edge_req_addr),
    .edge_req_len   (edge_req_len),
    .edge_req_ready (edge_req_ready),
    .edge_rsp_valid (edge_rsp_valid),
    .edge_rsp_data  (edge_rsp_data),
    .edge_rsp_error (edge_rsp_error),
    .edge_rsp_last  (edge_rsp_last),
    .bist_run       (bist_run),
    .bist_sel       (bist_sel),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_fail_bit  (bist_fail_bit),
    .scan_in        (4'bx),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_out       (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(HALF_PERIOD_PS);
      clk_core = 1'b1;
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
        $display("ERROR: %s is unknown at %0t ps (cycle %0d)", name, $time, cycle);
      end
      unknown_count[name]++;
    end
  endfunction

  // Outputs are judged from the release of the reset, a data bus only while
  // its valid is high.
  logic watch;

  always @(negedge clk_core) begin
    if (watch) begin
      judge("stat_idle", $isunknown(stat_idle));
      judge("stat_drained", $isunknown(stat_drained));
      judge("stat_pending", $isunknown(stat_pending));
      judge("vacc_done", $isunknown(vacc_done));
      judge("evt_in_ready", $isunknown(evt_in_ready));
      judge("edge_req_valid", $isunknown(edge_req_valid));
      judge("bist_done", $isunknown(bist_done));
      judge("bist_fail", $isunknown(bist_fail));
      for (int lane = 0; lane < LANES; lane++) begin
        judge($sformatf("lane_out_valid[%0d]", lane), $isunknown(lane_out_valid[lane]));
        if (lane_out_valid[lane] === 1'b1) begin
          judge($sformatf("lane_out_data[%0d]", lane), $isunknown(lane_out_data[48*lane +: 48]));
        end
      end
      if (vacc_done === 1'b1) begin
        judge("vacc_rdata", $isunknown(vacc_rdata));
      end
      if (edge_req_valid === 1'b1) begin
        judge("edge_req_addr", $isunknown(edge_req_addr));
        judge("edge_req_len", $isunknown(edge_req_len));
      end
      if (bist_done === 1'b1) begin
        judge("bist_fail_addr", $isunknown(bist_fail_addr));
        judge("bist_fail_bit", $isunknown(bist_fail_bit));
      end
    end
  end

  // first rise of stat_drained after the release
  longint drained_cycle;

  always @(negedge clk_core) begin
    if (watch && stat_drained === 1'b1 && drained_cycle < 0) begin
      drained_cycle = cycle;
    end
  end

  initial begin
    longint released_cycle;
    int waited;

    // Every input but the clock and the static test pins starts unknown.
    failures = 0;
    cycle = 0;
    watch = 1'b0;
    drained_cycle = -1;
    rst_n = 1'bx;
    {cfg_run, cfg_mode, vacc_valid, evt_in_valid, lane_out_ready, edge_req_ready, edge_rsp_valid, bist_run} = 'x;
    bist_sel = 'x;
    cfg_edge_base = 'x;
    vacc_write = 1'bx;
    vacc_index = 'x;
    vacc_wdata = 'x;
    evt_in_data = 'x;
    edge_rsp_data = 'x;
    edge_rsp_error = 1'bx;
    edge_rsp_last = 1'bx;
    repeat (5) @(posedge clk_core);

    // The cluster's registers in front of the tile clear with the core reset,
    // so the requests, credits and configuration fall with it. Data stays
    // unknown.
    @(negedge clk_core);
    rst_n = 1'b0;
    {cfg_run, cfg_mode, vacc_valid, evt_in_valid, lane_out_ready, edge_req_ready, edge_rsp_valid, bist_run} = '0;
    bist_sel = '0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    watch = 1'b1;
    released_cycle = cycle;

    // through the record clear, then one record read
    while (cycle < released_cycle + WATCH_CYCLES) begin
      @(negedge clk_core);
    end

    // No event has been sent, so stat_drained rises once the record clear ends.
    if (drained_cycle < 0 || stat_drained !== 1'b1) begin
      $display("ERROR: stat_drained %b %0d cycles after the reset", stat_drained, cycle - released_cycle);
      failures++;
    end else if (drained_cycle - released_cycle < CLEAR_CYCLES) begin
      $display("ERROR: stat_drained rose %0d cycles after the reset, during the record clear",
               drained_cycle - released_cycle);
      failures++;
    end else begin
      $display("stat_drained rose %0d cycles after the reset", drained_cycle - released_cycle);
    end

    vacc_valid = 1'b1;
    vacc_write = 1'b0;
    vacc_index = 11'd5;
    @(negedge clk_core);
    vacc_valid = 1'b0;
    vacc_write = 1'bx;
    vacc_index = 'x;
    waited = 0;
    while (vacc_done !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (vacc_done !== 1'b1) begin
      $display("ERROR: record read not done after %0d cycles", waited);
      failures++;
    end else begin
      $display("record 5 reads %h", vacc_rdata);
    end

    // a whole March run, which must end with every flag known and clear
    bist_run = 1'b1;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    $display("BIST done %b after %0d cycles, fail flags %b", bist_done, waited, bist_fail);
    if (bist_done !== 1'b1 || bist_fail !== '0) begin
      $display("ERROR: BIST done %b, fail flags %b after %0d cycles", bist_done, bist_fail, waited);
      failures++;
    end
    bist_run = 1'b0;
    repeat (8) @(negedge clk_core);
    if (bist_done !== 1'b0) begin
      $display("ERROR: BIST done %b after bist_run fell", bist_done);
      failures++;
    end

    foreach (checked[name]) begin
      if (unknown_count[name] > 0) begin
        $display("ERROR: %s unknown in %0d of %0d samples, first at cycle %0d", name, unknown_count[name],
                 checked[name], first_unknown[name]);
        failures++;
      end
    end
    $display("four-state: %0d outputs judged for %0d cycles after the reset", checked.num(), cycle - released_cycle);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
