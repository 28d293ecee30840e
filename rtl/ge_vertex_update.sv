// Vertex update unit. Evictions, drained entries, host record accesses and the
// pending sweep are steered to the four record bank pipelines, one operation per
// bank a cycle, so operations for different banks issue together. A MIN update
// that lowers a record goes to the generator's output register in the cycle it
// is applied if that register is free, and otherwise leaves the record pending
// for the sweep. After reset every bank first writes zero to all its words, one
// a cycle, and no operation issues until that clear is done.
module ge_vertex_update
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_run,
  input  logic                    cfg_mode,

  input  logic                    evict_valid,
  input  logic [INDEX_W-1:0]      evict_index,
  input  logic [VALUE_W-1:0]      evict_value,
  output logic                    evict_ready,

  input  logic                    drain_valid,
  input  logic [INDEX_W-1:0]      drain_index,
  input  logic [VALUE_W-1:0]      drain_value,
  output logic                    drain_ready,

  output logic [3:0]              record_bank_busy,

  input  logic                    vacc_valid,
  input  logic                    vacc_write,
  input  logic [INDEX_W-1:0]      vacc_index,
  input  logic [RECORD_W-1:0]     vacc_wdata,
  output logic                    vacc_done,
  output logic [RECORD_W-1:0]     vacc_rdata,

  output logic                    prop_valid,
  output logic [VALUE_W-1:0]      prop_value,
  output logic [BEAT_INDEX_W-1:0] prop_beat,
  output logic [DEGREE_W-1:0]     prop_degree,
  input  logic                    prop_ready,

  output logic [11:0]             pending_count,
  output logic                    busy,
  output logic                    updates_queued,

  input  logic                    bist_select,
  input  logic                    bist_rec_enable,
  input  logic                    bist_rec_write,
  input  logic [7:0]              bist_rec_addr,
  input  logic [127:0]            bist_rec_write_data,
  input  logic                    bist_clear,
  input  logic                    bist_rec_check,
  input  logic                    bist_expected,
  input  logic [7:0]              bist_check_addr,
  output logic [3:0]              bist_rec_fail,
  output logic [31:0]             bist_rec_fail_addr,
  output logic [27:0]             bist_rec_fail_bit
);

  localparam int BANKS = RECORD_RAMS;
  localparam int ENTRIES = 2;
  localparam int FREE_W = $clog2(ENTRIES + 1);

  // input queues
  logic               evict_head_valid;
  logic [INDEX_W-1:0] evict_position;
  logic [VALUE_W-1:0] evict_head_value;
  logic               evict_pop;
  logic               evict_second_valid;
  logic [1:0]         evict_second_bank;

  logic               drain_head_valid;
  logic [INDEX_W-1:0] drain_position;
  logic [VALUE_W-1:0] drain_head_value;
  logic               drain_pop;
  logic               drain_second_valid;
  logic [1:0]         drain_second_bank;

  // host access
  logic                host_waiting;
  logic                host_in_flight;
  logic                host_write;
  logic [INDEX_W-1:0]  host_position;
  logic [RECORD_W-1:0] host_data;
  logic                host_issued;

  // sweep
  logic [INDEX_W-1:0] sweep_index;
  logic [INDEX_W-1:0] sweep_position;
  logic               sweep_active;
  logic               sweep_on;
  logic               sweep_issued;
  logic               rewind;
  logic [INDEX_W-1:0] rewind_index;

  // per bank
  logic [BANKS-1:0]        host_request;
  logic [BANKS-1:0]        evict_request;
  logic [BANKS-1:0]        drain_request;
  logic [BANKS-1:0]        sweep_request;
  logic [BANKS-1:0]        select_host;
  logic [BANKS-1:0]        select_evict;
  logic [BANKS-1:0]        select_drain;
  logic [BANKS-1:0]        select_sweep;
  logic [BANKS-1:0]        prefer_drain;
  logic [BANKS-1:0]        issue_valid;
  logic [7:0]              issue_word [BANKS];
  logic [BANKS-1:0]        issue_half;
  logic [VALUE_W-1:0]      issue_value [BANKS];
  logic [BANKS-1:0]        issue_accept;

  logic [BANKS-1:0]        candidate;
  logic [BANKS-1:0]        candidate_sweep;
  logic [VALUE_W-1:0]      candidate_value [BANKS];
  logic [BEAT_INDEX_W-1:0] candidate_beat [BANKS];
  logic [DEGREE_W-1:0]     candidate_degree [BANKS];
  logic [BANKS-1:0]        update_candidate;
  logic [BANKS-1:0]        sweep_candidate;
  logic [BANKS-1:0]        grant;
  logic                    can_send;
  logic [BANKS-1:0]        sweep_retry;
  logic [8:0]              modify_position [BANKS];
  logic [BANKS-1:0]        pending_set;
  logic [BANKS-1:0]        pending_clear;
  logic [BANKS-1:0]        host_done;
  logic [RECORD_W-1:0]     host_record [BANKS];
  logic [FREE_W-1:0]       free_count [BANKS];
  logic [BANKS-1:0]        bank_busy;

  logic [BANKS-1:0]        ram_enable;
  logic [BANKS-1:0]        ram_write;
  logic [7:0]              ram_addr [BANKS];
  logic [127:0]            ram_write_data [BANKS];
  logic [127:0]            ram_read_data [BANKS];

  logic [2:0]              set_total;
  logic [2:0]              clear_total;
  logic [2:0]              set_last;
  logic [2:0]              clear_last;

  // record clear
  logic                    clearing;
  logic [8:0]              clear_count;
  logic                    clear_write;

  ge_vu_input_queue u_evict_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (evict_valid),
    .push_index    (evict_index),
    .push_value    (evict_value),
    .push_ready    (evict_ready),
    .head_valid    (evict_head_valid),
    .head_position (evict_position),
    .head_value    (evict_head_value),
    .head_pop      (evict_pop),
    .second_valid  (evict_second_valid),
    .second_bank   (evict_second_bank)
  );

  ge_vu_input_queue u_drain_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (drain_valid),
    .push_index    (drain_index),
    .push_value    (drain_value),
    .push_ready    (drain_ready),
    .head_valid    (drain_head_valid),
    .head_position (drain_position),
    .head_value    (drain_head_value),
    .head_pop      (drain_pop),
    .second_valid  (drain_second_valid),
    .second_bank   (drain_second_bank)
  );

  // Record clear after reset. Count 256 is a last cycle that waits for the write
  // of word 255 at the RAM pins. The wrappers drop functional writes while BIST
  // holds the RAMs, so a BIST select up to then starts the clear over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      if (bist_select) begin
        clear_count <= '0;
      end else if (clear_count[8]) begin
        clearing <= 1'b0;
      end else begin
        clear_count <= clear_count + 1'b1;
      end
    end
  end

  assign clear_write = clearing && !clear_count[8];

  // host access, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_waiting <= 1'b0;
      host_in_flight <= 1'b0;
    end else begin
      host_waiting <= vacc_valid || (host_waiting && !host_issued);
      host_in_flight <= host_issued || (host_in_flight && !(|host_done));
    end
  end

  always_ff @(posedge clk) begin
    if (vacc_valid) begin
      host_write <= vacc_write;
      host_position <= index_hash(vacc_index);
      host_data <= vacc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vacc_done <= 1'b0;
    end else begin
      vacc_done <= |host_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (host_done[b]) begin
        vacc_rdata <= host_record[b];
      end
    end
  end

  // sweep
  assign sweep_position = index_hash(sweep_index);
  assign sweep_active = cfg_run && pending_count != '0;
  assign sweep_on = sweep_active && can_send;

  // Per-bank choice: host first, then evictions and drains in turn, then the sweep.
  // A sweep read still holds a buffer entry for three cycles, so an update of the
  // same bank right behind it can wait for an entry.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      host_request[b] = host_waiting && host_position[1:0] == 2'(b);
      evict_request[b] = evict_head_valid && evict_position[1:0] == 2'(b);
      drain_request[b] = drain_head_valid && drain_position[1:0] == 2'(b);
      sweep_request[b] = sweep_on && sweep_position[1:0] == 2'(b);

      select_host[b] = host_request[b];
      select_evict[b] = !host_request[b] && evict_request[b] && !(drain_request[b] && prefer_drain[b]);
      select_drain[b] = !host_request[b] && drain_request[b] && !(evict_request[b] && !prefer_drain[b]);
      select_sweep[b] = !host_request[b] && !evict_request[b] && !drain_request[b] && sweep_request[b];
      issue_valid[b] = host_request[b] || evict_request[b] || drain_request[b] || sweep_request[b];

      issue_word[b] = sweep_position[9:2];
      issue_half[b] = sweep_position[10];
      issue_value[b] = evict_head_value;
      if (select_host[b]) begin
        issue_word[b] = host_position[9:2];
        issue_half[b] = host_position[10];
      end
      if (select_evict[b]) begin
        issue_word[b] = evict_position[9:2];
        issue_half[b] = evict_position[10];
      end
      if (select_drain[b]) begin
        issue_word[b] = drain_position[9:2];
        issue_half[b] = drain_position[10];
        issue_value[b] = drain_head_value;
      end
    end
  end

  assign evict_pop = |(select_evict & issue_accept);
  assign drain_pop = |(select_drain & issue_accept);
  assign host_issued = |(select_host & issue_accept);
  assign sweep_issued = |(select_sweep & issue_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_drain <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (evict_request[b] && drain_request[b] && !host_request[b] && issue_accept[b]) begin
          prefer_drain[b] <= select_evict[b];
        end
      end
    end
  end

  // Propagation: lowered records first, lowest bank first, then the sweep. A
  // losing update stays pending and a losing sweep read is retried.
  assign can_send = !prop_valid || prop_ready;
  assign update_candidate = candidate & ~candidate_sweep;
  assign sweep_candidate = candidate & candidate_sweep;

  always_comb begin
    grant = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (update_candidate[b] || (sweep_candidate[b] && update_candidate == '0)) begin
        grant = '0;
        grant[b] = can_send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prop_valid <= 1'b0;
    end else begin
      prop_valid <= |grant || !can_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        prop_value <= candidate_value[b];
        prop_beat <= candidate_beat[b];
        prop_degree <= candidate_degree[b];
      end
    end
  end

  // A sweep read that finds a pending record it can't send moves the sweep
  // back to that record. Younger sweep reads are cancelled, to keep index order.
  always_comb begin
    rewind = |sweep_retry;
    rewind_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_retry[b]) begin
        rewind_index = index_unhash({modify_position[b], 2'(b)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
    end else if (rewind) begin
      sweep_index <= rewind_index;
    end else if (sweep_issued) begin
      sweep_index <= sweep_index + 1'b1;
    end
  end

  // pending records, counted one cycle after the change
  always_comb begin
    set_total = '0;
    clear_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      set_total = set_total + 3'(pending_set[b]);
      clear_total = clear_total + 3'(pending_clear[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_last <= '0;
      clear_last <= '0;
      pending_count <= '0;
    end else begin
      set_last <= set_total;
      clear_last <= clear_total;
      pending_count <= pending_count + 12'(set_last) - 12'(clear_last);
    end
  end

  // bank pipelines
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ge_vu_bank #(
      .ENTRIES (ENTRIES)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .cfg_mode         (cfg_mode),
      .bist_select      (bist_select),
      .clearing         (clearing),
      .clear_write      (clear_write),
      .clear_word       (clear_count[7:0]),
      .issue_valid      (issue_valid[b]),
      .issue_sweep      (select_sweep[b]),
      .issue_host       (select_host[b]),
      .issue_word       (issue_word[b]),
      .issue_half       (issue_half[b]),
      .issue_value      (issue_value[b]),
      .issue_accept     (issue_accept[b]),
      .sweep_cancel     (rewind),
      .candidate        (candidate[b]),
      .candidate_sweep  (candidate_sweep[b]),
      .candidate_value  (candidate_value[b]),
      .candidate_beat   (candidate_beat[b]),
      .candidate_degree (candidate_degree[b]),
      .grant            (grant[b]),
      .sweep_retry      (sweep_retry[b]),
      .modify_position  (modify_position[b]),
      .pending_set      (pending_set[b]),
      .pending_clear    (pending_clear[b]),
      .host_done        (host_done[b]),
      .host_record      (host_record[b]),
      .host_write       (host_write),
      .host_write_data  (host_data),
      .ram_enable       (ram_enable[b]),
      .ram_write        (ram_write[b]),
      .ram_addr         (ram_addr[b]),
      .ram_write_data   (ram_write_data[b]),
      .ram_read_data    (ram_read_data[b]),
      .free_count       (free_count[b]),
      .busy             (bank_busy[b])
    );
  end

  // Hint to the drain: a bank is busy during the clear and when its queued
  // operations could take every free buffer entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_bank_busy <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        record_bank_busy[b] <= clearing || (3'(free_count[b]) <= 3'(evict_request[b]) + 3'(drain_request[b]) + 3'(evict_second_valid && evict_second_bank == 2'(b)) + 3'(drain_second_valid && drain_second_bank == 2'(b)));
      end
    end
  end

  // An eviction or a drained entry waits to issue, or the clear runs
  assign updates_queued = clearing || evict_head_valid || drain_head_valid;
  assign busy = clearing || evict_head_valid || drain_head_valid || host_waiting || host_in_flight || |bank_busy || sweep_active || prop_valid || set_last != '0 || clear_last != '0;

  // record RAMs
  ge_record_ram u_record_ram_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (ram_enable[0]),
    .write           (ram_write[0]),
    .addr            (ram_addr[0]),
    .write_data      (ram_write_data[0]),
    .read_data       (ram_read_data[0]),
    .bist_select     (bist_select),
    .bist_enable     (bist_rec_enable),
    .bist_write      (bist_rec_write),
    .bist_addr       (bist_rec_addr),
    .bist_write_data (bist_rec_write_data),
    .bist_clear      (bist_clear),
    .bist_check      (bist_rec_check),
    .bist_expected   (bist_expected),
    .bist_check_addr (bist_check_addr),
    .bist_fail       (bist_rec_fail[0]),
    .bist_fail_addr  (bist_rec_fail_addr[0 +: 8]),
    .bist_fail_bit   (bist_rec_fail_bit[0 +: 7])
  );

  ge_record_ram u_record_ram_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (ram_enable[1]),
    .write           (ram_write[1]),
    .addr            (ram_addr[1]),
    .write_data      (ram_write_data[1]),
    .read_data       (ram_read_data[1]),
    .bist_select     (bist_select),
    .bist_enable     (bist_rec_enable),
    .bist_write      (bist_rec_write),
    .bist_addr       (bist_rec_addr),
    .bist_write_data (bist_rec_write_data),
    .bist_clear      (bist_clear),
    .bist_check      (bist_rec_check),
    .bist_expected   (bist_expected),
    .bist_check_addr (bist_check_addr),
    .bist_fail       (bist_rec_fail[1]),
    .bist_fail_addr  (bist_rec_fail_addr[8 +: 8]),
    .bist_fail_bit   (bist_rec_fail_bit[7 +: 7])
  );

  ge_record_ram u_record_ram_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (ram_enable[2]),
    .write           (ram_write[2]),
    .addr            (ram_addr[2]),
    .write_data      (ram_write_data[2]),
    .read_data       (ram_read_data[2]),
    .bist_select     (bist_select),
    .bist_enable     (bist_rec_enable),
    .bist_write      (bist_rec_write),
    .bist_addr       (bist_rec_addr),
    .bist_write_data (bist_rec_write_data),
    .bist_clear      (bist_clear),
    .bist_check      (bist_rec_check),
    .bist_expected   (bist_expected),
    .bist_check_addr (bist_check_addr),
    .bist_fail       (bist_rec_fail[2]),
    .bist_fail_addr  (bist_rec_fail_addr[16 +: 8]),
    .bist_fail_bit   (bist_rec_fail_bit[14 +: 7])
  );

  ge_record_ram u_record_ram_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (ram_enable[3]),
    .write           (ram_write[3]),
    .addr            (ram_addr[3]),
    .write_data      (ram_write_data[3]),
    .read_data       (ram_read_data[3]),
    .bist_select     (bist_select),
    .bist_enable     (bist_rec_enable),
    .bist_write      (bist_rec_write),
    .bist_addr       (bist_rec_addr),
    .bist_write_data (bist_rec_write_data),
    .bist_clear      (bist_clear),
    .bist_check      (bist_rec_check),
    .bist_expected   (bist_expected),
    .bist_check_addr (bist_check_addr),
    .bist_fail       (bist_rec_fail[3]),
    .bist_fail_addr  (bist_rec_fail_addr[24 +: 8]),
    .bist_fail_bit   (bist_rec_fail_bit[21 +: 7])
  );

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  property pending_in_range;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      14'(pending_count) + 14'(set_last) >= 14'(clear_last) && 14'(pending_count) + 14'(set_last) - 14'(clear_last) <= 14'(2048);
  endproperty
  assert property (pending_in_range);

  property no_pending_while_clearing;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      clearing |-> pending_count == '0 && set_last == '0 && clear_last == '0;
  endproperty
  assert property (no_pending_while_clearing);

  property one_host_done;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0(host_done);
  endproperty
  assert property (one_host_done);

  property host_done_expected;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      |host_done |-> host_in_flight;
  endproperty
  assert property (host_done_expected);
`endif

endmodule
