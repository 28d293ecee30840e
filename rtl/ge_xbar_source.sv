// Crossbar source buffer: four entries that issue oldest first per destination.
// The arbiter's requests come straight from a register that holds them by column. It shifts by one
// column every cycle to follow the rotation, drops the granted column unless another entry waits
// for the same destination, and takes the column of a written entry. The grant also picks the
// oldest available entry for its destination, which is registered and read out and freed in the
// next cycle.
module ge_xbar_source
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    write_valid,
  input  event_t                  write_data,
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

  // Column c stands for destination (c + r) mod DESTINATIONS while rotation[r] is set
  function automatic logic [DESTINATIONS-1:0] to_columns(input logic [DESTINATIONS-1:0] by_destination,
                                                         input logic [DESTINATIONS-1:0] rotation_now);
    logic [DESTINATIONS-1:0] by_column;
    by_column = '0;
    for (int c = 0; c < DESTINATIONS; c++) begin
      for (int r = 0; r < DESTINATIONS; r++) begin
        by_column[c] = by_column[c] | (rotation_now[r] & by_destination[(c + r) % DESTINATIONS]);
      end
    end
    return by_column;
  endfunction

  // Write slot
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] write_slot;

  assign entry_free = ~entry_valid;
  assign write_slot = entry_free & (~entry_free + 1'b1);
  assign has_space = |entry_free;

  // Destination of every entry and of the write
  logic [ENTRIES-1:0][DESTINATIONS-1:0] entry_target;
  logic [DESTINATIONS-1:0]              write_target;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int d = 0; d < TILES; d++) begin
        entry_target[e][d] = entry_valid[e] & !entry_remote[e] & (entry_data[e].vertex.tile == 3'(d));
      end
      entry_target[e][LINK_DESTINATION] = entry_valid[e] & entry_remote[e];
    end
  end

  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      write_target[d] = write_valid & !write_remote & (write_data.vertex.tile == 3'(d));
    end
    write_target[LINK_DESTINATION] = write_valid & write_remote;
  end

  // Entries still available, less the one read out this cycle
  logic [ENTRIES-1:0]                   issue_slot;
  logic [ENTRIES-1:0][DESTINATIONS-1:0] available;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      available[e] = entry_target[e] & {DESTINATIONS{!issue_slot[e]}};
    end
  end

  // Destinations with one available entry and with more than one
  logic [DESTINATIONS-1:0] request;
  logic [DESTINATIONS-1:0] several;

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      request[d] = 1'b0;
      several[d] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        request[d] = request[d] | available[e][d];
        for (int f = e + 1; f < ENTRIES; f++) begin
          several[d] = several[d] | (available[e][d] & available[f][d]);
        end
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

  // Request register, by column
  // Next cycle's column c is this cycle's column c + 1, because the rotation advances every cycle.
  logic [DESTINATIONS-1:0] column_several;
  logic [DESTINATIONS-1:0] column_written;
  logic [DESTINATIONS-1:0] column_kept;

  assign column_several = to_columns(several, rotation);
  assign column_written = to_columns(write_target, rotation);
  assign column_kept = (column_request & ~(column_grant & ~column_several)) | column_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_request <= '0;
    end else begin
      column_request <= {column_kept[0], column_kept[DESTINATIONS-1:1]};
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

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The credit goes back with the grant, one cycle before the entry is freed, and it takes at
  // least the two port registers and the tile's output register to come back as a write.
  // A write therefore always finds a free entry.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) write_valid |-> has_space);

  // The request register always equals the requests of the available entries, seen through the rotation
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) column_request == to_columns(request, rotation));

  // Every grant takes exactly one entry that is held and not being read out, so no entry is
  // granted twice, and an entry leaves only when it is read out.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(column_grant));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (grant & ~request) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) |column_grant |-> $onehot(grant_slot));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (grant_slot & ~(entry_valid & ~issue_slot)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(issue_slot) && (|issue == |issue_slot));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) entry_valid[e] && !issue_slot[e] |=> entry_valid[e]);
  end
`endif

endmodule
