// Crossbar arbiter: a wrapped wavefront that matches destinations to sources in one cycle.
// The array has one row per tile, holding that tile's lanes, a row for the link source, and one
// column per destination. Diagonals are visited in turn and each cell grants to a free lane of its
// row that requests its column while the column is still free, so no free destination is left with
// a request from a free source. Columns are relabelled by a pointer that moves every cycle, which
// rotates the first diagonal and with it the priority over all rows and columns.
module ge_xbar_arbiter
  import ge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [DESTINATIONS-1:0]              available_after_grant,
  input  logic [DESTINATIONS-1:0]              available_without_grant,
  output logic [DESTINATIONS-1:0]              column_available,
  output logic [DESTINATIONS-1:0]              rotation,
  input  logic [SOURCES-1:0][DESTINATIONS-1:0] column_request,
  output logic [SOURCES-1:0][DESTINATIONS-1:0] column_grant
);

  localparam int ROWS = TILES + 1;
  localparam int LINK_SOURCE = TILES * LANES;

  // Source of a lane position in a row, or SOURCES where the row has no such lane
  function automatic int row_source(input int row, input int lane);
    if (row < TILES) begin
      return row * LANES + lane;
    end
    if (lane == 0) begin
      return LINK_SOURCE;
    end
    return SOURCES;
  endfunction

  // Rotation and lane pointers
  logic [LANES-1:0] lane_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= ROWS'(1);
      lane_first <= LANES'(1);
    end else begin
      rotation <= (rotation << 1) | (rotation >> (ROWS - 1));
      lane_first <= (lane_first << 1) | (lane_first >> (LANES - 1));
    end
  end

  // Column c stands for destination (c + r) mod ROWS while rotation[r] is set, and the sources
  // hold their requests by column with the same rotation. Availability is registered by column
  // too, so that no logic stands between the flops and the first diagonal. Next cycle's column c
  // is this cycle's column c + 1.
  logic [ROWS-1:0] column_after_grant;
  logic [ROWS-1:0] column_without_grant;
  logic [ROWS-1:0] column_matched;
  logic [ROWS-1:0] column_next;

  always_comb begin
    column_after_grant = '0;
    column_without_grant = '0;
    for (int c = 0; c < ROWS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        column_after_grant[c] = column_after_grant[c] | (rotation[r] & available_after_grant[(c + r) % ROWS]);
        column_without_grant[c] = column_without_grant[c] | (rotation[r] & available_without_grant[(c + r) % ROWS]);
      end
    end
    column_next = (column_matched & column_after_grant) | (~column_matched & column_without_grant);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_available <= '1;
    end else begin
      column_available <= {column_next[0], column_next[ROWS-1:1]};
    end
  end

  // Lane k is tried before lane j in this cycle
  logic [LANES-1:0][LANES-1:0] lane_ahead;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_ahead[k][j] = 1'b0;
        for (int f = 0; f < LANES; f++) begin
          if ((k - f + LANES) % LANES < (j - f + LANES) % LANES) begin
            lane_ahead[k][j] = lane_ahead[k][j] | lane_first[f];
          end
        end
      end
    end
  end

  // Wavefront
  // Diagonal k holds the cells (row (k + c) mod ROWS, column c).
  always_comb begin
    logic [SOURCES-1:0] source_free;
    logic [ROWS-1:0]    column_free;
    logic [LANES-1:0]   wants;
    logic [LANES-1:0]   wins;
    int                 row;
    int                 source;

    source_free = '1;
    column_free = column_available;
    column_grant = '0;
    for (int k = 0; k < ROWS; k++) begin
      for (int c = 0; c < ROWS; c++) begin
        row = (k + c) % ROWS;

        for (int lane = 0; lane < LANES; lane++) begin
          source = row_source(row, lane);
          wants[lane] = 1'b0;
          if (source < SOURCES) begin
            wants[lane] = source_free[source] & column_request[source][c];
          end
        end

        for (int lane = 0; lane < LANES; lane++) begin
          wins[lane] = column_free[c] & wants[lane];
          for (int other = 0; other < LANES; other++) begin
            if (other != lane) begin
              wins[lane] = wins[lane] & !(wants[other] & lane_ahead[other][lane]);
            end
          end
        end

        for (int lane = 0; lane < LANES; lane++) begin
          source = row_source(row, lane);
          if (source < SOURCES) begin
            column_grant[source][c] = wins[lane];
            source_free[source] = source_free[source] & !wins[lane];
          end
        end
        column_free[c] = column_free[c] & !(|wants);
      end
    end
    column_matched = column_available & ~column_free;
  end

  // Match checks
  logic [SOURCES-1:0] source_matched;
  logic               match_open;

  always_comb begin
    match_open = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      source_matched[s] = |column_grant[s];
    end
    for (int s = 0; s < SOURCES; s++) begin
      match_open = match_open | (!source_matched[s] & |(column_request[s] & column_available & ~column_matched));
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < ROWS; c++) begin : g_column_check
    logic [SOURCES-1:0] granted_sources;

    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        granted_sources[s] = column_grant[s][c];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(granted_sources));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) |granted_sources |-> column_available[c]);
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_row_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(column_grant[s]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (column_grant[s] & ~column_request[s]) == '0);
  end

  // The match is maximal: a destination with a credit is left unmatched only when every source
  // that requests it has a grant of its own.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !match_open);
`endif

endmodule
