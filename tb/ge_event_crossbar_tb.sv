// Unit testbench of the event crossbar, driven and judged at its ports
`timescale 1ps / 1ps

module ge_event_crossbar_tb;
  import ge_pkg::*;

  localparam int LANE_SOURCES = TILES * LANES;
  localparam int LINK_SOURCE = LANE_SOURCES;
  localparam int LINK_DESTINATION = TILES;
  localparam logic [3:0] CLUSTER = 4'd6;
  localparam int HALF_PERIOD_PS = 625;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_LIMIT = 20000;
  localparam int SETTLE_CYCLES = 32;
  localparam int REPORT_LIMIT = 30;
  localparam int WATCHDOG_CYCLES = 400000;

  // A lane credit seen in cycle t is spent in cycle t + 3 at the earliest, as in the cluster,
  // where it passes the port register, the tile's input register and the lane's output register.
  localparam int LANE_CREDIT_LOOP = 3;

  // The value field carries the source and a sequence number, so every event is unique.
  localparam int SEQUENCE_W = VALUE_W - 5;

  logic                            clk = 1'b0;
  logic                            rst_n;
  logic [3:0]                      cfg_cluster;
  logic [LANE_SOURCES-1:0]         lane_valid;
  logic [LANE_SOURCES*EVENT_W-1:0] lane_data;
  logic [LANE_SOURCES-1:0]         lane_credit;
  logic                            link_valid;
  logic [EVENT_W-1:0]              link_data;
  logic                            link_ready;
  logic [TILES-1:0]                tile_valid;
  logic [TILES*EVENT_W-1:0]        tile_data;
  logic [TILES-1:0]                tile_credit;
  logic                            out_valid;
  logic [EVENT_W-1:0]              out_data;
  logic                            out_ready;
  logic [4:0]                      accepted_count;
  logic [3:0]                      delivered_count;
  logic                            empty;

  ge_event_crossbar u_crossbar (
    .clk,
    .rst_n,
    .cfg_cluster,
    .lane_valid,
    .lane_data,
    .lane_credit,
    .link_valid,
    .link_data,
    .link_ready,
    .tile_valid,
    .tile_data,
    .tile_credit,
    .out_valid,
    .out_data,
    .out_ready,
    .accepted_count,
    .delivered_count,
    .empty
  );

  always #(HALF_PERIOD_PS) clk = ~clk;

  // run state
  longint cycle;
  int failures;
  int case_failures;
  string case_name;
  int empty_latency;
  logic reset_request;
  int reset_cycles_seen;
  int cycles_since_reset;

  // traffic, set by each case
  logic [EVENT_W-1:0] lane_pending [LANE_SOURCES][$];
  logic [EVENT_W-1:0] link_pending [$];
  int lane_percent;
  int link_percent;
  int out_ready_percent;
  logic out_hold;
  logic [TILES-1:0] credit_hold;
  int credit_delay_min [TILES];
  int credit_delay_max [TILES];

  // lane credit model
  int lane_credits [LANE_SOURCES];
  longint lane_credit_due [LANE_SOURCES][$];
  longint lane_sent [LANE_SOURCES];
  longint lane_returned [LANE_SOURCES];

  // tile model
  int tile_held [TILES];
  longint tile_credit_due [TILES][$];

  // expected events
  typedef struct {
    int source;
    int destination;
    logic [EVENT_W-1:0] word;
  } expected_event_t;

  expected_event_t expected [$];
  int sequence_next [SOURCES];
  int epoch_sequence [SOURCES];
  int events_inside;
  int busy_history [$];
  logic link_taken;
  logic out_waiting;
  logic [EVENT_W-1:0] out_waiting_data;

  // results of the cycle just sampled
  int accepted_now;
  int delivered_now;
  int previous_accepted;
  int previous_delivered;
  logic previous_counted;
  int lane_credits_now;
  int link_accepted_now;
  logic [TILES-1:0] tile_delivered_now;
  logic out_delivered_now;

  // totals
  longint case_sent;
  longint case_received;
  longint case_dropped;
  longint accepted_sum;
  longint delivered_sum;
  longint total_sent;
  longint total_received;
  int cases_run;

  // Expected events stand in one queue in the order taken in. An array of queues would be simpler, but
  // the two-state simulator pushed onto an empty copy of an element whose index it could not bound.
  task automatic expect_event(input int source, input logic [EVENT_W-1:0] word);
    expected_event_t entry;
    entry.source = source;
    entry.destination = destination_of(source, word);
    entry.word = word;
    expected.push_back(entry);
  endtask

  function automatic int expected_count(input int source, input int destination);
    int count;
    count = 0;
    foreach (expected[k]) begin
      count += int'((source < 0 || expected[k].source == source) && expected[k].destination == destination);
    end
    return count;
  endfunction

  task automatic fail(input string message);
    failures++;
    case_failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR: %s cycle %0d: %s", case_name, cycle, message);
    end
  endtask

  function automatic logic chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int source_of(input logic [EVENT_W-1:0] word);
    event_t event_word;
    event_word = word;
    return int'(event_word.value[VALUE_W-1 -: 5]);
  endfunction

  function automatic int sequence_of(input logic [EVENT_W-1:0] word);
    event_t event_word;
    event_word = word;
    return int'(event_word.value[SEQUENCE_W-1:0]);
  endfunction

  // Destination by the routing rule: a link event goes to its tile, a lane event for another cluster to the link
  function automatic int destination_of(input int source, input logic [EVENT_W-1:0] word);
    event_t event_word;
    event_word = word;
    if (source != LINK_SOURCE && event_word.vertex.cluster != CLUSTER) begin
      return LINK_DESTINATION;
    end
    return int'(event_word.vertex.tile);
  endfunction

  // New event from a source to a destination
  function automatic logic [EVENT_W-1:0] make_event(input int source, input int destination);
    event_t event_word;
    event_word.vertex.index = INDEX_W'($urandom);
    if (destination == LINK_DESTINATION) begin
      event_word.vertex.cluster = CLUSTER + 4'($urandom_range(15, 1));
      event_word.vertex.tile = 3'($urandom);
    end else begin
      event_word.vertex.tile = 3'(destination);
      event_word.vertex.cluster = CLUSTER;
      if (source == LINK_SOURCE && chance(30)) begin
        event_word.vertex.cluster = 4'($urandom);
      end
    end
    event_word.value = {5'(source), SEQUENCE_W'(sequence_next[source])};
    sequence_next[source]++;
    return event_word;
  endfunction

  task automatic queue_events(input int source, input int destination, input int count);
    for (int n = 0; n < count; n++) begin
      if (source == LINK_SOURCE) begin
        link_pending.push_back(make_event(source, destination));
      end else begin
        lane_pending[source].push_back(make_event(source, destination));
      end
    end
  endtask

  // Events with destinations drawn at random: a share to one hot tile, a share remote, the rest spread
  task automatic queue_mixed(input int source, input int count, input int hot, input int hot_percent,
                             input int remote_percent);
    int destination;
    for (int n = 0; n < count; n++) begin
      if (source != LINK_SOURCE && chance(remote_percent)) begin
        destination = LINK_DESTINATION;
      end else if (chance(hot_percent)) begin
        destination = hot;
      end else begin
        destination = $urandom_range(TILES - 1, 0);
      end
      queue_events(source, destination, 1);
    end
  endtask

  // Output check
  // The event must be the oldest one still expected from its source at this destination.
  task automatic check_output(input int destination, input logic [EVENT_W-1:0] word);
    int source;
    int oldest;
    int found;
    int older;
    source = source_of(word);
    case_received++;
    if (source >= SOURCES) begin
      fail($sformatf("destination %0d got %h from no source", destination, word));
      return;
    end
    oldest = -1;
    found = -1;
    older = 0;
    foreach (expected[k]) begin
      if (expected[k].source == source && expected[k].destination == destination) begin
        if (oldest < 0) begin
          oldest = k;
        end
        if (found < 0 && expected[k].word !== word) begin
          older++;
        end
      end
      if (found < 0 && expected[k].word === word) begin
        found = k;
      end
    end
    if (found >= 0 && found == oldest) begin
      expected.delete(found);
    end else if (found >= 0 && expected[found].destination == destination) begin
      fail($sformatf("destination %0d got event %0d of source %0d ahead of %0d older ones", destination,
                     sequence_of(word), source, older));
      expected.delete(found);
    end else if (found >= 0) begin
      fail($sformatf("destination %0d got %h from source %0d, which belongs to destination %0d", destination, word,
                     source, expected[found].destination));
      expected.delete(found);
    end else if (sequence_of(word) < epoch_sequence[source]) begin
      fail($sformatf("destination %0d got %h from source %0d, sent before the last reset", destination, word, source));
    end else begin
      fail($sformatf("destination %0d got %h from source %0d, which was never sent or came out before", destination,
                     word, source));
    end
  endtask

  // Empty flag
  // Empty may follow the event count by up to empty_latency cycles: it must be low once events have been inside for
  // empty_latency + 1 cycles running, and high once none has been for as long.
  task automatic check_empty();
    logic all_busy;
    logic all_quiet;
    busy_history.push_back(events_inside > 0);
    if (busy_history.size() > empty_latency + 1) begin
      void'(busy_history.pop_front());
    end
    if (busy_history.size() < empty_latency + 1) begin
      return;
    end
    all_busy = 1'b1;
    all_quiet = 1'b1;
    foreach (busy_history[k]) begin
      all_busy = all_busy & (busy_history[k] != 0);
      all_quiet = all_quiet & (busy_history[k] == 0);
    end
    if (all_busy && empty) begin
      fail($sformatf("empty high with %0d events inside", events_inside));
    end
    if (all_quiet && !empty) begin
      fail("empty low with no event inside");
    end
  endtask

  // Sample the cycle
  task automatic sample();
    int expected_accepted;
    int expected_delivered;
    logic [EVENT_W-1:0] word;

    accepted_now = 0;
    delivered_now = 0;
    lane_credits_now = 0;
    link_accepted_now = 0;
    tile_delivered_now = '0;
    out_delivered_now = 1'b0;
    link_taken = 1'b0;

    // in reset
    // The first cycle of a reset still shows the old registers, so only the counts are taken from it.
    if (rst_n !== 1'b1) begin
      reset_cycles_seen++;
      if (reset_cycles_seen == 1 && previous_counted) begin
        accepted_sum += accepted_count;
        delivered_sum += delivered_count;
      end
      if (reset_cycles_seen > 1 && (tile_valid !== '0 || out_valid !== 1'b0 || lane_credit !== '0)) begin
        fail($sformatf("valid or credit high in reset (tile_valid %b out_valid %b lane_credit %b)", tile_valid,
                       out_valid, lane_credit));
      end
      previous_counted = 1'b0;
      return;
    end
    reset_cycles_seen = 0;
    cycles_since_reset++;

    if ($isunknown({lane_credit, link_ready, tile_valid, out_valid, accepted_count, delivered_count, empty})) begin
      fail($sformatf("unknown control output (lane_credit %b link_ready %b tile_valid %b out_valid %b counts %b %b empty %b)",
                     lane_credit, link_ready, tile_valid, out_valid, accepted_count, delivered_count, empty));
    end

    // counts of the cycle before
    expected_accepted = previous_counted ? previous_accepted : 0;
    expected_delivered = previous_counted ? previous_delivered : 0;
    if (accepted_count !== 5'(expected_accepted) || delivered_count !== 4'(expected_delivered)) begin
      fail($sformatf("counts %0d accepted and %0d delivered, expected %0d and %0d", accepted_count, delivered_count,
                     expected_accepted, expected_delivered));
    end
    accepted_sum += accepted_count;
    delivered_sum += delivered_count;

    check_empty();

    // lane credits
    // A credit can only stand for an event written in an earlier cycle.
    for (int s = 0; s < LANE_SOURCES; s++) begin
      if (lane_credit[s] === 1'b1) begin
        lane_returned[s]++;
        lane_credits_now++;
        if (lane_returned[s] > lane_sent[s]) begin
          fail($sformatf("lane %0d got credit %0d back for %0d events sent", s, lane_returned[s], lane_sent[s]));
        end else begin
          lane_credit_due[s].push_back(cycle + LANE_CREDIT_LOOP);
        end
      end
    end

    // events taken in
    for (int s = 0; s < LANE_SOURCES; s++) begin
      if (lane_valid[s]) begin
        word = lane_data[s*EVENT_W +: EVENT_W];
        expect_event(s, word);
        lane_sent[s]++;
        accepted_now++;
      end
    end
    if (link_valid && link_ready === 1'b1) begin
      expect_event(LINK_SOURCE, link_data);
      accepted_now++;
      link_accepted_now = 1;
      link_taken = 1'b1;
    end
    case_sent += accepted_now;

    // tile outputs
    for (int d = 0; d < TILES; d++) begin
      if (tile_valid[d] === 1'b1) begin
        check_output(d, tile_data[d*EVENT_W +: EVENT_W]);
        tile_held[d]++;
        delivered_now++;
        tile_delivered_now[d] = 1'b1;
        if (tile_held[d] > EVT_IN_CREDITS) begin
          fail($sformatf("tile %0d got an event with no credit left", d));
        end
        tile_credit_due[d].push_back(cycle + longint'($urandom_range(credit_delay_max[d], credit_delay_min[d])));
      end
      if (tile_credit[d]) begin
        tile_held[d]--;
      end
    end

    // link output
    if (out_waiting && (out_valid !== 1'b1 || out_data !== out_waiting_data)) begin
      fail($sformatf("link output dropped or changed %h before it was taken", out_waiting_data));
    end
    if (out_valid === 1'b1 && out_ready) begin
      check_output(LINK_DESTINATION, out_data);
      delivered_now++;
      out_delivered_now = 1'b1;
    end
    out_waiting = out_valid === 1'b1 && !out_ready;
    out_waiting_data = out_data;

    events_inside += accepted_now - delivered_now;
    previous_accepted = accepted_now;
    previous_delivered = delivered_now;
    previous_counted = 1'b1;
  endtask

  // Drive the next cycle
  task automatic drive();
    longint next_cycle;
    next_cycle = cycle + 1;

    if (reset_request) begin
      rst_n = 1'b0;
      lane_valid = '0;
      link_valid = 1'b0;
      tile_credit = '0;
      out_ready = 1'b0;
      return;
    end
    rst_n = 1'b1;

    // lanes, each against its own credits
    for (int s = 0; s < LANE_SOURCES; s++) begin
      while (lane_credit_due[s].size() > 0 && lane_credit_due[s][0] <= next_cycle) begin
        void'(lane_credit_due[s].pop_front());
        lane_credits[s]++;
      end
      if (lane_pending[s].size() > 0 && lane_credits[s] > 0 && chance(lane_percent)) begin
        lane_valid[s] = 1'b1;
        lane_data[s*EVENT_W +: EVENT_W] = lane_pending[s].pop_front();
        lane_credits[s]--;
      end else begin
        lane_valid[s] = 1'b0;
        lane_data[s*EVENT_W +: EVENT_W] = EVENT_W'($urandom);
      end
    end

    // link input, held until taken
    if (link_valid && !link_taken) begin
      link_valid = 1'b1;
    end else if (link_pending.size() > 0 && chance(link_percent)) begin
      link_valid = 1'b1;
      link_data = link_pending.pop_front();
    end else begin
      link_valid = 1'b0;
      link_data = EVENT_W'($urandom);
    end

    // tile credits, one a cycle at most
    for (int d = 0; d < TILES; d++) begin
      if (!credit_hold[d] && tile_credit_due[d].size() > 0 && tile_credit_due[d][0] <= next_cycle) begin
        void'(tile_credit_due[d].pop_front());
        tile_credit[d] = 1'b1;
      end else begin
        tile_credit[d] = 1'b0;
      end
    end

    out_ready = !out_hold && chance(out_ready_percent);
  endtask

  // Outputs are sampled at the falling edge and inputs change just after the rising edge, so no
  // order between the bench and the crossbar's processes at one edge matters in either simulator.
  task automatic tick();
    @(negedge clk);
    sample();
    @(posedge clk);
    #1;
    drive();
    cycle++;
  endtask

  // The lanes and tiles are reset with the crossbar, so their traffic and credits start afresh.
  task automatic clear_model();
    for (int s = 0; s < LANE_SOURCES; s++) begin
      lane_pending[s].delete();
      lane_credit_due[s].delete();
      lane_credits[s] = LANE_CREDITS;
      lane_sent[s] = 0;
      lane_returned[s] = 0;
    end
    link_pending.delete();
    for (int d = 0; d < TILES; d++) begin
      tile_held[d] = 0;
      tile_credit_due[d].delete();
    end
    case_dropped += expected.size();
    expected.delete();
    for (int s = 0; s < SOURCES; s++) begin
      epoch_sequence[s] = sequence_next[s];
    end
    events_inside = 0;
    busy_history.delete();
    out_waiting = 1'b0;
    link_taken = 1'b0;
    cycles_since_reset = 0;
  endtask

  task automatic apply_reset(input int length);
    reset_request = 1'b1;
    repeat (length) begin
      tick();
    end
    reset_request = 1'b0;
    clear_model();
  endtask

  task automatic set_credit_delay(input int minimum, input int maximum);
    for (int d = 0; d < TILES; d++) begin
      credit_delay_min[d] = minimum;
      credit_delay_max[d] = maximum;
    end
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    case_sent = 0;
    case_received = 0;
    case_dropped = 0;
    accepted_sum = 0;
    delivered_sum = 0;
    lane_percent = 100;
    link_percent = 100;
    out_ready_percent = 100;
    out_hold = 1'b0;
    credit_hold = '0;
    set_credit_delay(1, 1);
    apply_reset(RESET_CYCLES);
  endtask

  function automatic int expected_left();
    return expected.size();
  endfunction

  function automatic int pending_left();
    int count;
    count = link_pending.size() + int'(link_valid);
    for (int s = 0; s < LANE_SOURCES; s++) begin
      count += lane_pending[s].size();
    end
    return count;
  endfunction

  function automatic int held_left();
    int count;
    count = 0;
    for (int d = 0; d < TILES; d++) begin
      count += tile_held[d];
    end
    return count;
  endfunction

  // Drain
  // Every event must come out, then every lane must hold its full credit count again.
  task automatic drain();
    int waited;
    out_hold = 1'b0;
    credit_hold = '0;
    if (out_ready_percent < 20) begin
      out_ready_percent = 20;
    end
    waited = 0;
    while ((pending_left() > 0 || expected_left() > 0 || events_inside != 0 || held_left() > 0) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    repeat (SETTLE_CYCLES) begin
      tick();
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("no drain after %0d cycles: %0d events not sent, %0d not delivered, %0d inside", DRAIN_LIMIT,
                     pending_left(), expected_left(), events_inside));
      for (int s = 0; s < SOURCES; s++) begin
        for (int d = 0; d < DESTINATIONS; d++) begin
          if (expected_count(s, d) > 0) begin
            fail($sformatf("source %0d still owes destination %0d %0d events", s, d, expected_count(s, d)));
          end
        end
      end
    end
    for (int s = 0; s < LANE_SOURCES; s++) begin
      if (lane_credits[s] + lane_credit_due[s].size() != LANE_CREDITS) begin
        fail($sformatf("lane %0d holds %0d of %0d credits after the drain", s,
                       lane_credits[s] + lane_credit_due[s].size(), LANE_CREDITS));
      end
    end
    if (empty !== 1'b1) begin
      fail("empty low after the drain");
    end
  endtask

  task automatic end_case(input string rates);
    if (accepted_sum != case_sent || delivered_sum != case_received) begin
      fail($sformatf("count outputs sum to %0d accepted and %0d delivered, against %0d sent and %0d received",
                     accepted_sum, delivered_sum, case_sent, case_received));
    end
    total_sent += case_sent;
    total_received += case_received;
    cases_run++;
    $display("%s %s: %0d events sent, %0d received, %0d dropped by reset, %0d failures; %s",
             case_failures == 0 ? "pass" : "FAIL", case_name, case_sent, case_received, case_dropped, case_failures, rates);
  endtask

  // Case 1: many sources of both lane groups and the link input send to one tile, whose credits come back at once.
  // The column must deliver every cycle while all sources are busy.
  task automatic case_hotspot();
    int hot;
    int senders [$];
    longint first_delivery;
    int window_cycles;
    int window_delivered;
    int window_credits;
    int window_link;
    int peak_credits;
    int double_cycles;
    int fill_credits;
    logic all_busy;

    start_case("hotspot");
    hot = $urandom_range(TILES - 1, 0);
    for (int t = 0; t < TILES; t += 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        senders.push_back(((t + hot + 1) % TILES) * LANES + lane);
      end
    end
    senders.push_back(LINK_SOURCE);
    foreach (senders[k]) begin
      queue_events(senders[k], hot, 150);
    end

    first_delivery = -1;
    window_cycles = 0;
    window_delivered = 0;
    window_credits = 0;
    window_link = 0;
    peak_credits = 0;
    double_cycles = 0;
    fill_credits = 0;
    all_busy = 1'b1;
    while (all_busy) begin
      tick();
      if (first_delivery < 0 && tile_delivered_now[hot]) begin
        first_delivery = cycle;
      end
      if (cycles_since_reset <= 32) begin
        fill_credits += lane_credits_now;
      end
      peak_credits = lane_credits_now > peak_credits ? lane_credits_now : peak_credits;
      double_cycles += int'(lane_credits_now >= 2);
      if (lane_credits_now > 2) begin
        fail($sformatf("%0d lane credits back in one cycle for one destination", lane_credits_now));
      end
      foreach (senders[k]) begin
        if (senders[k] == LINK_SOURCE) begin
          all_busy = all_busy & (link_pending.size() > 0);
        end else begin
          all_busy = all_busy & (lane_pending[senders[k]].size() > 0);
        end
      end
      if (first_delivery >= 0 && cycle > first_delivery + 16 && all_busy) begin
        window_cycles++;
        window_delivered += int'(tile_delivered_now[hot]);
        window_credits += lane_credits_now;
        window_link += link_accepted_now;
      end
    end
    if (window_cycles < 100) begin
      fail($sformatf("busy window of only %0d cycles", window_cycles));
    end else if (window_delivered != window_cycles) begin
      fail($sformatf("tile %0d idle in %0d of %0d busy cycles", hot, window_cycles - window_delivered, window_cycles));
    end
    drain();
    end_case($sformatf("tile %0d delivered %.3f a cycle over %0d busy cycles, lane credits back %.3f a cycle and link input %.3f there, lane credits %.3f a cycle in the first 32 cycles, peak %0d, %0d cycles with two",
                       hot, real'(window_delivered) / real'(window_cycles), window_cycles,
                       real'(window_credits) / real'(window_cycles), real'(window_link) / real'(window_cycles),
                       real'(fill_credits) / 32.0, peak_credits, double_cycles));
  endtask

  // Hold one tile's credits while traffic keeps coming
  // The crossbar must use exactly the credits the tile has and hold the rest.
  task automatic hold_tile(input int hot, input int length, inout int others_delivered);
    int waiting;
    credit_hold[hot] = 1'b1;
    repeat (length) begin
      tick();
      for (int d = 0; d < TILES; d++) begin
        others_delivered += int'(d != hot && tile_delivered_now[d]);
      end
      others_delivered += int'(out_delivered_now);
    end
    waiting = expected_count(-1, hot);
    if (waiting > 0 && tile_held[hot] != EVT_IN_CREDITS) begin
      fail($sformatf("tile %0d holds %0d events at the end of a hold while %0d wait for it", hot, tile_held[hot],
                     waiting));
    end
    credit_hold[hot] = 1'b0;
  endtask

  // Case 2: a tile's credits held back with its column full and grants still on their way
  task automatic case_tile_hold();
    int hot;
    int others_delivered;
    int hold_cycles;
    int after_delivered;
    int after_cycles;

    start_case("tile_hold");
    hot = $urandom_range(TILES - 1, 0);
    set_credit_delay(1, 3);
    for (int s = 0; s < SOURCES; s++) begin
      queue_mixed(s, 70, hot, 60, 10);
    end

    repeat (40) begin
      tick();
    end
    others_delivered = 0;
    hold_tile(hot, 300, others_delivered);
    hold_cycles = 300;
    after_delivered = 0;
    after_cycles = 60 + $urandom_range(40, 0);
    repeat (after_cycles) begin
      tick();
      after_delivered += int'(tile_delivered_now[hot]);
    end
    hold_tile(hot, 200, others_delivered);
    hold_cycles += 200;
    drain();
    end_case($sformatf("tile %0d held twice, others delivered %.3f a cycle during the holds, tile %0d took %0d in the %0d cycles after the first",
                       hot, real'(others_delivered) / real'(hold_cycles), hot, after_delivered, after_cycles));
  endtask

  // Case 3: the link output held off with remote events from several lanes, then released
  task automatic case_link_hold();
    int tiles_delivered;
    int link_delivered;
    int hold_length;

    start_case("link_hold");
    set_credit_delay(1, 4);
    for (int t = 1; t < TILES; t += 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_mixed(t * LANES + lane, 90, 0, 0, 75);
      end
    end
    queue_mixed(LINK_SOURCE, 60, 0, 0, 0);

    out_hold = 1'b1;
    hold_length = 400;
    tiles_delivered = 0;
    repeat (hold_length) begin
      tick();
      tiles_delivered += $countones(tile_delivered_now);
    end
    if (out_valid !== 1'b1) begin
      fail("link output not offered after a hold with remote events sent");
    end
    out_hold = 1'b0;
    out_ready_percent = 100;
    link_delivered = 0;
    repeat (100) begin
      tick();
      link_delivered += int'(out_delivered_now);
    end
    out_ready_percent = 50;
    drain();
    end_case($sformatf("tiles took %.3f a cycle while the link output was held %0d cycles, link output %.3f a cycle in the 100 cycles after",
                       real'(tiles_delivered) / real'(hold_length), hold_length, real'(link_delivered) / 100.0));
  endtask

  task automatic queue_random_traffic(input int count);
    int hot;
    hot = $urandom_range(TILES - 1, 0);
    for (int s = 0; s < SOURCES; s++) begin
      queue_mixed(s, count, hot, 30, 20);
    end
  endtask

  // Case 4: core reset in mid-traffic
  // After the first reset the crossbar sits idle and is judged empty, after the later ones the lanes send in the first
  // cycle after the release.
  task automatic case_reset();
    int cut;
    int inside_at_reset;

    start_case("reset");
    set_credit_delay(1, 6);
    out_ready_percent = 70;
    inside_at_reset = 0;
    queue_random_traffic(80);
    for (int round = 0; round < 3; round++) begin
      cut = $urandom_range(150, 30);
      repeat (cut) begin
        tick();
      end
      if (round == 1) begin
        credit_hold[$urandom_range(TILES - 1, 0)] = 1'b1;
        out_hold = 1'b1;
        repeat (40) begin
          tick();
        end
      end
      inside_at_reset += events_inside;
      apply_reset(RESET_CYCLES);
      credit_hold = '0;
      out_hold = 1'b0;
      if (round == 0) begin
        repeat (empty_latency + 5) begin
          tick();
          if (cycles_since_reset > empty_latency && empty !== 1'b1) begin
            fail("empty low after the reset");
          end
        end
      end
      queue_random_traffic(80);
    end
    drain();
    end_case($sformatf("three resets with %0d events inside, lanes sent in the first cycle after the second and third",
                       inside_at_reset));
  endtask

  // Case 5: random mix of rates, destinations, credit delays and holds
  task automatic case_random();
    int length;
    int hot;
    int hold_left [TILES];
    int out_hold_left;
    int delivered;

    start_case("random");
    hot = $urandom_range(TILES - 1, 0);
    for (int d = 0; d < TILES; d++) begin
      credit_delay_min[d] = 1;
      case ($urandom_range(3, 0))
        0: credit_delay_max[d] = 1;
        1: credit_delay_max[d] = 4;
        2: credit_delay_max[d] = 16;
        default: credit_delay_max[d] = 40;
      endcase
      hold_left[d] = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      queue_mixed(s, $urandom_range(160, 0), hot, $urandom_range(70, 0), $urandom_range(40, 0));
    end
    out_hold_left = 0;
    delivered = 0;
    length = 0;
    while (pending_left() > 0 && length < 6000) begin
      if (length % 200 == 0) begin
        lane_percent = $urandom_range(100, 20);
        link_percent = $urandom_range(100, 10);
        out_ready_percent = $urandom_range(100, 10);
      end
      for (int d = 0; d < TILES; d++) begin
        if (hold_left[d] > 0) begin
          hold_left[d]--;
        end else if (chance(1) && chance(20)) begin
          hold_left[d] = $urandom_range(200, 20);
        end
        credit_hold[d] = hold_left[d] > 0;
      end
      if (out_hold_left > 0) begin
        out_hold_left--;
      end else if (chance(1) && chance(20)) begin
        out_hold_left = $urandom_range(200, 20);
      end
      out_hold = out_hold_left > 0;
      tick();
      delivered += delivered_now;
      length++;
    end
    drain();
    end_case($sformatf("%0d cycles of traffic, %.3f events delivered a cycle", length,
                       real'(delivered) / real'(length)));
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog: %s still running after %0d cycles", case_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    string test;

    rst_n = 1'b0;
    cfg_cluster = CLUSTER;
    lane_valid = '0;
    lane_data = '0;
    link_valid = 1'b0;
    link_data = '0;
    tile_credit = '0;
    out_ready = 1'b0;
    reset_request = 1'b0;
    previous_counted = 1'b0;
    reset_cycles_seen = 0;
    cycle = 0;
    failures = 0;
    total_sent = 0;
    total_received = 0;
    cases_run = 0;
    case_name = "start";
    for (int s = 0; s < SOURCES; s++) begin
      sequence_next[s] = 0;
    end
    clear_model();

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("empty_latency=%d", empty_latency)) begin
      empty_latency = 2;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $display("crossbar bench: seed %0d, test %s, empty latency %0d cycles", seed, test, empty_latency);

    if (test == "all" || test == "hotspot") begin
      case_hotspot();
    end
    if (test == "all" || test == "tile_hold") begin
      case_tile_hold();
    end
    if (test == "all" || test == "link_hold") begin
      case_link_hold();
    end
    if (test == "all" || test == "reset") begin
      case_reset();
    end
    if (test == "all" || test == "random") begin
      case_random();
    end
    if (cases_run == 0) begin
      case_name = "start";
      fail($sformatf("unknown test %s", test));
    end

    if (failures == 0) begin
      $display("BENCH PASS: %0d cases, %0d events sent, %0d received, %0d cycles, seed %0d", cases_run, total_sent,
               total_received, cycle, seed);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures in %0d cases, %0d events sent, %0d received, %0d cycles, seed %0d", failures,
               cases_run, total_sent, total_received, cycle, seed);
      $fatal(1, "%0d failures", failures);
    end
  end

endmodule
