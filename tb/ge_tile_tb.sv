// Self-checking testbench of one tile against the reference model's cases
`timescale 1ps / 1ps

module ge_tile_tb;

  localparam int TILE = 5;
  localparam int CLUSTER = 3;
  localparam int EDGE_LATENCY = 40;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int CLEAR_CYCLES = 257;
  // Full bins hold 1,024 entries, which drain one a cycle.
  localparam int DRAIN_CYCLES = 1500;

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

  // bench controls
  logic hold_lanes;
  int send_stall_percent;
  int lane_stall_percent;
  int edge_latency;
  int outstanding;
  int beats_sent;
  int error_beats;
  int failures;
  string test;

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

  ge_tb_case u_case ();

  ge_tb_tile_crossbar #(
    .TILE    (TILE),
    .CLUSTER (CLUSTER)
  ) u_crossbar (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .hold_lanes         (hold_lanes),
    .send_stall_percent (send_stall_percent),
    .lane_stall_percent (lane_stall_percent),
    .evt_in_valid       (evt_in_valid),
    .evt_in_data        (evt_in_data),
    .evt_in_ready       (evt_in_ready),
    .lane_out_valid     (lane_out_valid),
    .lane_out_data      (lane_out_data),
    .lane_out_ready     (lane_out_ready)
  );

  ge_tb_edge_responder u_edges (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .latency     (edge_latency),
    .req_valid   (edge_req_valid),
    .req_addr    (edge_req_addr),
    .req_len     (edge_req_len),
    .req_ready   (edge_req_ready),
    .rsp_valid   (edge_rsp_valid),
    .rsp_data    (edge_rsp_data),
    .rsp_error   (edge_rsp_error),
    .rsp_last    (edge_rsp_last),
    .outstanding (outstanding),
    .beats_sent  (beats_sent),
    .error_beats (error_beats)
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
    $error("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // The tile may report idle only when no edge beat it asked for is still owed.
  // A request is seen here a cycle after the tile sent it, so allow three cycles.
  int idle_with_reads;
  always @(posedge clk_core) begin
    if (rst_n && stat_idle === 1'b1 && outstanding > 0) begin
      idle_with_reads <= idle_with_reads + 1;
    end else begin
      idle_with_reads <= 0;
    end
    if (idle_with_reads == 3) begin
      fail($sformatf("stat_idle high with %0d edge reads outstanding", outstanding));
    end
  end

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    failures++;
  endtask

  // A tile with nothing to do sends nothing.
  logic watch_quiet;
  always @(posedge clk_core) begin
    if (watch_quiet && (lane_out_valid !== 2'b00 || edge_req_valid !== 1'b0)) begin
      fail($sformatf("tile sends after reset with nothing to do (lane_out_valid %b edge_req_valid %b)", lane_out_valid,
                     edge_req_valid));
    end
  end

  // stat_drained

  // An event counts as taken only when rst_n was also high at the edge
  // before, because the tile registers rst_n once more and drops an event
  // that meets its own reset. A credit comes back when the event moves on
  // into the coalescer, where it is still held, so the held count is judged
  // one cycle late.
  logic rst_n_last;
  logic event_taken;
  logic [1:0] event_history;
  int events_held;
  logic events_were_held;
  int reset_edges = 0;
  logic reset_applied = 1'b0;
  int clear_left;
  int quiet_cycles;
  logic bist_run_last;
  longint bist_end_cycle;
  int drained_errors = 0;

  assign event_taken = rst_n && rst_n_last && evt_in_valid === 1'b1;

  always @(posedge clk_core) begin
    rst_n_last <= rst_n;
    bist_run_last <= bist_run;
    if (bist_run_last && !bist_run) begin
      bist_end_cycle <= cycle;
    end
    if (!rst_n) begin
      reset_edges <= (reset_edges < 8) ? reset_edges + 1 : reset_edges;
      event_history <= '0;
      events_held <= 0;
      events_were_held <= 1'b0;
      clear_left <= CLEAR_CYCLES;
      quiet_cycles <= 0;
    end else begin
      reset_edges <= 0;
      event_history <= {event_history[0], event_taken};
      events_held <= events_held + int'(event_taken) - int'(evt_in_ready === 1'b1 && events_held != 0);
      events_were_held <= events_held != 0;

      // BIST that takes the RAMs during the clear starts it over once bist_run
      // falls. A BIST start in the clear's last few cycles may come too late,
      // so it is not taken as a restart.
      if (bist_run && clear_left > 8) begin
        clear_left <= CLEAR_CYCLES;
      end else if (clear_left > 0) begin
        clear_left <= clear_left - 1;
      end

      if (event_taken || bist_run) begin
        quiet_cycles <= 0;
      end else if (quiet_cycles < DRAIN_CYCLES) begin
        quiet_cycles <= quiet_cycles + 1;
      end
    end
    if (reset_edges >= 2) begin
      reset_applied <= 1'b1;
    end
  end

  task automatic drained_fail(input string message);
    drained_errors++;
    if (drained_errors <= 10) begin
      fail($sformatf("cycle %0d: %s", cycle, message));
    end else begin
      failures++;
    end
  endtask

  // The tile's reset reaches its output registers at the second edge.
  always @(posedge clk_core) begin
    if (reset_edges >= 2 && stat_drained !== 1'b0) begin
      drained_fail($sformatf("stat_drained %b in reset", stat_drained));
    end
    if (rst_n && reset_applied) begin
      if ($isunknown(stat_drained)) begin
        drained_fail("stat_drained unknown after reset");
      end
      if (clear_left > 0 && stat_drained !== 1'b0) begin
        drained_fail($sformatf("stat_drained high with the record clear %0d cycles from its end", clear_left));
      end
      if (event_history[1] && stat_drained !== 1'b0) begin
        drained_fail("stat_drained high two cycles after an event was taken");
      end
      if (events_were_held && stat_drained !== 1'b0) begin
        drained_fail($sformatf("stat_drained high with %0d events not yet credited", events_held));
      end
      if (stat_idle === 1'b1 && stat_drained !== 1'b1) begin
        drained_fail("stat_idle high with stat_drained low");
      end
      if (clear_left == 0 && quiet_cycles >= DRAIN_CYCLES && stat_drained !== 1'b1) begin
        drained_fail($sformatf("stat_drained still low %0d cycles after the last event", DRAIN_CYCLES));
      end
    end
  end

  // resets and host access

  task automatic reset_tile(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_n <= 1'b1;
    // the tile registers rst_n twice before its logic leaves reset
    repeat (2) @(negedge clk_core);
  endtask

  task automatic vacc(input logic write, input logic [10:0] index, input logic [63:0] data, output logic [63:0] result);
    int waited;
    vacc_valid <= 1'b1;
    vacc_write <= write;
    vacc_index <= index;
    vacc_wdata <= data;
    @(negedge clk_core);
    vacc_valid <= 1'b0;
    waited = 0;
    while (vacc_done !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("record access to index %0d never completed", index));
    end
    result = vacc_rdata;
  endtask

  task automatic write_record(input logic [10:0] index, input logic [63:0] record);
    logic [63:0] unused;
    vacc(1'b1, index, record, unused);
  endtask

  task automatic read_record(input logic [10:0] index, output logic [63:0] record);
    vacc(1'b0, index, '0, record);
  endtask

  // BIST: every run starts with a clean March test, which also leaves every
  // SRAM word zero, so untouched records read as value 0, not pending, degree 0.
  task automatic run_bist(input logic [11:0] fail_macros, input int fail_addr, input int fail_bit);
    int waited;
    bist_run <= 1'b1;
    bist_sel <= 4'd0;

    // The first March element only writes, so a flag seen during it is left
    // over from an earlier run.
    repeat (16) @(negedge clk_core);
    if (bist_fail !== 12'd0 || bist_done !== 1'b0) begin
      fail($sformatf("BIST flags %03h done %b at the start of a run", bist_fail, bist_done));
    end

    waited = 16;
    do begin
      @(negedge clk_core);
      waited++;
    end while (bist_done !== 1'b1 && waited < 100000);
    if (waited >= 100000) begin
      fail("BIST did not finish");
    end
    $display("BIST done after %0d cycles, fail flags %03h", waited, bist_fail);
    for (int macro = 0; macro < 12; macro++) begin
      logic expected;
      expected = fail_macros[macro];
      bist_sel <= 4'(macro);
      repeat (4) @(negedge clk_core);
      if (bist_fail[macro] !== expected) begin
        fail($sformatf("BIST macro %0d fail flag %b, expected %b", macro, bist_fail[macro], expected));
      end
      if (expected) begin
        $display("BIST macro %0d failed at address %0d bit %0d", macro, bist_fail_addr, bist_fail_bit);
        if (bist_fail_addr !== 8'(fail_addr) || bist_fail_bit !== 7'(fail_bit)) begin
          fail($sformatf("BIST macro %0d reports address %0d bit %0d, expected %0d and %0d", macro,
                         bist_fail_addr, bist_fail_bit, fail_addr, fail_bit));
        end
      end
    end
    bist_run <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (bist_done !== 1'b0 && waited < 100);
    if (waited >= 100) begin
      fail("bist_done did not fall after bist_run");
    end
    repeat (4) @(negedge clk_core);
  endtask

  // case set-up, traffic and checks

  // An MBIST run must be followed by a reset before functional use, and the
  // reset's record clear keeps stat_idle low until it ends.
  task automatic wait_clear();
    int waited;
    waited = 0;
    while (stat_idle !== 1'b1 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (stat_idle !== 1'b1) begin
      fail("stat_idle still low 400 cycles after reset");
    end
  endtask

  task automatic start_case(input string name);
    logic [63:0] record;
    int pending;
    reset_tile(8);
    run_bist('0, 0, 0);
    reset_tile(8);
    wait_clear();
    u_case.load(name);
    u_edges.u_store.load(name, u_case.edge_base, u_case.error_beat_count);
    cfg_mode <= u_case.mode[0];
    cfg_edge_base <= u_case.edge_base;
    cfg_run <= 1'b0;
    @(negedge clk_core);
    pending = 0;
    for (int i = 0; i < u_case.record_count; i++) begin
      record = u_case.records[i][63:0];
      write_record(u_case.records[i][74:64], record);
      pending += int'(record[33]);
    end
    repeat (4) @(negedge clk_core);
    if (int'(stat_pending) != pending) begin
      fail($sformatf("stat_pending %0d after writing %0d pending records", stat_pending, pending));
    end
  endtask

  task automatic send_events();
    for (int i = 0; i < u_case.event_count; i++) begin
      u_crossbar.push(u_case.events[i]);
    end
  endtask

  task automatic wait_quiet(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (stat_idle === 1'b1 && u_crossbar.empty() && outstanding == 0 && !evt_in_valid && lane_out_valid == 2'b00) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 32) begin
      fail($sformatf("tile not idle after %0d cycles (stat_idle %b, pending %0d, reads %0d)", limit, stat_idle,
                     stat_pending, outstanding));
    end
  endtask

  task automatic check_records();
    logic [63:0] record;
    logic [63:0] expected;
    int wrong;
    wrong = 0;
    for (int i = 0; i < u_case.expect_count; i++) begin
      expected = u_case.expect_records[i][63:0];
      read_record(u_case.expect_records[i][74:64], record);
      // bit 32 is reserved and not compared
      if ((record & ~64'h1_0000_0000) !== (expected & ~64'h1_0000_0000)) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s: record %0d is value %0d pending %b beat %0d degree %0d, expected value %0d pending %b beat %0d degree %0d",
                         u_case.name, u_case.expect_records[i][74:64], record[63:34], record[33], record[31:10],
                         record[9:0], expected[63:34], expected[33], expected[31:10], expected[9:0]));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d records wrong", u_case.name, wrong, u_case.expect_count));
    end else begin
      $display("%s: %0d records match the model", u_case.name, u_case.expect_count);
    end
  endtask

  task automatic check_remote();
    int expected [logic [47:0]];
    logic [47:0] least [logic [17:0]];
    logic [29:0] seen_least [logic [17:0]];
    logic [47:0] word;
    int wrong;
    wrong = 0;
    if (u_case.remote_least == 0) begin
      for (int i = 0; i < u_case.remote_count; i++) begin
        word = u_case.remote[i][47:0];
        expected[word] = expected.exists(word) ? expected[word] + 1 : 1;
      end
      foreach (u_crossbar.remote[i]) begin
        word = u_crossbar.remote[i];
        if (!expected.exists(word) || expected[word] == 0) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: unexpected remote event to %05h value %0d", u_case.name, word[47:30], word[29:0]));
          end
        end else begin
          expected[word]--;
        end
      end
      foreach (expected[key]) begin
        if (expected[key] > 0) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: missing remote event to %05h value %0d", u_case.name, key[47:30], key[29:0]));
          end
        end
      end
    end else begin
      // MIN mode with order-dependent counts: every destination must see its
      // least value exactly, and nothing below it
      for (int i = 0; i < u_case.remote_count; i++) begin
        least[u_case.remote[i][47:30]] = u_case.remote[i][47:0];
      end
      foreach (u_crossbar.remote[i]) begin
        word = u_crossbar.remote[i];
        if (!least.exists(word[47:30]) || word[29:0] < least[word[47:30]][29:0]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: remote event to %05h value %0d below the model's least", u_case.name, word[47:30], word[29:0]));
          end
        end else if (!seen_least.exists(word[47:30]) || word[29:0] < seen_least[word[47:30]]) begin
          seen_least[word[47:30]] = word[29:0];
        end
      end
      foreach (least[key]) begin
        if (!seen_least.exists(key) || seen_least[key] != least[key][29:0]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: remote vertex %05h never got its least value %0d", u_case.name, key, least[key][29:0]));
          end
        end
      end
    end
    if (wrong == 0) begin
      $display("%s: %0d remote events match the model", u_case.name, u_crossbar.remote.size());
    end
  endtask

  task automatic check_counts(input int lane_events, input int beats, input int errors);
    if (u_case.counter_checked[6] && u_case.counter_value[6] != 32'(lane_events)) begin
      fail($sformatf("%s: %0d lane events, model %0d", u_case.name, lane_events, u_case.counter_value[6]));
    end
    if (u_case.counter_checked[7] && u_case.counter_value[7] != 32'(beats)) begin
      fail($sformatf("%s: %0d edge beats, model %0d", u_case.name, beats, u_case.counter_value[7]));
    end
    if (u_case.counter_checked[5] && u_case.counter_value[5] != 32'(errors)) begin
      fail($sformatf("%s: %0d error beats, model %0d", u_case.name, errors, u_case.counter_value[5]));
    end
    if (stat_pending !== 12'd0) begin
      fail($sformatf("%s: stat_pending %0d at the end", u_case.name, stat_pending));
    end
    $display("%s: %0d lane events, %0d edge beats, %0d error beats", u_case.name, lane_events, beats, errors);
  endtask

  // one whole case: set-up, events, end of run, checks
  task automatic run_case(input string name, input int limit);
    int lane_base;
    int beat_base;
    int error_base;
    start_case(name);
    u_crossbar.remote.delete();
    lane_base = u_crossbar.lane_events;
    beat_base = beats_sent;
    error_base = error_beats;
    cfg_run <= 1'b1;
    send_events();
    wait_quiet(limit);
    check_records();
    check_remote();
    check_counts(u_crossbar.lane_events - lane_base, beats_sent - beat_base, error_beats - error_base);
  endtask

  // runs

  // Workload: a strided stream of distinct vertices in ADD mode. Every event is
  // accepted in the cycle it is sent, so events_per_cycle is the send rate
  // between two marked events. No vertex propagates and none repeats within
  // 2,048 events, so every event ends as exactly one record update.
  //
  // We send the stream in two parts of 1,024 and 3,072 events, each from an
  // idle tile, and time each from its first send until the tile reports idle.
  // The pipeline fill and the tail after the last send cost both parts the
  // same, so drains_per_cycle is the difference in events over the difference
  // in cycles, the rate of the 2,048 events in the middle of the longer part.
  // Evictions update records too, and count here as drains because the ports
  // show no difference.
  task automatic test_workload();
    int split;
    longint start_cycle;
    longint part_cycles [2];
    int part_events [2];
    real events_rate;
    real drains_rate;
    // cfg_run stays low: there is nothing to sweep, and a sweep pass would
    // add to the first part's time alone
    start_case("tile_stream");
    split = 0;
    while (split < u_case.event_count && u_case.events[split][79:76] != 4'd3) begin
      split++;
    end
    part_events[0] = split;
    part_events[1] = u_case.event_count - split;
    if (part_events[1] <= part_events[0]) begin
      fail($sformatf("tile_stream parts of %0d and %0d events", part_events[0], part_events[1]));
      return;
    end
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < part_events[part]; i++) begin
        u_crossbar.push(u_case.events[part * split + i]);
      end
      @(negedge clk_core);
      start_cycle = cycle;
      wait_quiet(20000);
      // wait_quiet needs 32 idle cycles in a row
      part_cycles[part] = cycle - 32 - start_cycle;
    end
    events_rate = real'(u_crossbar.marker_sent[2] - u_crossbar.marker_sent[1])
                  / real'(u_crossbar.marker_cycle[2] - u_crossbar.marker_cycle[1]);
    drains_rate = real'(part_events[1] - part_events[0]) / real'(part_cycles[1] - part_cycles[0]);
    $display("stream parts of %0d and %0d events took %0d and %0d cycles to idle", part_events[0], part_events[1],
             part_cycles[0], part_cycles[1]);
    $display("FIGURE events_per_cycle %0.3f", events_rate);
    $display("FIGURE drains_per_cycle %0.3f", drains_rate);
    if (events_rate < 0.995) begin
      fail($sformatf("events_per_cycle %0.3f below 1.0", events_rate));
    end
    if (drains_rate < 0.995) begin
      fail($sformatf("drains_per_cycle %0.3f below 1.0", drains_rate));
    end
    check_records();
    check_counts(0, 0, 0);
  endtask

  // R2: 200 back-to-back events for one vertex whose bin is full
  task automatic test_bins();
    real hot_rate;
    run_case("tile_bins_add", 50000);
    start_case("tile_bins_min");
    u_crossbar.remote.delete();
    cfg_run <= 1'b1;
    send_events();
    wait_quiet(50000);
    hot_rate = real'(u_crossbar.marker_sent[2] - u_crossbar.marker_sent[1])
               / real'(u_crossbar.marker_cycle[2] - u_crossbar.marker_cycle[1]);
    $display("FIGURE hot_vertex_events_per_cycle %0.3f", hot_rate);
    if (hot_rate < 0.95) begin
      fail($sformatf("hot vertex stream accepted at %0.3f a cycle", hot_rate));
    end
    check_records();
    check_counts(0, 0, 0);
  endtask

  // R1: lanes held off while a full bin of one record bank is lowered again and again
  task automatic test_hold();
    int lane_base;
    int beat_base;
    start_case("tile_hold");
    u_crossbar.remote.delete();
    lane_base = u_crossbar.lane_events;
    beat_base = beats_sent;
    hold_lanes <= 1'b1;
    cfg_run <= 1'b1;
    send_events();
    fork
      begin
        wait (u_crossbar.sent == u_case.event_count);
      end
      begin
        repeat (20000) @(negedge clk_core);
        fail("tile stopped taking events while its lanes were held");
      end
    join_any
    disable fork;
    $display("all %0d events taken with the lanes held, at cycle %0d; %0d records pending", u_case.event_count,
             cycle, stat_pending);
    repeat (2000) @(negedge clk_core);
    if (stat_idle === 1'b1) begin
      fail("tile idle while its lanes are held with work left");
    end
    if (stat_drained !== 1'b1) begin
      fail("stat_drained low with every event applied and the lanes held");
    end
    hold_lanes <= 1'b0;
    wait_quiet(100000);
    check_records();
    check_remote();
    check_counts(u_crossbar.lane_events - lane_base, beats_sent - beat_base, 0);
  endtask

  // host record access while the sweep runs
  task automatic test_access();
    logic [63:0] record;
    logic [63:0] written [int];
    int pending;
    start_case("tile_sweep");
    u_crossbar.remote.delete();

    // a pending write adds to stat_pending, and its overwrite takes it away
    pending = int'(stat_pending);
    write_record(11'd2000, {30'd55, 1'b1, 1'b0, 22'd0, 10'd0});
    repeat (4) @(negedge clk_core);
    if (int'(stat_pending) != pending + 1) begin
      fail($sformatf("stat_pending %0d after a pending write, expected %0d", stat_pending, pending + 1));
    end
    write_record(11'd2000, {30'd56, 1'b0, 1'b0, 22'd0, 10'd0});
    repeat (4) @(negedge clk_core);
    if (int'(stat_pending) != pending) begin
      fail($sformatf("stat_pending %0d after clearing a pending record, expected %0d", stat_pending, pending));
    end

    cfg_run <= 1'b1;
    for (int i = 0; i < 40; i++) begin
      int index;
      index = 1900 + 3 * i;
      record = {30'(i * 1000 + 7), 1'b0, 1'b0, 22'(i), 10'd0};
      write_record(11'(index), record);
      written[index] = record;
      read_record(11'(1900 + 3 * (i / 2)), record);
      if (record !== written[1900 + 3 * (i / 2)]) begin
        fail($sformatf("record %0d read %h during the sweep, written %h", 1900 + 3 * (i / 2), record,
                       written[1900 + 3 * (i / 2)]));
      end
    end
    wait_quiet(50000);
    check_records();
    check_remote();
    foreach (written[index]) begin
      read_record(11'(index), record);
      if (record !== written[index]) begin
        fail($sformatf("record %0d read %h, written %h", index, record, written[index]));
      end
    end
    check_saturation();
    check_sweep_beside_updates();
  endtask

  // A pending record swept in MIN mode sends sat(r + w) on each edge. Its edge
  // list is placed in an unused beat of the edge image, with one edge that
  // saturates and one that just does not.
  localparam int SATURATION_BEAT = 4000;
  localparam logic [10:0] SATURATION_INDEX = 11'd1500;
  localparam logic [29:0] SATURATION_VALUE = 30'h3FFF_FFF0;

  task automatic check_saturation();
    logic [63:0] record;
    logic [47:0] expected [2];
    logic [17:0] destination [2];
    logic [13:0] weight [2];
    logic [1:0] seen;
    destination = '{{4'(CLUSTER), 3'(TILE - 3), 11'd77}, {4'(CLUSTER + 6), 3'd0, 11'd5}};
    weight = '{14'd14, 14'd9000};
    expected = '{{destination[0], SATURATION_VALUE + 30'(weight[0])}, {destination[1], 30'h3FFF_FFFF}};
    u_edges.u_store.memory[SATURATION_BEAT] = {192'd0, weight[1], destination[1], weight[0], destination[0]};
    u_crossbar.remote.delete();
    cfg_mode <= 1'b0;
    cfg_run <= 1'b1;
    write_record(SATURATION_INDEX, {SATURATION_VALUE, 1'b1, 1'b0, 22'(SATURATION_BEAT), 10'd2});
    wait_quiet(5000);
    seen = '0;
    foreach (u_crossbar.remote[i]) begin
      if (u_crossbar.remote[i] === expected[0] && !seen[0]) begin
        seen[0] = 1'b1;
      end else if (u_crossbar.remote[i] === expected[1] && !seen[1]) begin
        seen[1] = 1'b1;
      end else begin
        fail($sformatf("saturation: unexpected event to %05h value %h", u_crossbar.remote[i][47:30],
                       u_crossbar.remote[i][29:0]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (!seen[k]) begin
        fail($sformatf("saturation: no event to %05h value %h", expected[k][47:30], expected[k][29:0]));
      end
    end
    read_record(SATURATION_INDEX, record);
    if (record !== {SATURATION_VALUE, 1'b0, 1'b0, 22'(SATURATION_BEAT), 10'd2}) begin
      fail($sformatf("saturation: swept record reads %h", record));
    end
    $display("saturation: %0d remote events, values %h and %h", u_crossbar.remote.size(), expected[0][29:0],
             expected[1][29:0]);
  endtask

  // A sweep read that clears a pending bit leaves its buffer entry dirty, and
  // an update of the bank's other entry that reaches the modify stage in the
  // next cycle changes it while the first one goes back to the RAM. To line
  // these up we keep pending records of degree 0 in the low words of record
  // bank 0, and send ADD events with random gaps to both records of a few of
  // its high words, in several rounds.
  localparam int SWEEP_WORDS = 120;
  localparam int HOT_WORDS = 4;
  localparam int HOT_EVENTS = 400;
  localparam int GAP_MAX = 10;
  localparam int SWEEP_ROUNDS = 8;

  task automatic check_sweep_beside_updates();
    logic [10:0] index;
    logic [29:0] value;
    logic [63:0] record;
    logic [29:0] expected [int];
    int wrong;
    cfg_run <= 1'b0;
    cfg_mode <= 1'b1;
    wrong = 0;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int i = 0; i < 2 * SWEEP_WORDS; i++) begin
        write_record(index_of({1'(i % 2), 8'(i / 2), 2'd0}), {30'(i + 1), 1'b1, 1'b0, 22'd0, 10'd0});
      end
      for (int i = 0; i < 2 * HOT_WORDS; i++) begin
        index = index_of({1'(i % 2), 8'(SWEEP_WORDS + i / 2), 2'd0});
        expected[int'(index)] = 30'($urandom_range(1000));
        write_record(index, {expected[int'(index)], 34'd0});
      end

      cfg_run <= 1'b1;
      for (int i = 0; i < HOT_EVENTS; i++) begin
        index = index_of({1'($urandom_range(1)), 8'(SWEEP_WORDS + $urandom_range(HOT_WORDS - 1)), 2'd0});
        value = 30'($urandom_range(1, 4095));
        expected[int'(index)] += value;
        u_crossbar.push({4'd0, 12'($urandom_range(GAP_MAX)), 16'd0, 4'(CLUSTER), 3'(TILE), index, value});
      end
      wait_quiet(20000);
      cfg_run <= 1'b0;

      for (int i = 0; i < 2 * SWEEP_WORDS; i++) begin
        index = index_of({1'(i % 2), 8'(i / 2), 2'd0});
        read_record(index, record);
        if (record !== {30'(i + 1), 34'd0}) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("sweep beside updates: swept record %0d reads %h", index, record));
          end
        end
      end
      foreach (expected[position]) begin
        read_record(11'(position), record);
        if (record !== {expected[position], 34'd0}) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("sweep beside updates: record %0d reads value %0d pending %b, expected value %0d", position,
                           record[63:34], record[33], expected[position]));
          end
        end
      end
    end
    $display("sweep beside updates: %0d rounds, %0d records wrong", SWEEP_ROUNDS, wrong);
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

  // Reset in mid-traffic with the lanes held, once lane 0 has spent all its
  // credits and the generator is stalled behind it. After the reset the tile
  // must send nothing, keep stat_idle low while it clears its records, and
  // answer an access made in the first cycle with the cleared record. Events
  // sent during the clear wait for it and are then added to the cleared
  // records in ADD mode, which are read back as soon as stat_drained rises.
  // They go to the eight vertices of one bin, so that the evictions back up
  // and the input queue fills. Then a whole run.
  localparam logic [7:0] CLEAR_BIN = 8'h5A;
  localparam int CLEAR_EVENTS = 32;

  task automatic test_reset();
    logic [63:0] record;
    int wrong;
    int sent_before;
    int waited;
    start_case("tile_hold");
    hold_lanes <= 1'b1;
    cfg_run <= 1'b1;
    send_events();
    fork
      begin
        wait (u_crossbar.lane_buffer[0].size() == 4);
      end
      begin
        repeat (5000) @(negedge clk_core);
        fail("lane 0 never used all its credits");
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk_core);
    $display("reset at cycle %0d with %0d reads outstanding, %0d and %0d events held in the lane buffers", cycle,
             outstanding, u_crossbar.lane_buffer[0].size(), u_crossbar.lane_buffer[1].size());
    rst_n <= 1'b0;
    repeat (3) @(negedge clk_core);
    watch_quiet = 1'b1;
    repeat (5) @(negedge clk_core);
    hold_lanes <= 1'b0;
    cfg_run <= 1'b0;
    rst_n <= 1'b1;
    repeat (2) @(negedge clk_core);
    if (stat_idle !== 1'b0) begin
      fail("stat_idle high while the tile clears its records");
    end
    cfg_mode <= 1'b1;
    sent_before = u_crossbar.sent;
    for (int i = 0; i < CLEAR_EVENTS; i++) begin
      u_crossbar.push({32'd0, 4'(CLUSTER), 3'(TILE), index_of({3'(i % 8), CLEAR_BIN}), 30'(1000 + i)});
    end
    read_record(u_case.records[0][74:64], record);
    if (record !== 64'd0) begin
      fail($sformatf("record %0d read %h right after reset, expected the cleared record", u_case.records[0][74:64],
                     record));
    end
    waited = 0;
    while (u_crossbar.sent != sent_before + CLEAR_EVENTS && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_crossbar.sent != sent_before + CLEAR_EVENTS) begin
      fail($sformatf("only %0d of %0d events sent during the clear were taken", u_crossbar.sent - sent_before, CLEAR_EVENTS));
    end
    $display("%0d events sent during the clear, the last taken at cycle %0d", CLEAR_EVENTS, u_crossbar.last_send_cycle);

    // The bin's records are read as soon as stat_drained rises, and must show every event.
    repeat (4) @(negedge clk_core);
    waited = 4;
    while (stat_drained !== 1'b1 && waited < DRAIN_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    $display("stat_drained rose %0d cycles after the last event was sent", cycle - u_crossbar.last_send_cycle);
    // vertex k gets the events k, k + 8, k + 16 and k + 24, each of value 1000 + i
    for (int vertex = 0; vertex < 8; vertex++) begin
      read_record(index_of({3'(vertex), CLEAR_BIN}), record);
      if (record !== {30'(4048 + 4 * vertex), 34'd0}) begin
        fail($sformatf("record %0d reads %h once drained after events sent during the clear, expected value %0d",
                       index_of({3'(vertex), CLEAR_BIN}), record, 4048 + 4 * vertex));
      end
    end
    wrong = 0;
    for (int i = 1; i < u_case.record_count; i++) begin
      read_record(u_case.records[i][74:64], record);
      if (record !== 64'd0) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%0d records not cleared by the reset", wrong));
    end
    wait_quiet(2000);
    write_record(11'd3, 64'h0000_0004_0000_0000);
    read_record(11'd3, record);
    if (record !== 64'h0000_0004_0000_0000) begin
      fail($sformatf("record written right after reset reads %h", record));
    end
    repeat (8) @(negedge clk_core);
    if (stat_pending !== 12'd0 || stat_idle !== 1'b1) begin
      fail($sformatf("after reset stat_pending %0d stat_idle %b", stat_pending, stat_idle));
    end
    watch_quiet = 1'b0;
    run_case("tile_random_1", 100000);
  endtask

  // MBIST with every macro whose path contains the +sram_fault text made to
  // fail, as the SRAM models pick them. A bin RAM has 128 words of 64 bits.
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
    int waited;
    logic [11:0] macros;
    if (!$value$plusargs("sram_fault=%s", instance_text)
        || !$value$plusargs("sram_fault_addr=%d", address)
        || !$value$plusargs("sram_fault_bit=%d", bit_number)) begin
      fail("bist_fail needs +sram_fault, +sram_fault_addr and +sram_fault_bit");
      return;
    end
    macros = '0;
    for (int n = 0; n < 8; n++) begin
      macros[n] = contains($sformatf("u_coalescer.u_bin_ram_%0d", n), instance_text) && bit_number < 64 && address < 128;
    end
    for (int n = 0; n < 4; n++) begin
      macros[8 + n] = contains($sformatf("u_vertex_update.u_record_ram_%0d", n), instance_text);
    end
    if (macros == '0) begin
      fail($sformatf("no tile macro is named %s", instance_text));
      return;
    end
    $display("BIST expects macros %03h to fail at address %0d bit %0d", macros, address, bit_number);
    reset_tile(8);
    run_bist(macros, address, bit_number);
    run_bist(macros, address, bit_number);

    // a reset clears the results
    reset_tile(8);
    for (int macro = 0; macro < 12; macro++) begin
      bist_sel <= 4'(macro);
      repeat (4) @(negedge clk_core);
      if (bist_fail !== 12'd0 || bist_fail_addr !== 8'd0 || bist_fail_bit !== 7'd0) begin
        fail($sformatf("after reset BIST flags %03h, macro %0d address %0d bit %0d", bist_fail, macro, bist_fail_addr,
                       bist_fail_bit));
      end
    end
    run_bist(macros, address, bit_number);

    // The last BIST run began during the reset's record clear, which starts
    // over once bist_run falls.
    waited = 0;
    while (stat_drained !== 1'b1 && waited < 2 * CLEAR_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    $display("stat_drained rose %0d cycles after bist_run fell", cycle - bist_end_cycle);
    if (stat_drained !== 1'b1 || cycle - bist_end_cycle > CLEAR_CYCLES + 16) begin
      fail($sformatf("stat_drained %b %0d cycles after bist_run fell, the record clear takes %0d", stat_drained,
                     cycle - bist_end_cycle, CLEAR_CYCLES));
    end
  endtask

  initial begin
    int seed;
    rst_n = 1'b0;
    cfg_run = 1'b0;
    cfg_mode = 1'b0;
    cfg_edge_base = '0;
    vacc_valid = 1'b0;
    vacc_write = 1'b0;
    vacc_index = '0;
    vacc_wdata = '0;
    bist_run = 1'b0;
    bist_sel = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    hold_lanes = 1'b0;
    watch_quiet = 1'b0;
    send_stall_percent = 0;
    lane_stall_percent = 0;
    edge_latency = EDGE_LATENCY;
    failures = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (2) @(negedge clk_core);

    case (test)
      "workload": test_workload();
      "modes": begin
        run_case("tile_min_tree", 100000);
        run_case("tile_sweep", 50000);
      end
      "bins": test_bins();
      "hold": test_hold();
      "errors": run_case("tile_errors", 50000);
      "access": test_access();
      "reset": test_reset();
      "bist_fail": test_bist_fail();
      "random": begin
        send_stall_percent = 20;
        lane_stall_percent = 30;
        edge_latency = 20 + seed * 17;
        run_case($sformatf("tile_random_%0d", seed), 150000);
      end
      "case": begin
        string name;
        longint start_cycle;
        int lane_base;
        if (!$value$plusargs("case=%s", name)) begin
          fail("+test=case needs +case=NAME");
        end
        void'($value$plusargs("edge_latency=%d", edge_latency));
        start_cycle = cycle;
        lane_base = u_crossbar.lane_events;
        run_case(name, 200000);
        $display("%0d lane events in %0d cycles, from the first to the last %0d cycles",
                 u_crossbar.lane_events - lane_base, cycle - start_cycle,
                 u_crossbar.last_lane_cycle - u_crossbar.first_lane_cycle);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    failures += u_crossbar.error_count + u_edges.error_count;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
