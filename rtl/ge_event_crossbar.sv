// Event crossbar from the generator lanes and the link input to the tiles and the link output.
// Every source buffers four events and may issue any of them, oldest first per destination. Two
// wavefront arbiters, one over lane 0 of every tile and the link input and one over lane 1 of
// every tile, each match the destination queues to their sources in one cycle, so a queue can take
// two events a cycle and sends one a cycle over its port against the port's credits. A queue is
// offered to an arbiter only while it has room for every grant that may still arrive.
module ge_event_crossbar
  import ge_pkg::*;
#(
  parameter int QUEUE_DEPTH = 7
)
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0]                 cfg_cluster,

  input  logic [TILES*LANES-1:0]     lane_valid,
  input  logic [TILES*LANES*EVENT_W-1:0] lane_data,
  output logic [TILES*LANES-1:0]     lane_credit,

  input  logic                       link_valid,
  input  logic [EVENT_W-1:0]         link_data,
  output logic                       link_ready,

  output logic [TILES-1:0]           tile_valid,
  output logic [TILES*EVENT_W-1:0]   tile_data,
  input  logic [TILES-1:0]           tile_credit,

  output logic                       out_valid,
  output logic [EVENT_W-1:0]         out_data,
  input  logic                       out_ready,

  output logic [4:0]                 accepted_count,
  output logic [3:0]                 delivered_count,
  output logic                       empty
);

  localparam int LANE_SOURCES = TILES * LANES;
  localparam int LINK_SOURCE = LANE_SOURCES;
  localparam int LINK_DESTINATION = TILES;
  localparam int GROUPS = 2;
  localparam int ROWS = DESTINATIONS;

  logic [DESTINATIONS-1:0]              rotation;
  logic [SOURCES-1:0][DESTINATIONS-1:0] source_column_request;
  logic [SOURCES-1:0][DESTINATIONS-1:0] source_column_grant;
  logic [SOURCES-1:0][DESTINATIONS-1:0] source_issue;
  logic [SOURCES-1:0][EVENT_W-1:0]      source_issue_data;
  logic [SOURCES-1:0]                   source_holding;
  logic [SOURCES-1:0]                   source_write;
  event_t [SOURCES-1:0]                 source_write_data;
  logic [SOURCES-1:0]                   source_write_remote;
  logic [SOURCES-1:0]                   source_has_space;

  // Source inputs, routed on the cluster field
  // A link event always goes to its tile, whatever its cluster field.
  always_comb begin
    for (int s = 0; s < LANE_SOURCES; s++) begin
      source_write[s] = lane_valid[s];
      source_write_data[s] = lane_data[s*EVENT_W +: EVENT_W];
      source_write_remote[s] = source_write_data[s].vertex.cluster != cfg_cluster;
    end
    source_write[LINK_SOURCE] = link_valid & link_ready;
    source_write_data[LINK_SOURCE] = link_data;
    source_write_remote[LINK_SOURCE] = 1'b0;
  end

  assign link_ready = source_has_space[LINK_SOURCE];

  // Source buffers
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    ge_xbar_source u_source (
      .clk,
      .rst_n,
      .write_valid   (source_write[s]),
      .write_data    (source_write_data[s]),
      .write_remote  (source_write_remote[s]),
      .has_space     (source_has_space[s]),
      .rotation      (rotation),
      .column_request(source_column_request[s]),
      .column_grant  (source_column_grant[s]),
      .issue         (source_issue[s]),
      .issue_data    (source_issue_data[s]),
      .holding       (source_holding[s])
    );
  end

  // Arbiter rows
  // Group 0 holds lane 0 of every tile and the link input, group 1 lane 1 of every tile and an empty row.
  function automatic int row_source(input int group, input int row);
    if (row < TILES) begin
      return row * LANES + group;
    end
    if (group == 0) begin
      return LINK_SOURCE;
    end
    return SOURCES;
  endfunction

  logic [GROUPS-1:0][ROWS-1:0][DESTINATIONS-1:0] group_request;
  logic [GROUPS-1:0][ROWS-1:0][DESTINATIONS-1:0] group_grant;
  logic [GROUPS-1:0][DESTINATIONS-1:0]           group_available;
  logic [GROUPS-1:0][DESTINATIONS-1:0]           group_matched;

  always_comb begin
    group_request = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_source(g, r) < SOURCES) begin
          group_request[g][r] = source_column_request[row_source(g, r)];
        end
      end
    end
  end

  always_comb begin
    source_column_grant = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_source(g, r) < SOURCES) begin
          source_column_grant[row_source(g, r)] = group_grant[g][r];
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_arbiter
    ge_xbar_arbiter u_arbiter (
      .clk,
      .rst_n,
      .column_available(group_available[g]),
      .column_request  (group_request[g]),
      .column_grant    (group_grant[g]),
      .column_matched  (group_matched[g])
    );
  end

  // Rotation
  // Column c stands for destination (c + r) mod ROWS while rotation[r] is set, for the sources'
  // request registers and the availability registers alike.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= ROWS'(1);
    end else begin
      rotation <= (rotation << 1) | (rotation >> (ROWS - 1));
    end
  end

  // Write selects, by destination
  // The granted entries are read out of the sources one cycle after the grant, at most one a group.
  // The selects stay here beside the arbiters, where every source bus arrives, and each queue gets
  // only the two selected buses.
  logic [DESTINATIONS-1:0][GROUPS-1:0]              write_valid;
  logic [DESTINATIONS-1:0][GROUPS-1:0][EVENT_W-1:0] write_data;

  always_comb begin
    write_valid = '0;
    write_data = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (row_source(g, r) < SOURCES) begin
            write_valid[d][g] = write_valid[d][g] | source_issue[row_source(g, r)][d];
            write_data[d][g] = write_data[d][g] | ({EVENT_W{source_issue[row_source(g, r)][d]}} & source_issue_data[row_source(g, r)]);
          end
        end
      end
    end
  end

  // Destination queues
  // Each queue is a module of its own and is kept as hierarchy through synthesis, so that the
  // layout can place all of its cells as one group beside the write selects.
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [DESTINATIONS-1:0][COUNT_W-1:0] queue_count_next;
  logic [DESTINATIONS-1:0]              queue_valid;
  logic [DESTINATIONS-1:0][EVENT_W-1:0] queue_data;
  logic [DESTINATIONS-1:0]              queue_ready;
  logic [DESTINATIONS-1:0]              queue_holding;

  assign queue_ready = {out_ready, tile_credit};

  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_queue
    ge_xbar_column_queue #(
      .DEPTH    (QUEUE_DEPTH),
      .TILE_PORT(d != LINK_DESTINATION)
    ) u_queue (
      .clk,
      .rst_n,
      .write_valid(write_valid[d]),
      .write_data (write_data[d]),
      .count_next (queue_count_next[d]),
      .read_valid (queue_valid[d]),
      .read_data  (queue_data[d]),
      .read_ready (queue_ready[d]),
      .holding    (queue_holding[d])
    );
  end

  // Outputs
  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      tile_data[d*EVENT_W +: EVENT_W] = queue_data[d];
    end
  end

  assign tile_valid = queue_valid[TILES-1:0];
  assign out_valid = queue_valid[LINK_DESTINATION];
  assign out_data = queue_data[LINK_DESTINATION];

  // Queue availability
  // A grant made in this cycle is written into its queue at the end of the next, and no pop in
  // between is counted. With n grants in this cycle, the room left for the next cycle's grants is
  // QUEUE_DEPTH - queue_count_next - n. A queue with room for two is offered to both arbiters; with
  // room for one it is offered to each in turn, so neither group is shut out while it stays full.
  // The three cases are worked out from registers, by column, and the arbiters' matches then pick one.
  logic [DESTINATIONS-1:0][COUNT_W-1:0] column_count;
  logic [DESTINATIONS-1:0]              single_turn;
  logic [2:0][DESTINATIONS-1:0]         room_two;
  logic [2:0][DESTINATIONS-1:0]         room_one;
  logic [GROUPS-1:0][DESTINATIONS-1:0]  available_next;
  logic [DESTINATIONS-1:0]              single_turn_next;

  always_comb begin
    column_count = '0;
    for (int c = 0; c < ROWS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        column_count[c] = column_count[c] | ({COUNT_W{rotation[r]}} & queue_count_next[(c + r) % ROWS]);
      end
    end

    for (int n = 0; n < 3; n++) begin
      for (int c = 0; c < ROWS; c++) begin
        room_two[n][c] = column_count[c] <= COUNT_W'(QUEUE_DEPTH - 2 - n);
        room_one[n][c] = column_count[c] == COUNT_W'(QUEUE_DEPTH - 1 - n);
      end
    end

    for (int c = 0; c < ROWS; c++) begin
      case ({group_matched[0][c], group_matched[1][c]})
        2'b00: begin
          available_next[0][c] = room_two[0][c] | (room_one[0][c] & !single_turn[c]);
          available_next[1][c] = room_two[0][c] | (room_one[0][c] & single_turn[c]);
          single_turn_next[c] = single_turn[c] ^ room_one[0][c];
        end
        2'b11: begin
          available_next[0][c] = room_two[2][c] | (room_one[2][c] & !single_turn[c]);
          available_next[1][c] = room_two[2][c] | (room_one[2][c] & single_turn[c]);
          single_turn_next[c] = single_turn[c] ^ room_one[2][c];
        end
        default: begin
          available_next[0][c] = room_two[1][c] | (room_one[1][c] & !single_turn[c]);
          available_next[1][c] = room_two[1][c] | (room_one[1][c] & single_turn[c]);
          single_turn_next[c] = single_turn[c] ^ room_one[1][c];
        end
      endcase
    end
  end

  // Next cycle's column c is this cycle's column c + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_available[g] <= '1;
      end
      single_turn <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_available[g] <= {available_next[g][0], available_next[g][ROWS-1:1]};
      end
      single_turn <= {single_turn_next[0], single_turn_next[ROWS-1:1]};
    end
  end

  // Lane credits, one for every grant
  // The entry is freed only at the end of its read-out cycle, but the credit passes the port
  // registers and the lane's output register before a write can reach it.
  always_comb begin
    for (int s = 0; s < LANE_SOURCES; s++) begin
      lane_credit[s] = |source_column_grant[s];
    end
  end

  // Event counts for the counters, one cycle late
  logic [4:0] accepted_now;
  logic [3:0] delivered_now;

  always_comb begin
    accepted_now = '0;
    for (int s = 0; s < SOURCES; s++) begin
      accepted_now = accepted_now + 5'(source_write[s]);
    end
    delivered_now = 4'(out_valid & out_ready);
    for (int d = 0; d < TILES; d++) begin
      delivered_now = delivered_now + 4'(tile_valid[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      delivered_count <= '0;
    end else begin
      accepted_count <= accepted_now;
      delivered_count <= delivered_now;
    end
  end

  assign empty = !(|source_holding) & !(|queue_holding);

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Grants of this cycle, by destination
  logic [DESTINATIONS-1:0][1:0] granted;

  always_comb begin
    granted = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < ROWS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (rotation[r] && group_matched[g][c]) begin
            granted[(c + r) % ROWS] = granted[(c + r) % ROWS] + 2'd1;
          end
        end
      end
    end
  end

  // A queue never takes more events than it holds, counting the grants still on their way
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      32'(queue_count_next[d]) + 32'(granted[d]) <= QUEUE_DEPTH);
  end
`endif

endmodule
