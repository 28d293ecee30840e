// Crossbar arbiter: a wrapped wavefront that matches columns to rows in one cycle.
// Each row is one source and each column one destination queue, relabelled every cycle by the
// rotation that the sources and the crossbar share. Diagonals are visited in turn and each cell
// grants its column to its row while both are still free, so no free column is left with a
// request from a free row. The column availability comes straight from registers in the crossbar.
module ge_xbar_arbiter
  import ge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [DESTINATIONS-1:0]              column_available,
  input  logic [DESTINATIONS-1:0][DESTINATIONS-1:0] column_request,
  output logic [DESTINATIONS-1:0][DESTINATIONS-1:0] column_grant,
  output logic [DESTINATIONS-1:0]              column_matched
);

  localparam int ROWS = DESTINATIONS;

  // Wavefront
  // Diagonal k holds the cells (row (k + c) mod ROWS, column c).
  always_comb begin
    logic [ROWS-1:0] row_free;
    logic [ROWS-1:0] column_free;
    int              row;

    row_free = '1;
    column_free = column_available;
    column_grant = '0;
    for (int k = 0; k < ROWS; k++) begin
      for (int c = 0; c < ROWS; c++) begin
        row = (k + c) % ROWS;
        column_grant[row][c] = row_free[row] & column_free[c] & column_request[row][c];
        row_free[row] = row_free[row] & !column_grant[row][c];
        column_free[c] = column_free[c] & !column_grant[row][c];
      end
    end
    column_matched = column_available & ~column_free;
  end

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // One grant a row and a column, only where requested and available
  logic [ROWS-1:0] row_matched;
  logic            match_open;

  always_comb begin
    match_open = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      row_matched[r] = |column_grant[r];
    end
    for (int r = 0; r < ROWS; r++) begin
      match_open = match_open | (!row_matched[r] & |(column_request[r] & column_available & ~column_matched));
    end
  end

  for (genvar c = 0; c < ROWS; c++) begin : g_column_check
    logic [ROWS-1:0] granted_rows;

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        granted_rows[r] = column_grant[r][c];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(granted_rows));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) |granted_rows |-> column_available[c]);
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(column_grant[r]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (column_grant[r] & ~column_request[r]) == '0);
  end

  // The match is maximal: an available column is left unmatched only when every row that
  // requests it has a grant of its own.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !match_open);
`endif

endmodule
