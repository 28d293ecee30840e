// Record bank pipeline: a small write buffer of whole RAM words in front of one
// single-port record RAM. An operation issues when its word is in the buffer or
// a buffer entry is free, in which case the word is read from the RAM into that
// entry. Every operation reads its record two cycles after issue and writes it
// back to the entry in the next cycle, with a bypass between the two, so
// operations on one word see each other's results in order. An entry goes back
// to the RAM in the first cycle without a read, from its modify cycle on.
module ge_vu_bank
  import ge_pkg::*;
#(
  parameter int ENTRIES = 2
)(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_mode,
  input  logic                    bist_select,

  input  logic                    clearing,
  input  logic                    clear_write,
  input  logic [7:0]              clear_word,

  input  logic                    issue_valid,
  input  logic                    issue_sweep,
  input  logic                    issue_host,
  input  logic [7:0]              issue_word,
  input  logic                    issue_half,
  input  logic [VALUE_W-1:0]      issue_value,
  output logic                    issue_accept,

  input  logic                    sweep_cancel,

  output logic                    candidate,
  output logic                    candidate_sweep,
  output logic [VALUE_W-1:0]      candidate_value,
  output logic [BEAT_INDEX_W-1:0] candidate_beat,
  output logic [DEGREE_W-1:0]     candidate_degree,
  input  logic                    grant,
  output logic                    sweep_retry,
  output logic [8:0]              modify_position,
  output logic                    pending_set,
  output logic                    pending_clear,

  output logic                    host_done,
  output logic [RECORD_W-1:0]     host_record,
  input  logic                    host_write,
  input  logic [RECORD_W-1:0]     host_write_data,

  output logic                    ram_enable,
  output logic                    ram_write,
  output logic [7:0]              ram_addr,
  output logic [127:0]            ram_write_data,
  input  logic [127:0]            ram_read_data,

  output logic [$clog2(ENTRIES+1)-1:0] free_count,
  output logic                    busy
);

  localparam int ENTRY_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  // write buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [7:0]         entry_word [ENTRIES];
  logic [127:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_pinned;
  logic [ENTRIES-1:0] entry_free;

  // pipeline stages after issue
  logic               s1_valid;
  logic               s1_fill;
  logic               s1_sweep;
  logic               s1_host;
  logic               s1_cancel;
  logic               s1_half;
  logic [ENTRY_W-1:0] s1_entry;
  logic [VALUE_W-1:0] s1_value;

  logic               s2_valid;
  logic               s2_fill;
  logic               s2_sweep;
  logic               s2_host;
  logic               s2_cancel;
  logic               s2_half;
  logic [ENTRY_W-1:0] s2_entry;
  logic [VALUE_W-1:0] s2_value;

  logic               s3_valid;
  logic               s3_sweep;
  logic               s3_host;
  logic               s3_cancel;
  logic               s3_half;
  logic [ENTRY_W-1:0] s3_entry;
  logic [VALUE_W-1:0] s3_value;

  // lookup
  logic               hit;
  logic [ENTRY_W-1:0] hit_entry;
  logic               free;
  logic [ENTRY_W-1:0] free_entry;
  logic               dirty;
  logic [ENTRY_W-1:0] dirty_entry;
  logic               read;
  logic               early;
  logic               write_back;
  logic [ENTRY_W-1:0] write_entry;
  logic [7:0]         write_word;
  logic [ENTRIES-1:0] ram_select;

  // modify
  logic [127:0]       word;
  record_t            record;
  logic               bypass;
  record_t            current;
  record_t            updated;
  logic               lower;
  logic               update;
  logic               min_update;
  logic               add_update;
  logic               sweep_live;
  logic               host_write_now;
  logic               changed;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_pinned[k] = (s1_valid && s1_entry == ENTRY_W'(k)) || (s2_valid && s2_entry == ENTRY_W'(k)) || (s3_valid && s3_entry == ENTRY_W'(k));
      entry_free[k] = !entry_valid[k] || (!entry_dirty[k] && !entry_pinned[k]);
    end
  end

  // lowest-numbered entry wins each search
  always_comb begin
    hit = 1'b0;
    hit_entry = '0;
    free = 1'b0;
    free_entry = '0;
    dirty = 1'b0;
    dirty_entry = '0;
    free_count = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (entry_valid[k] && entry_word[k] == issue_word) begin
        hit = 1'b1;
        hit_entry = ENTRY_W'(k);
      end
      if (entry_free[k]) begin
        free = 1'b1;
        free_entry = ENTRY_W'(k);
      end
      if (entry_valid[k] && entry_dirty[k]) begin
        dirty = 1'b1;
        dirty_entry = ENTRY_W'(k);
      end
    end
    for (int k = 0; k < ENTRIES; k++) begin
      free_count = free_count + ($clog2(ENTRIES+1))'(entry_free[k]);
    end
  end

  assign issue_accept = issue_valid && !bist_select && !clearing && (hit || free);
  assign read = issue_accept && !hit;

  // The RAM takes its write data from the entry one cycle after the write-back
  // is chosen, so an entry can go back while its record is being modified. Older
  // dirty entries go first, so that hits to a hot word can't hold them back.
  assign early = s3_valid && !s3_sweep && (!s3_host || host_write);
  assign write_back = !read && (dirty || early) && !bist_select;
  assign write_entry = dirty ? dirty_entry : s3_entry;
  assign write_word = clear_write ? clear_word : entry_word[write_entry];

  // RAM control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= read || write_back || clear_write;
      ram_write <= write_back || clear_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= read ? issue_word : write_word;
    for (int k = 0; k < ENTRIES; k++) begin
      ram_select[k] <= !clear_write && write_entry == ENTRY_W'(k);
    end
  end

  // A modify between the choice and the write leaves the entry dirty, so writing
  // its newer data is harmless and saves a 128-bit register per bank. The entry
  // select is one-hot and all zero for a clear write, which gives the zero word
  // without another gate in front of the RAM.
  always_comb begin
    ram_write_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      ram_write_data = ram_write_data | (entry_data[k] & {128{ram_select[k]}});
    end
  end

  // pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue_accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_fill <= read;
    s1_sweep <= issue_sweep;
    s1_host <= issue_host;
    s1_cancel <= sweep_cancel;
    s1_half <= issue_half;
    s1_entry <= hit ? hit_entry : free_entry;
    s1_value <= issue_value;

    s2_fill <= s1_fill;
    s2_sweep <= s1_sweep;
    s2_host <= s1_host;
    s2_cancel <= s1_cancel || sweep_cancel;
    s2_half <= s1_half;
    s2_entry <= s1_entry;
    s2_value <= s1_value;

    s3_sweep <= s2_sweep;
    s3_host <= s2_host;
    s3_cancel <= s2_cancel || sweep_cancel;
    s3_half <= s2_half;
    s3_entry <= s2_entry;
    s3_value <= s2_value;
  end

  // record read, with the record that the modify stage writes in this cycle
  assign word = s2_fill ? ram_read_data : entry_data[s2_entry];
  assign record = s2_half ? word[127:64] : word[63:0];
  assign bypass = changed && s3_entry == s2_entry && s3_half == s2_half;

  always_ff @(posedge clk) begin
    current <= bypass ? updated : record;
  end

  // modify
  assign lower = s3_value < current.value;
  assign update = s3_valid && !s3_sweep && !s3_host;
  assign min_update = update && cfg_mode == MODE_MIN;
  assign add_update = update && cfg_mode == MODE_ADD;
  assign sweep_live = s3_valid && s3_sweep && !s3_cancel;
  assign host_write_now = s3_valid && s3_host && host_write;

  assign candidate = (min_update && lower && !current.pending) || (sweep_live && current.pending);
  assign candidate_sweep = s3_sweep;
  assign candidate_value = s3_sweep ? current.value : s3_value;
  assign candidate_beat = current.beat;
  assign candidate_degree = current.degree;
  assign sweep_retry = sweep_live && current.pending && !grant;
  assign modify_position = {s3_half, entry_word[s3_entry]};

  always_comb begin
    updated = current;
    if (host_write_now) begin
      updated = host_write_data;
    end
    if (min_update && lower) begin
      updated.value = s3_value;
      updated.pending = current.pending || !grant;
    end
    if (add_update) begin
      updated.value = saturating_add(current.value, s3_value);
    end
    if (sweep_live && grant) begin
      updated.pending = 1'b0;
    end
  end

  assign changed = host_write_now || (min_update && lower) || (add_update && s3_value != '0) || (sweep_live && grant);
  assign pending_set = changed && !current.pending && updated.pending;
  assign pending_clear = changed && current.pending && !updated.pending;
  assign host_done = s3_valid && s3_host;
  assign host_record = current;

  // write buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else if (bist_select) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (read && free_entry == ENTRY_W'(k)) begin
          entry_valid[k] <= 1'b1;
          entry_dirty[k] <= 1'b0;
        end
        if (write_back && write_entry == ENTRY_W'(k)) begin
          entry_dirty[k] <= 1'b0;
        end
        if (changed && s3_entry == ENTRY_W'(k) && !(write_back && write_entry == ENTRY_W'(k))) begin
          entry_dirty[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (read && free_entry == ENTRY_W'(k)) begin
        entry_word[k] <= issue_word;
      end
      if (s2_valid && s2_fill && s2_entry == ENTRY_W'(k)) begin
        entry_data[k] <= ram_read_data;
      end
      if (changed && s3_entry == ENTRY_W'(k) && !s3_half) begin
        entry_data[k][63:0] <= updated;
      end
      if (changed && s3_entry == ENTRY_W'(k) && s3_half) begin
        entry_data[k][127:64] <= updated;
      end
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || |(entry_valid & entry_dirty) || ram_enable;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  for (genvar k = 0; k < ENTRIES; k++) begin : g_distinct
    for (genvar j = k + 1; j < ENTRIES; j++) begin : g_pair
      property distinct_words;
        @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
          !(entry_valid[k] && entry_valid[j] && entry_word[k] == entry_word[j]);
      endproperty
      assert property (distinct_words);
    end
  end

  property fill_not_modified;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(s2_valid && s2_fill && changed && s2_entry == s3_entry);
  endproperty
  assert property (fill_not_modified);

  property grant_only_candidate;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      grant |-> candidate;
  endproperty
  assert property (grant_only_candidate);
`endif

endmodule
