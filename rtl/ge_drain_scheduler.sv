// Drain scheduler: picks one occupied bin entry a cycle and hands it to the vertex update unit.
// Eight searches, one per bin bank and record bank, each offer a candidate from a registered
// two-level priority search. The issue stage drops candidates of a bin with an event in the
// coalescer pipeline, of a record bank flagged busy or of a bin bank that the coalescer holds,
// takes one of the rest round robin, clears its occupancy bit and reads it. The entry lands in
// a three-entry queue in front of the drain port.
module ge_drain_scheduler
  import ge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // bit 4*bin + way
  input  logic [1023:0]       occupancy,
  output logic [1023:0]       clear,
  input  logic [3:0]          record_bank_busy,
  input  logic [1:0]          bank_blocked,

  // the event entering, then the four coalescer stages
  input  logic [4:0]          pipeline_valid,
  input  logic [39:0]         pipeline_bins,

  output logic [7:0]          read_enable,
  output logic [13:0]         read_rows,
  input  logic [511:0]        read_data,

  output logic                drain_valid,
  output logic [INDEX_W-1:0]  drain_index,
  output logic [VALUE_W-1:0]  drain_value,
  input  logic                drain_ready,

  output logic                pending
);

  localparam int SEARCHES = 8;
  localparam int QUEUE_DEPTH = 3;

  logic [SEARCHES-1:0] candidate_valid;
  logic [6:0]          candidate_position [SEARCHES];
  logic [7:0]          candidate_bin [SEARCHES];
  logic [SEARCHES-1:0] candidate_in_flight;
  logic [SEARCHES-1:0] candidate_entering;
  logic [SEARCHES-1:0] eligible;
  logic [SEARCHES-1:0] eligible_upper;
  logic [SEARCHES-1:0] request;
  logic [SEARCHES-1:0] chosen;
  logic [SEARCHES-1:0] issue;
  logic                issue_valid;
  logic [2:0]          issue_number;
  logic [2:0]          round_robin;
  logic                queue_space;
  logic                read_pending;
  logic [2:0]          read_ram;
  logic [INDEX_W+VALUE_W-1:0] read_entry;
  logic [1:0]          queue_count;
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic [INDEX_W-1:0]  queue_index [QUEUE_DEPTH];
  logic [VALUE_W-1:0]  queue_value [QUEUE_DEPTH];
  logic                queue_push;
  logic                queue_pop;

  // searches, s = 4 * bin bank + record bank
  for (genvar s = 0; s < SEARCHES; s++) begin : g_search
    logic [127:0] search_bits;

    for (genvar g = 0; g < 8; g++) begin : g_group
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign search_bits[16*g + 4*slot +: 4] = occupancy[4 * {s[2], 3'(g), 2'(slot), s[1:0]} +: 4];
        for (genvar w = 0; w < 4; w++) begin : g_way
          assign clear[4 * {s[2], 3'(g), 2'(slot), s[1:0]} + w] =
            issue[s] && candidate_position[s] == 7'(16*g + 4*slot + w);
        end
      end
    end

    ge_drain_search u_search (
      .clk                (clk),
      .rst_n              (rst_n),
      .occupied           (search_bits),
      .candidate_valid    (candidate_valid[s]),
      .candidate_position (candidate_position[s])
    );

    assign candidate_bin[s] = {s[2], candidate_position[s][6:2], s[1:0]};
  end

  // in-flight bins and busy banks
  always_comb begin
    for (int s = 0; s < SEARCHES; s++) begin
      candidate_in_flight[s] = 1'b0;
      for (int p = 1; p < 5; p++) begin
        if (pipeline_valid[p] && pipeline_bins[8*p +: 8] == candidate_bin[s]) begin
          candidate_in_flight[s] = 1'b1;
        end
      end
      candidate_entering[s] = pipeline_valid[0] && pipeline_bins[7:0] == candidate_bin[s];
      eligible[s] = candidate_valid[s] & ~candidate_in_flight[s] & ~bank_blocked[s / 4]
                  & ~record_bank_busy[s % 4] & queue_space;
    end
  end

  // Space is counted without this cycle's pop to keep drain_ready off the SRAM pins.
  // Three entries then still give one drain a cycle.
  assign queue_space = (queue_count + {1'b0, read_pending}) < 2'(QUEUE_DEPTH);

  // round robin from the search after the last one issued
  assign eligible_upper = eligible & ~((8'd1 << round_robin) - 8'd1);
  assign request = (|eligible_upper) ? eligible_upper : eligible;
  assign chosen = request & (~request + 8'd1);

  // The event entering this cycle is the latest input, so it cancels the choice instead
  // of taking part in it. A cancelled cycle issues nothing.
  assign issue = chosen & ~candidate_entering;
  assign issue_valid = |issue;

  always_comb begin
    issue_number = '0;
    for (int s = 0; s < SEARCHES; s++) begin
      if (chosen[s]) begin
        issue_number = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (issue_valid) begin
      round_robin <= issue_number + 3'd1;
    end
  end

  // bin RAM reads
  always_comb begin
    read_rows = '0;
    read_enable = '0;
    for (int s = 0; s < SEARCHES; s++) begin
      if (chosen[s]) begin
        read_rows[7*(s/4) +: 7] = candidate_bin[s][6:0];
      end
      if (issue[s]) begin
        read_enable[{s[2], candidate_position[s][1:0]}] = 1'b1;
      end
    end
  end

  // read data arrives a cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ram <= {issue_number[2], candidate_position[issue_number][1:0]};
  end

  assign read_entry = read_data[64*read_ram +: INDEX_W+VALUE_W];

  // output queue
  assign queue_push = read_pending;
  assign queue_pop = drain_valid & drain_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_tail] <= read_entry[INDEX_W-1:0];
      queue_value[queue_tail] <= read_entry[INDEX_W +: VALUE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  always_comb begin
    case (queue_head)
      2'd1: begin
        drain_index = queue_index[1];
        drain_value = queue_value[1];
      end
      2'd2: begin
        drain_index = queue_index[2];
        drain_value = queue_value[2];
      end
      default: begin
        drain_index = queue_index[0];
        drain_value = queue_value[0];
      end
    endcase
  end

  assign drain_valid = queue_count != 2'd0;
  assign pending = read_pending | drain_valid;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  for (genvar s = 0; s < SEARCHES; s++) begin : g_check
    for (genvar p = 0; p < 5; p++) begin : g_stage
      issue_not_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        issue[s] && pipeline_valid[p] |-> pipeline_bins[8*p +: 8] != candidate_bin[s]);
    end

    issue_occupied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      issue[s] |-> occupancy[{candidate_bin[s], candidate_position[s][1:0]}]);
  end

  single_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(issue) && $onehot0(clear) && (issue_valid == |clear));

  queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    queue_count <= 2'(QUEUE_DEPTH) && !(queue_push && !queue_pop && queue_count == 2'(QUEUE_DEPTH)));

  drain_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    drain_valid && !drain_ready |=> drain_valid && $stable(drain_index) && $stable(drain_value));
`endif

endmodule
