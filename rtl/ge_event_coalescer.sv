// Event coalescer: merges events for one vertex in 256 four-way bins before they reach the records.
// Each event is hashed, the four ways of its bin are read, and the tags are compared with the read
// data overlaid by the three writes that the read could not see. A hit merges into its way, and a
// miss takes the lowest free way or, in a full bin, evicts the lowest way that no event in the
// pipeline is heading for. The merge is a one-cycle loop, so back-to-back events for one vertex
// merge without a stall.
module ge_event_coalescer
  import ge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_mode,

  input  logic                event_valid,
  input  logic [INDEX_W-1:0]  event_index,
  input  logic [VALUE_W-1:0]  event_value,
  output logic                event_ready,

  output logic                evict_valid,
  output logic [INDEX_W-1:0]  evict_index,
  output logic [VALUE_W-1:0]  evict_value,
  input  logic                evict_ready,

  output logic                drain_valid,
  output logic [INDEX_W-1:0]  drain_index,
  output logic [VALUE_W-1:0]  drain_value,
  input  logic                drain_ready,

  input  logic [3:0]          record_bank_busy,
  output logic                busy,
  output logic                occupied,

  input  logic                bist_select,
  input  logic                bist_bin_read_enable,
  input  logic [6:0]          bist_bin_read_addr,
  input  logic                bist_bin_write_enable,
  input  logic [6:0]          bist_bin_write_addr,
  input  logic [63:0]         bist_bin_write_data,
  input  logic                bist_clear,
  input  logic                bist_bin_check,
  input  logic                bist_expected,
  input  logic [6:0]          bist_check_addr,
  output logic [7:0]          bist_bin_fail,
  output logic [55:0]         bist_bin_fail_addr,
  output logic [47:0]         bist_bin_fail_bit
);

  localparam int WAYS = 4;

  logic                stall;
  logic                advance;
  logic [7:0]          event_bin;

  logic                hash_valid;
  logic [INDEX_W-1:0]  hash_index;
  logic [VALUE_W-1:0]  hash_value;
  logic [7:0]          hash_bin;

  logic                read_valid;
  logic [INDEX_W-1:0]  read_index;
  logic [VALUE_W-1:0]  read_value;
  logic [7:0]          read_bin;

  logic                compare_valid;
  logic [INDEX_W-1:0]  compare_index;
  logic [VALUE_W-1:0]  compare_value;
  logic [7:0]          compare_bin;
  logic [WAYS-1:0]     compare_occupied;
  bin_entry_t          compare_entry [WAYS];

  logic [WAYS-1:0]     match_merge;
  logic [WAYS-1:0]     match_history1;
  logic [WAYS-1:0]     match_history2;
  logic [INDEX_W-1:0]  way_index [WAYS];
  logic [VALUE_W-1:0]  way_value [WAYS];
  logic [WAYS-1:0]     way_occupied;
  logic [WAYS-1:0]     way_hit;
  logic [WAYS-1:0]     way_pending;
  logic                hit;
  logic                full;
  logic [1:0]          hit_way;
  logic [1:0]          free_way;
  logic [1:0]          victim_way;
  logic [1:0]          chosen_way;

  logic                merge_valid;
  logic [7:0]          merge_bin;
  logic [1:0]          merge_way;
  logic [INDEX_W-1:0]  merge_index;
  logic [VALUE_W-1:0]  merge_value;
  logic [VALUE_W-1:0]  merge_operand;
  logic                merge_mode;
  logic                merge_from_loop;
  logic                merge_evict;
  logic [INDEX_W-1:0]  merge_evict_index;
  logic [VALUE_W-1:0]  merge_evict_value;
  logic [VALUE_W-1:0]  operand;
  logic [VALUE_W-1:0]  merged;
  logic [VALUE_W-1:0]  result_value;

  logic                history1_valid;
  logic [7:0]          history1_bin;
  logic [1:0]          history1_way;
  logic [INDEX_W-1:0]  history1_index;
  logic                history2_valid;
  logic [7:0]          history2_bin;
  logic [1:0]          history2_way;
  logic [INDEX_W-1:0]  history2_index;
  logic [VALUE_W-1:0]  history2_value;

  logic [1023:0]       occupancy;
  logic                occupancy_any;

  logic [1023:0]       drain_clear;
  logic [7:0]          drain_read_enable;
  logic [13:0]         drain_read_rows;
  logic [1:0]          bank_blocked;
  logic                drain_pending;

  logic [7:0]          ram_read_enable;
  logic [6:0]          ram_read_addr [2];
  logic [7:0]          ram_write_enable;
  logic [63:0]         ram_write_data;
  logic [511:0]        bin_read_data;

  // Only a pending eviction stops the pipeline, and then every stage holds.
  assign stall = merge_valid & merge_evict & ~evict_ready;
  assign advance = ~stall;
  assign event_ready = advance;
  assign event_bin = 8'(index_hash(event_index));

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else if (advance) begin
      hash_valid <= event_valid;
      read_valid <= hash_valid;
      compare_valid <= read_valid;
      merge_valid <= compare_valid;
    end
  end

  // hash stage
  always_ff @(posedge clk) begin
    if (advance) begin
      hash_index <= event_index;
      hash_value <= event_value;
      hash_bin <= event_bin;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (advance) begin
      read_index <= hash_index;
      read_value <= hash_value;
      read_bin <= hash_bin;
    end
  end

  // compare stage
  // The read data stays on the SRAM outputs while the read stage is stalled, because the
  // coalescer does not read again and the drain is kept off that bank.
  always_ff @(posedge clk) begin
    if (advance) begin
      compare_index <= read_index;
      compare_value <= read_value;
      compare_bin <= read_bin;
      compare_occupied <= occupancy[4*read_bin +: 4];
      for (int w = 0; w < WAYS; w++) begin
        compare_entry[w] <= bin_read_data[64*(4*read_bin[7] + w) +: 64];
      end
    end
  end

  // Overlay the three writes that the read missed: the merge stage, then the two writes
  // before it. The merge stage's value is taken later from the merge loop.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match_merge[w] = merge_valid && merge_bin == compare_bin && merge_way == 2'(w);
      match_history1[w] = history1_valid && history1_bin == compare_bin && history1_way == 2'(w);
      match_history2[w] = history2_valid && history2_bin == compare_bin && history2_way == 2'(w);

      if (match_merge[w]) begin
        way_index[w] = merge_index;
      end else if (match_history1[w]) begin
        way_index[w] = history1_index;
      end else if (match_history2[w]) begin
        way_index[w] = history2_index;
      end else begin
        way_index[w] = compare_entry[w].index;
      end

      if (match_history1[w]) begin
        way_value[w] = result_value;
      end else if (match_history2[w]) begin
        way_value[w] = history2_value;
      end else begin
        way_value[w] = compare_entry[w].value;
      end

      way_occupied[w] = compare_occupied[w] | match_merge[w] | match_history1[w];
      way_hit[w] = way_occupied[w] && way_index[w] == compare_index;
      way_pending[w] = match_merge[w]
                    || (read_valid && way_index[w] == read_index)
                    || (hash_valid && way_index[w] == hash_index);
    end
  end

  // way choice
  assign hit = |way_hit;
  assign full = &way_occupied;

  always_comb begin
    hit_way = '0;
    free_way = '0;
    victim_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
      if (!way_occupied[w]) begin
        free_way = 2'(w);
      end
    end

    // At most three events can be heading for this bin's ways (one ahead in the merge
    // stage, two behind), so one of the four ways is always free of them and no event
    // ever waits for a victim.
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_pending[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_comb begin
    if (hit) begin
      chosen_way = hit_way;
    end else if (full) begin
      chosen_way = victim_way;
    end else begin
      chosen_way = free_way;
    end
  end

  // merge stage
  always_ff @(posedge clk) begin
    if (advance) begin
      merge_bin <= compare_bin;
      merge_way <= chosen_way;
      merge_index <= compare_index;
      merge_value <= compare_value;
      merge_from_loop <= |(way_hit & match_merge);
      merge_evict <= ~hit & full;
      merge_evict_index <= way_index[victim_way];
      merge_evict_value <= way_value[victim_way];
      // A miss merges with the mode's identity, all ones for MIN and zero for ADD. The mode is
      // taken in the same cycle as the identity and kept for the merge, so that a START that
      // changes it between the two can't merge one mode's identity by the other's rule.
      merge_mode <= cfg_mode;
      if (hit) begin
        merge_operand <= way_value[hit_way];
      end else begin
        merge_operand <= {VALUE_W{cfg_mode == MODE_MIN}};
      end
    end
  end

  // merge loop
  assign operand = merge_from_loop ? result_value : merge_operand;

  always_comb begin
    if (merge_mode == MODE_ADD) begin
      merged = saturating_add(merge_value, operand);
    end else if (operand < merge_value) begin
      merged = operand;
    end else begin
      merged = merge_value;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && merge_valid) begin
      result_value <= merged;
    end
  end

  // write history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else if (advance) begin
      history1_valid <= merge_valid;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      history1_bin <= merge_bin;
      history1_way <= merge_way;
      history1_index <= merge_index;
      history2_bin <= history1_bin;
      history2_way <= history1_way;
      history2_index <= history1_index;
      history2_value <= result_value;
    end
  end

  assign evict_valid = merge_valid & merge_evict;
  assign evict_index = merge_evict_index;
  assign evict_value = merge_evict_value;

  // occupancy
  // Every write sets its bit, from the merge stage's registers, which keeps the way choice
  // off the 1,024 flops. The compare stage sees the last two sets by forwarding. The drain
  // never clears a bit of a bin in the pipeline, so a set and a clear never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy & ~drain_clear;
      if (merge_valid) begin
        occupancy[{merge_bin, merge_way}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_any <= 1'b0;
    end else begin
      occupancy_any <= (|occupancy) | merge_valid;
    end
  end

  assign busy = hash_valid | read_valid | compare_valid | merge_valid;
  assign occupied = occupancy_any | drain_pending;

  // drain
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_blocked[b] = (hash_valid && hash_bin[7] == 1'(b)) || (stall && read_valid && read_bin[7] == 1'(b));
    end
  end

  ge_drain_scheduler u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .occupancy        (occupancy),
    .clear            (drain_clear),
    .record_bank_busy (record_bank_busy),
    .bank_blocked     (bank_blocked),
    .pipeline_valid   ({merge_valid, compare_valid, read_valid, hash_valid, event_valid}),
    .pipeline_bins    ({merge_bin, compare_bin, read_bin, hash_bin, event_bin}),
    .read_enable      (drain_read_enable),
    .read_rows        (drain_read_rows),
    .read_data        (bin_read_data),
    .drain_valid      (drain_valid),
    .drain_index      (drain_index),
    .drain_value      (drain_value),
    .drain_ready      (drain_ready),
    .pending          (drain_pending)
  );

  // bin RAM ports
  // The merge stage writes again while it is stalled. The data does not change, so the
  // write enable stays off the evict_ready path.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (hash_valid && hash_bin[7] == 1'(b)) begin
        ram_read_addr[b] = hash_bin[6:0];
      end else begin
        ram_read_addr[b] = drain_read_rows[7*b +: 7];
      end
    end
    for (int i = 0; i < 8; i++) begin
      ram_read_enable[i] = (hash_valid && advance && hash_bin[7] == 1'(i / 4)) || drain_read_enable[i];
      ram_write_enable[i] = merge_valid && merge_bin[7] == 1'(i / 4) && merge_way == 2'(i % 4);
    end
  end

  assign ram_write_data = {23'b0, merged, merge_index};

  ge_bin_ram u_bin_ram_0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[0]),
    .read_addr         (ram_read_addr[0]),
    .read_data         (bin_read_data[0 +: 64]),
    .write_enable      (ram_write_enable[0]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[0]),
    .bist_fail_addr    (bist_bin_fail_addr[0 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[0 +: 6])
  );

  ge_bin_ram u_bin_ram_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[1]),
    .read_addr         (ram_read_addr[0]),
    .read_data         (bin_read_data[64 +: 64]),
    .write_enable      (ram_write_enable[1]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[1]),
    .bist_fail_addr    (bist_bin_fail_addr[7 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[6 +: 6])
  );

  ge_bin_ram u_bin_ram_2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[2]),
    .read_addr         (ram_read_addr[0]),
    .read_data         (bin_read_data[128 +: 64]),
    .write_enable      (ram_write_enable[2]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[2]),
    .bist_fail_addr    (bist_bin_fail_addr[14 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[12 +: 6])
  );

  ge_bin_ram u_bin_ram_3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[3]),
    .read_addr         (ram_read_addr[0]),
    .read_data         (bin_read_data[192 +: 64]),
    .write_enable      (ram_write_enable[3]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[3]),
    .bist_fail_addr    (bist_bin_fail_addr[21 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[18 +: 6])
  );

  ge_bin_ram u_bin_ram_4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[4]),
    .read_addr         (ram_read_addr[1]),
    .read_data         (bin_read_data[256 +: 64]),
    .write_enable      (ram_write_enable[4]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[4]),
    .bist_fail_addr    (bist_bin_fail_addr[28 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[24 +: 6])
  );

  ge_bin_ram u_bin_ram_5 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[5]),
    .read_addr         (ram_read_addr[1]),
    .read_data         (bin_read_data[320 +: 64]),
    .write_enable      (ram_write_enable[5]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[5]),
    .bist_fail_addr    (bist_bin_fail_addr[35 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[30 +: 6])
  );

  ge_bin_ram u_bin_ram_6 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[6]),
    .read_addr         (ram_read_addr[1]),
    .read_data         (bin_read_data[384 +: 64]),
    .write_enable      (ram_write_enable[6]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[6]),
    .bist_fail_addr    (bist_bin_fail_addr[42 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[36 +: 6])
  );

  ge_bin_ram u_bin_ram_7 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_enable       (ram_read_enable[7]),
    .read_addr         (ram_read_addr[1]),
    .read_data         (bin_read_data[448 +: 64]),
    .write_enable      (ram_write_enable[7]),
    .write_addr        (merge_bin[6:0]),
    .write_data        (ram_write_data),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_bin_read_enable),
    .bist_read_addr    (bist_bin_read_addr),
    .bist_write_enable (bist_bin_write_enable),
    .bist_write_addr   (bist_bin_write_addr),
    .bist_write_data   (bist_bin_write_data),
    .bist_clear        (bist_clear),
    .bist_check        (bist_bin_check),
    .bist_expected     (bist_expected),
    .bist_check_addr   (bist_check_addr),
    .bist_fail         (bist_bin_fail[7]),
    .bist_fail_addr    (bist_bin_fail_addr[49 +: 7]),
    .bist_fail_bit     (bist_bin_fail_bit[42 +: 6])
  );

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  for (genvar first = 0; first < WAYS; first++) begin : g_check_unique
    for (genvar second = first + 1; second < WAYS; second++) begin : g_pair
      unique_index: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        compare_valid && way_occupied[first] && way_occupied[second] |-> way_index[first] != way_index[second]);
    end
  end

  merge_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stall |=> merge_valid && merge_evict && $stable(merge_index) && $stable(merge_value) && $stable(merge_way)
              && $stable(merge_bin) && $stable(evict_index) && $stable(evict_value));

  stages_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stall |=> $stable(hash_valid) && $stable(read_valid) && $stable(compare_valid)
              && $stable(hash_index) && $stable(read_index) && $stable(compare_index)
              && $stable(hash_value) && $stable(read_value) && $stable(compare_value));

  no_accept_on_stall: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stall |-> !event_ready);

  set_clear_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    merge_valid |-> !drain_clear[{merge_bin, merge_way}]);

  victim_not_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    compare_valid && full && !hit |-> !way_pending[victim_way]);
`endif

endmodule
