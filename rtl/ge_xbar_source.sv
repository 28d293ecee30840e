// Crossbar source buffer: four entries that issue oldest first per destination.
// Requests and the oldest entry per destination are formed from the entry flops, less the
// entry that is being read out in this cycle, so the arbiter never sees a stale request.
// A grant is registered with the oldest entry for its destination, and that entry is read out
// and freed in the next cycle.
module ge_xbar_source
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    write_valid,
  input  logic [EVENT_W-1:0]      write_data,
  input  logic                    write_remote,
  output logic                    has_space,

  input  logic [DESTINATIONS-1:0] rotation,
  output logic [DESTINATIONS-1:0] column_request,
  input  logic [DESTINATIONS-1:0] column_grant,

  output logic [DESTINATIONS-1:0] issue,
  output logic [EVENT_W-1:0]      issue_data,
  output logic                    holding
);

  localparam int ENTRIES = LANE_CREDITS;
  localparam int LINK_DESTINATION = DESTINATIONS - 1;

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_remote;
  event_t                          entry_data [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_order;

  // Entry i is older than entry j when entry_order[i][j] is set (i < j only)
  function automatic logic is_older(input logic [ENTRIES-1:0][ENTRIES-1:0] order, input int i, input int j);
    if (i < j) begin
      return order[i][j];
    end
    return !order[j][i];
  endfunction

  // Write slot
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] write_slot;

  assign entry_free = ~entry_valid;
  assign write_slot = entry_free & (~entry_free + 1'b1);
  assign has_space = |entry_free;

  // Destination of every entry
  logic [ENTRIES-1:0][DESTINATIONS-1:0] entry_target;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int d = 0; d < TILES; d++) begin
        entry_target[e][d] = entry_valid[e] & !entry_remote[e] & (entry_data[e].vertex.tile == 3'(d));
      end
      entry_target[e][LINK_DESTINATION] = entry_valid[e] & entry_remote[e];
    end
  end

  // Entries still available, less the one read out this cycle
  logic [ENTRIES-1:0]                   issue_slot;
  logic [ENTRIES-1:0][DESTINATIONS-1:0] available;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      available[e] = entry_target[e] & {DESTINATIONS{!issue_slot[e]}};
    end
  end

  logic [DESTINATIONS-1:0] request;

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      request[d] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        request[d] = request[d] | available[e][d];
      end
    end
  end

  // Oldest available entry for every destination
  logic [DESTINATIONS-1:0][ENTRIES-1:0] oldest;

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        oldest[d][e] = available[e][d];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != e) begin
            oldest[d][e] = oldest[d][e] & !(available[j][d] & is_older(entry_order, j, e));
          end
        end
      end
    end
  end

  // Column view for the arbiter
  // Column c stands for destination (c + r) mod DESTINATIONS while rotation[r] is set.
  always_comb begin
    column_request = '0;
    for (int c = 0; c < DESTINATIONS; c++) begin
      for (int r = 0; r < DESTINATIONS; r++) begin
        column_request[c] = column_request[c] | (rotation[r] & request[(c + r) % DESTINATIONS]);
      end
    end
  end

  // Register the granted entry
  logic [DESTINATIONS-1:0] grant;
  logic [ENTRIES-1:0]      grant_slot;

  always_comb begin
    grant = '0;
    for (int c = 0; c < DESTINATIONS; c++) begin
      for (int r = 0; r < DESTINATIONS; r++) begin
        grant[(c + r) % DESTINATIONS] = grant[(c + r) % DESTINATIONS] | (rotation[r] & column_grant[c]);
      end
    end
  end

  always_comb begin
    grant_slot = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      grant_slot = grant_slot | ({ENTRIES{grant[d]}} & oldest[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
      issue_slot <= '0;
    end else begin
      issue <= grant;
      issue_slot <= grant_slot;
    end
  end

  // Read out
  always_comb begin
    issue_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_data = issue_data | ({EVENT_W{issue_slot[e]}} & entry_data[e]);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issue_slot) | ({ENTRIES{write_valid}} & write_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_slot[e]) begin
        entry_data[e] <= write_data;
        entry_remote[e] <= write_remote;
      end
    end
  end

  // A new entry is younger than every other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_order <= '0;
    end else begin
      for (int w = 0; w < ENTRIES; w++) begin
        if (write_valid && write_slot[w]) begin
          for (int i = 0; i < w; i++) begin
            entry_order[i][w] <= 1'b1;
          end
          for (int j = w + 1; j < ENTRIES; j++) begin
            entry_order[w][j] <= 1'b0;
          end
        end
      end
    end
  end

  assign holding = |entry_valid;

  // The credit goes back in the cycle in which the entry is read out and freed, and it takes at
  // least the two port registers and the tile's output register to come back as a write.
  // A write therefore always finds a free entry.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_valid |-> has_space);

  // Every grant takes exactly one entry that is held and not being read out, so no entry is
  // granted twice, and an entry leaves only when it is read out.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(column_grant));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & ~request) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |column_grant |-> $onehot(grant_slot));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_slot & ~(entry_valid & ~issue_slot)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(issue_slot) && (|issue == |issue_slot));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) entry_valid[e] && !issue_slot[e] |=> entry_valid[e]);
  end

endmodule
