// Event crossbar from the generator lanes and the link input to the tiles and the link output.
// Every source buffers four events and may issue any of them, oldest first per destination.
// A wavefront arbiter matches destinations that have a credit to requesting sources in one cycle,
// with rotating priority. Requests and credits reach it from registers. A lane gets its credit
// back with the grant, and the granted entries are registered and read out towards their
// destinations in the next cycle.
module ge_event_crossbar
  import ge_pkg::*;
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
  localparam int OUT_QUEUE_DEPTH = 3;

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

  logic [DESTINATIONS-1:0][SOURCES-1:0] destination_issue;
  logic [DESTINATIONS-1:0]              destination_available;
  logic [DESTINATIONS-1:0]              destination_issued;
  logic [DESTINATIONS-1:0]              available_after_grant;
  logic [DESTINATIONS-1:0]              available_without_grant;
  logic [DESTINATIONS-1:0]              column_available;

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

  // Match of destinations to sources
  ge_xbar_arbiter u_arbiter (
    .clk,
    .rst_n,
    .available_after_grant,
    .available_without_grant,
    .column_available,
    .rotation      (rotation),
    .column_request(source_column_request),
    .column_grant  (source_column_grant)
  );

  // Entries read out, by destination
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        destination_issue[d][s] = source_issue[s][d];
      end
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      destination_issued[d] = |destination_issue[d];
    end
  end

  // Tile credits
  // The count is charged one cycle after the grant, so a destination with its last credit
  // already issued in this cycle must not be granted again.
  logic [TILES-1:0][3:0] tile_credits;
  logic [TILES-1:0][3:0] tile_spare;
  logic [TILES-1:0]      tile_available;
  logic [TILES-1:0]      tile_after_grant;
  logic [TILES-1:0]      tile_without_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < TILES; d++) begin
        tile_credits[d] <= 4'(EVT_IN_CREDITS);
      end
    end else begin
      for (int d = 0; d < TILES; d++) begin
        tile_credits[d] <= tile_credits[d] - 4'(destination_issued[d]) + 4'(tile_credit[d]);
      end
    end
  end

  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      tile_available[d] = (tile_credits[d] > 4'd1) | ((tile_credits[d] == 4'd1) & !destination_issued[d]);
    end
  end

  // Credits left for the next cycle before this cycle's grant, for the arbiter's availability register
  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      tile_spare[d] = tile_credits[d] + 4'(tile_credit[d]) - 4'(destination_issued[d]);
      tile_after_grant[d] = tile_spare[d] > 4'd1;
      tile_without_grant[d] = tile_spare[d] != 4'd0;
    end
  end

  // Tile outputs
  // They leave the issue flops through the read and destination multiplexers only, and the
  // tile port registers at the tile edge capture them.
  always_comb begin
    for (int d = 0; d < TILES; d++) begin
      tile_data[d*EVENT_W +: EVENT_W] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        tile_data[d*EVENT_W +: EVENT_W] = tile_data[d*EVENT_W +: EVENT_W] | ({EVENT_W{source_issue[s][d]}} & source_issue_data[s]);
      end
    end
  end

  assign tile_valid = destination_issued[TILES-1:0];

  // Link output queue
  // Three entries cover the loop from grant to pop, so the link output can take an event every cycle.
  logic [EVENT_W-1:0] out_event;
  logic [EVENT_W-1:0] out_queue [OUT_QUEUE_DEPTH];
  logic [1:0]         out_head;
  logic [1:0]         out_tail;
  logic [1:0]         out_count;
  logic               out_push;
  logic               out_pop;
  logic               out_available;
  logic [2:0]         out_taken;
  logic               out_after_grant;
  logic               out_without_grant;

  always_comb begin
    out_event = '0;
    for (int s = 0; s < SOURCES; s++) begin
      out_event = out_event | ({EVENT_W{source_issue[s][LINK_DESTINATION]}} & source_issue_data[s]);
    end
  end

  assign out_push = destination_issued[LINK_DESTINATION];
  assign out_pop = out_valid & out_ready;
  assign out_valid = out_count != 2'd0;
  assign out_data = (out_head == 2'd2) ? out_queue[2] : (out_head[0] ? out_queue[1] : out_queue[0]);
  assign out_available = (out_count < 2'd2) | ((out_count == 2'd2) & !out_push);
  assign destination_available = {out_available, tile_available};

  // Entries queued or on their way after this cycle's pop, before this cycle's grant
  assign out_taken = 3'(out_count) + 3'(out_push) - 3'(out_pop);
  assign out_after_grant = out_taken < 3'(OUT_QUEUE_DEPTH - 1);
  assign out_without_grant = out_taken < 3'(OUT_QUEUE_DEPTH);
  assign available_after_grant = {out_after_grant, tile_after_grant};
  assign available_without_grant = {out_without_grant, tile_without_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= (out_tail == 2'(OUT_QUEUE_DEPTH - 1)) ? 2'd0 : out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= (out_head == 2'(OUT_QUEUE_DEPTH - 1)) ? 2'd0 : out_head + 2'd1;
      end
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= out_event;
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
    delivered_now = 4'(out_pop);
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

  assign empty = !(|source_holding) & !out_valid;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // One event a destination and cycle, and never one without room behind it
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_destination_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(destination_issue[d]));
  end

  for (genvar d = 0; d < TILES; d++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) tile_valid[d] |-> tile_credits[d] != 4'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) tile_credits[d] <= 4'(EVT_IN_CREDITS));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) out_push |-> (out_count < 2'(OUT_QUEUE_DEPTH)) || out_pop);

  // The arbiter's availability register follows the credit counts through the rotation
  logic [DESTINATIONS-1:0] expected_column_available;

  always_comb begin
    expected_column_available = '0;
    for (int c = 0; c < DESTINATIONS; c++) begin
      for (int r = 0; r < DESTINATIONS; r++) begin
        expected_column_available[c] = expected_column_available[c] | (rotation[r] & destination_available[(c + r) % DESTINATIONS]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) column_available == expected_column_available);
`endif

endmodule
