// Crossbar source buffer: four entries that issue oldest first per destination.
// Requests and the oldest entry per destination are formed from the entry flops, less the
// entry that is being read out in this cycle, so the allocator never sees a stale request.
// The accepted entry is registered with its destination and read out in the next cycle, and
// its credit goes back to the lane at acceptance.
module ge_xbar_source
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    write_valid,
  input  logic [EVENT_W-1:0]      write_data,
  input  logic                    write_remote,
  output logic                    has_space,

  output logic [DESTINATIONS-1:0] request,
  input  logic [DESTINATIONS-1:0] offer,

  output logic                    accepted,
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

  // Accept one offer and register the entry that serves it
  logic [DESTINATIONS-1:0] accept;
  logic [ENTRIES-1:0]      accept_slot;

  ge_xbar_arbiter #(
    .WIDTH(DESTINATIONS)
  ) u_accept (
    .clk,
    .rst_n,
    .enable (1'b1),
    .request(offer),
    .grant  (accept),
    .issued (issue)
  );

  assign accepted = |accept;

  always_comb begin
    accept_slot = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      accept_slot = accept_slot | ({ENTRIES{accept[d]}} & oldest[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
      issue_slot <= '0;
    end else begin
      issue <= accept;
      issue_slot <= accept_slot;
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

  // The credit comes back at acceptance, one cycle before the entry is freed, and it takes at
  // least the two port registers and the tile's output register to come back as a write.
  // A write therefore always finds a free entry.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_valid |-> has_space);

endmodule
