// Testbench of the tile's stat_drained and stat_idle outputs, with the records checked after each drain
`timescale 1ps / 1ps

module ge_tile_drained_tb;

  localparam int CLEAR_CYCLES = 257;
  localparam int CREDITS = 8;
  localparam int DRAIN_LIMIT = 600;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [3:0] CLUSTER = 4'd3;
  localparam logic [2:0] TILE = 3'd5;
  localparam logic [29:0] VALUE_MAX = 30'h3fff_ffff;
  localparam logic MODE_MIN = 1'b0;
  localparam logic MODE_ADD = 1'b1;

  // clock and reset
  real period_ns;
  int half_period_ps;
  logic clk_core;
  logic rst_n;
  longint cycle;

  // tile ports
  logic         cfg_run;
  logic         cfg_mode;
  logic [39:0]  cfg_edge_base;
  logic         stat_idle;
  logic         stat_drained;
  logic [11:0]  stat_pending;
  logic         vacc_valid;
  logic         vacc_write;
  logic [10:0]  vacc_index;
  logic [63:0]  vacc_wdata;
  logic         vacc_done;
  logic [63:0]  vacc_rdata;
  logic         evt_in_valid;
  logic [47:0]  evt_in_data;
  logic         evt_in_ready;
  logic [1:0]   lane_out_valid;
  logic [95:0]  lane_out_data;
  logic [1:0]   lane_out_ready;
  logic         edge_req_valid;
  logic [39:0]  edge_req_addr;
  logic [1:0]   edge_req_len;
  logic         edge_req_ready;
  logic         edge_rsp_valid;
  logic [255:0] edge_rsp_data;
  logic         edge_rsp_error;
  logic         edge_rsp_last;
  logic         bist_run;
  logic [3:0]   bist_sel;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic [7:0]   bist_fail_addr;
  logic [6:0]   bist_fail_bit;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         scan_en;
  logic         test_mode;

  int failures;
  int seed;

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
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    half_period_ps = $rtoi(period_ns * 500.0);
    clk_core = 1'b0;
    forever begin
      #(half_period_ps);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("BENCH FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $error("watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // The first three failures of each check are printed, and every check's count at the end.
  int check_failures [string];

  task automatic fail(input string check, input string message);
    failures++;
    if (!check_failures.exists(check)) begin
      check_failures[check] = 0;
    end
    check_failures[check]++;
    if (check_failures[check] <= 3) begin
      $display("ERROR: cycle %0d: %s: %s", cycle, check, message);
    end
  endtask

  // Index hash, bin part
  function automatic logic [7:0] bin_of(input logic [10:0] index);
    logic [7:0] hashed;
    hashed[7:2] = index[7:2] ^ {3'b000, index[10:8]};
    hashed[1:0] = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]};
    return hashed;
  endfunction

  // port state seen by the checks
  logic reset_seen = 1'b0;
  logic rst_n_last;
  logic event_taken;
  int released_cycles;
  logic [1:0] event_history;
  int events_held;
  logic events_were_held;
  int credits;

  // An event is taken only when rst_n was high at the edge before as well, because until then the tile's port
  // register is still held in reset.
  assign event_taken = rst_n && rst_n_last && evt_in_valid;

  always @(posedge clk_core) begin
    rst_n_last <= rst_n;
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (!rst_n) begin
      released_cycles <= 0;
      event_history <= '0;
      events_held <= 0;
      events_were_held <= 1'b0;
      credits <= CREDITS;
    end else begin
      if (released_cycles < 1000000) begin
        released_cycles <= released_cycles + 1;
      end
      event_history <= {event_history[0], event_taken};
      events_held <= events_held + int'(event_taken) - int'(evt_in_ready === 1'b1 && events_held != 0);
      events_were_held <= events_held != 0;
      credits <= credits + int'(evt_in_ready === 1'b1) - int'(evt_in_valid);
    end
  end

  // port checks
  // A credit comes back when the event moves from the input queue into the coalescer, where it is still held, so
  // the held count is judged one cycle late.
  always @(posedge clk_core) begin
    if (reset_seen && rst_n === 1'b1) begin
      if ($isunknown(stat_drained) || $isunknown(stat_idle)) begin
        fail("known", $sformatf("stat_drained %b stat_idle %b unknown after reset", stat_drained, stat_idle));
      end
      if (released_cycles < CLEAR_CYCLES && stat_drained === 1'b1) begin
        fail("drained_low_in_clear", $sformatf("stat_drained high %0d cycles after reset, during the record clear", released_cycles));
      end
      if (released_cycles < CLEAR_CYCLES && stat_idle === 1'b1) begin
        fail("idle_low_in_clear", $sformatf("stat_idle high %0d cycles after reset, during the record clear", released_cycles));
      end
      if (stat_idle === 1'b1 && stat_drained !== 1'b1) begin
        fail("idle_means_drained", "stat_idle high with stat_drained low");
      end
      if (event_history[1] && stat_drained !== 1'b0) begin
        fail("drained_low_after_event", "stat_drained high two cycles after an event entered the tile");
      end
      if (events_were_held && stat_drained !== 1'b0) begin
        fail("drained_low_with_credits_out", $sformatf("stat_drained high with %0d events not yet credited", events_held));
      end
      if (credits > CREDITS) begin
        fail("credits", $sformatf("evt_in_ready returned %0d credits, more than were spent", credits - CREDITS));
      end
      if (released_cycles > 2 && (lane_out_valid !== 2'b00 || edge_req_valid !== 1'b0)) begin
        fail("quiet", $sformatf("tile sends with only degree-0 records (lane_out_valid %b edge_req_valid %b)", lane_out_valid,
                       edge_req_valid));
      end
    end
  end

  // expected record values
  logic [29:0] expected [int];

  task automatic reset_tile(input int cycles);
    rst_n = 1'b0;
    evt_in_valid = 1'b0;
    vacc_valid = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // Each event waits for a credit. Called at a falling edge, it drives the event for the next rising edge.
  task automatic send_event(input logic [10:0] index, input logic [29:0] value);
    int waited;
    waited = 0;
    evt_in_valid = 1'b0;
    while (credits < 1 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (credits < 1) begin
      fail("credits", "no event credit came back in 1000 cycles");
      return;
    end
    evt_in_valid = 1'b1;
    evt_in_data = {CLUSTER, TILE, index, value};
    @(negedge clk_core);
    evt_in_valid = 1'b0;
    if (!expected.exists(int'(index))) begin
      expected[int'(index)] = '0;
    end
    if (cfg_mode == MODE_MIN) begin
      if (value < expected[int'(index)]) begin
        expected[int'(index)] = value;
      end
    end else begin
      expected[int'(index)] = (31'(expected[int'(index)]) + 31'(value) > 31'(VALUE_MAX)) ? VALUE_MAX
                                : expected[int'(index)] + value;
    end
  endtask

  task automatic vacc(input logic write, input logic [10:0] index, input logic [63:0] data, output logic [63:0] result);
    int waited;
    vacc_valid = 1'b1;
    vacc_write = write;
    vacc_index = index;
    vacc_wdata = data;
    @(negedge clk_core);
    vacc_valid = 1'b0;
    waited = 0;
    while (vacc_done !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail("access", $sformatf("record access to index %0d never completed", index));
    end
    result = vacc_rdata;
  endtask

  task automatic write_value(input logic [10:0] index, input logic [29:0] value);
    logic [63:0] unused;
    vacc(1'b1, index, {value, 34'd0}, unused);
    expected[int'(index)] = value;
  endtask

  // Waits for stat_drained and returns the cycles it took.
  task automatic wait_drained(input string step, output int waited);
    waited = 0;
    while (stat_drained !== 1'b1 && waited < DRAIN_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (stat_drained !== 1'b1) begin
      fail("drained_rises", $sformatf("%s: stat_drained still low %0d cycles after the last event", step, DRAIN_LIMIT));
    end
  endtask

  task automatic wait_idle(input string step);
    int waited;
    waited = 0;
    while (stat_idle !== 1'b1 && waited < DRAIN_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (stat_idle !== 1'b1) begin
      fail("idle_rises", $sformatf("%s: stat_idle still low after %0d cycles (stat_drained %b stat_pending %0d)", step, DRAIN_LIMIT,
                     stat_drained, stat_pending));
    end
  endtask

  // Reads every record with an expected value, compares the value and counts pending bits. In MIN mode a lowered
  // record may be left pending when the generator's register is taken, and the sweep is off, so the bench writes it
  // back without the pending bit to let the tile go idle.
  task automatic check_records(input string step);
    logic [63:0] record;
    int wrong;
    int pending;
    int lowered [$];
    wrong = 0;
    pending = 0;
    foreach (expected[index]) begin
      vacc(1'b0, 11'(index), '0, record);
      if (record[63:34] !== expected[index] || record[31:0] !== 32'd0) begin
        wrong++;
        fail("records", $sformatf("%s: record %0d is value %0d beat %0d degree %0d, expected value %0d", step, index,
                       record[63:34], record[31:10], record[9:0], expected[index]));
      end
      if (record[33] === 1'b1) begin
        pending++;
        lowered.push_back(index);
      end
    end
    repeat (4) @(negedge clk_core);
    if (int'(stat_pending) != pending) begin
      fail("pending", $sformatf("%s: stat_pending %0d with %0d records read back pending", step, stat_pending, pending));
    end
    $display("%s: %0d records read, %0d wrong, %0d pending", step, expected.size(), wrong, pending);
    foreach (lowered[i]) begin
      write_value(11'(lowered[i]), expected[lowered[i]]);
    end
    repeat (4) @(negedge clk_core);
    if (stat_pending !== 12'd0) begin
      fail("pending", $sformatf("%s: stat_pending %0d after the pending records were written back", step, stat_pending));
    end
  endtask

  // indices that share one bin
  task automatic same_bin(input logic [7:0] bin, output logic [10:0] indices [8]);
    int found;
    found = 0;
    for (int index = 0; index < 2048 && found < 8; index++) begin
      if (bin_of(11'(index)) == bin) begin
        indices[found] = 11'(index);
        found++;
      end
    end
  endtask

  function automatic logic [29:0] random_value(input int limit);
    return 30'($urandom_range(limit));
  endfunction

  // stimulus
  initial begin
    logic [10:0] min_bin [8];
    logic [10:0] add_bin [8];
    logic [10:0] others [4];
    logic [63:0] record;
    int waited;
    int drained_cycle;

    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    rst_n = 1'b1;
    cfg_run = 1'b0;
    cfg_mode = MODE_MIN;
    cfg_edge_base = '0;
    vacc_valid = 1'b0;
    vacc_write = 1'b0;
    vacc_index = '0;
    vacc_wdata = '0;
    evt_in_valid = 1'b0;
    evt_in_data = '0;
    lane_out_ready = '0;
    edge_req_ready = 1'b0;
    edge_rsp_valid = 1'b0;
    edge_rsp_data = '0;
    edge_rsp_error = 1'b0;
    edge_rsp_last = 1'b0;
    bist_run = 1'b0;
    bist_sel = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    same_bin(8'h5a, min_bin);
    same_bin(8'ha3, add_bin);
    others[0] = 11'd17;
    others[1] = 11'd600;
    others[2] = 11'd1301;
    others[3] = 11'd2047;

    // reset and record clear
    @(negedge clk_core);
    reset_tile(8);
    wait_drained("record clear", waited);
    drained_cycle = released_cycles;
    $display("stat_drained rose %0d cycles after reset", drained_cycle);
    if (drained_cycle > CLEAR_CYCLES + 8) begin
      fail("drained_after_clear", $sformatf("stat_drained rose %0d cycles after reset, the clear takes %0d", drained_cycle, CLEAR_CYCLES));
    end
    wait_idle("record clear");
    repeat (16) @(negedge clk_core);
    if (stat_drained !== 1'b1 || stat_idle !== 1'b1) begin
      fail("drained_when_empty", "empty tile not drained and idle");
    end

    // MIN mode, one bin overfilled
    cfg_mode = MODE_MIN;
    foreach (min_bin[i]) begin
      write_value(min_bin[i], 30'd1000);
    end
    foreach (others[i]) begin
      write_value(others[i], 30'd1000);
    end
    repeat (4) @(negedge clk_core);
    foreach (min_bin[i]) begin
      send_event(min_bin[i], random_value(1999));
    end
    send_event(min_bin[0], random_value(1999));
    send_event(min_bin[0], random_value(1999));
    send_event(min_bin[5], 30'd3);
    foreach (others[i]) begin
      send_event(others[i], random_value(1999));
      send_event(min_bin[7 - i], random_value(1999));
    end
    wait_drained("MIN events", waited);
    $display("MIN events: stat_drained rose %0d cycles after the last event", waited);
    check_records("MIN events");
    wait_idle("MIN events");

    // record write while events are held
    foreach (min_bin[i]) begin
      send_event(min_bin[i], random_value(999));
    end
    if (stat_drained !== 1'b0) begin
      fail("drained_low_after_event", "stat_drained high right after eight events were sent");
    end
    write_value(others[2], 30'd777);
    if (events_held != 0 && stat_drained !== 1'b0) begin
      fail("drained_low_with_credits_out", "stat_drained high after a record write with events held");
    end
    send_event(others[2], 30'd500);
    send_event(min_bin[3], 30'd0);
    wait_drained("write with events held", waited);
    check_records("write with events held");
    wait_idle("write with events held");

    // ADD mode, one bin overfilled and a saturating sum
    cfg_mode = MODE_ADD;
    repeat (4) @(negedge clk_core);
    expected.delete();
    foreach (add_bin[i]) begin
      write_value(add_bin[i], random_value(1000));
    end
    write_value(others[0], VALUE_MAX - 30'd100);
    write_value(others[1], 30'd0);
    repeat (4) @(negedge clk_core);
    for (int round = 0; round < 3; round++) begin
      foreach (add_bin[i]) begin
        send_event(add_bin[i], random_value(1 << 20));
      end
    end
    send_event(add_bin[2], 30'd5);
    send_event(add_bin[2], 30'd6);
    send_event(add_bin[2], 30'd7);
    send_event(others[0], 30'd60);
    send_event(others[0], 30'd60);
    send_event(others[1], VALUE_MAX);
    send_event(others[1], 30'd1);
    wait_drained("ADD events", waited);
    $display("ADD events: stat_drained rose %0d cycles after the last event", waited);
    check_records("ADD events");
    wait_idle("ADD events");

    // core reset with events held
    foreach (add_bin[i]) begin
      send_event(add_bin[i], 30'd9);
    end
    reset_tile(8);
    cfg_mode = MODE_MIN;
    wait_drained("reset with events held", waited);
    $display("stat_drained rose %0d cycles after the reset with events held", released_cycles);
    wait_idle("reset with events held");
    foreach (expected[index]) begin
      expected[index] = '0;
    end
    check_records("reset with events held");
    repeat (16) @(negedge clk_core);
    if (stat_drained !== 1'b1 || stat_idle !== 1'b1) begin
      fail("drained_when_empty", "tile not drained and idle at the end");
    end

    if (failures > 0) begin
      foreach (check_failures[check]) begin
        $display("%s: %0d failures", check, check_failures[check]);
      end
      $display("BENCH FAIL (%0d)", failures);
      $error("%0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
