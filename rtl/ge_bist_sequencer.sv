// BIST control and status between the TAP (tck) and the tiles' engines (clk_core).
// A toggle handshake runs continuously: each request carries RUN and SEL to the core,
// which applies them, lets the selected macro's result settle, and answers with a
// status word that it holds until the next request. The TCK side takes the word
// with the acknowledge and sends the next request at once.
module ge_bist_sequencer
  import ge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          tck,
  input  logic                          trst_n,

  input  logic                          bist_ctrl_run,
  input  logic [6:0]                    bist_ctrl_sel,
  output logic [31:0]                   bist_status,

  output logic [TILES-1:0]              bist_run,
  output logic [3:0]                    bist_sel,
  input  logic [TILES-1:0]              bist_done,
  input  logic [CLUSTER_MACROS-1:0]     bist_fail,
  input  logic [8*TILES-1:0]            bist_fail_addr,
  input  logic [7*TILES-1:0]            bist_fail_bit
);

  // Core cycles from applying a request to taking the status. It covers the
  // registers to a tile and back (about seven), with room for more in the top.
  localparam int SETTLE_CYCLES = 16;

  logic        acknowledge;
  logic [31:0] status_hold;

  // TCK side: request and status
  logic        request;
  logic        request_run;
  logic [6:0]  request_sel;
  logic        acknowledge_tck;

  // TRST clears the synchronizer together with the request, so the first
  // compare after TRST never sees an unknown acknowledge, also with tck stopped.
  ge_sync_async_reset u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_tck)
  );

  // These flops cross to the core and must clear with TRST while tck is stopped, so they are reset asynchronously.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
      request_run <= 1'b0;
      request_sel <= 7'd0;
      bist_status <= 32'd0;
    end else if (acknowledge_tck == request) begin
      request <= !request;
      request_run <= bist_ctrl_run;
      request_sel <= bist_ctrl_sel;
      bist_status <= status_hold;
    end
  end

  // Core side: synchronizers
  // RUN crosses as a level, so a TRST with tck stopped drops it within two core
  // cycles. It changes only when a request is sent, so it has settled before the
  // status of that request is taken.
  logic request_core;
  logic run;

  ge_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  ge_sync u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_run),
    .data_out (run)
  );

  assign bist_run = {TILES{run}};

  // Core side: apply a request
  logic       settling;
  logic [3:0] settle_count;
  logic       sel_valid;
  logic [2:0] sel_tile;
  logic       new_request;

  assign new_request = !settling && (request_core != acknowledge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      settling <= 1'b0;
      settle_count <= 4'd0;
      sel_valid <= 1'b0;
      sel_tile <= 3'd0;
      bist_sel <= 4'd0;
    end else if (new_request) begin
      settling <= 1'b1;
      settle_count <= 4'(SETTLE_CYCLES - 1);
      sel_valid <= (request_sel < 7'(CLUSTER_MACROS));
      sel_tile <= 3'(request_sel / 7'(TILE_MACROS));
      bist_sel <= 4'(request_sel % 7'(TILE_MACROS));
    end else if (settling) begin
      settle_count <= settle_count - 4'd1;
      if (settle_count == 4'd0) begin
        settling <= 1'b0;
        acknowledge <= !acknowledge;
      end
    end
  end

  // Tile fail and done flags
  // The flags are taken into registers here before the counts, because the
  // tiles' fail registers reach the counters through a full adder tree that
  // misses the clock at SS in flat timing. Done waits with them, so a status
  // word never shows a tile done with its fails not yet counted.
  logic [CLUSTER_MACROS-1:0] fail_flag;
  logic [TILES-1:0]          done_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_flag <= '0;
      done_flag <= '0;
    end else begin
      fail_flag <= bist_fail;
      done_flag <= bist_done;
    end
  end

  // Selected macro
  logic [TILE_MACROS-1:0] tile_fails;
  logic                   selected_fail;

  always_comb begin
    tile_fails = '0;
    for (int t = 0; t < TILES; t++) begin
      if (sel_tile == 3'(t)) begin
        tile_fails = fail_flag[TILE_MACROS*t +: TILE_MACROS];
      end
    end
    selected_fail = 1'b0;
    for (int m = 0; m < TILE_MACROS; m++) begin
      if (bist_sel == 4'(m)) begin
        selected_fail = tile_fails[m];
      end
    end
  end

  // Status, first stage: per-tile counts and the selected macro
  logic [3:0] tile_fail_count [TILES];
  logic       any_fail;
  logic       all_done;
  logic       sel_fail;
  logic [7:0] sel_fail_addr;
  logic [6:0] sel_fail_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
      all_done <= 1'b0;
      sel_fail <= 1'b0;
      sel_fail_addr <= 8'd0;
      sel_fail_bit <= 7'd0;
      for (int t = 0; t < TILES; t++) begin
        tile_fail_count[t] <= 4'd0;
      end
    end else begin
      any_fail <= |fail_flag;
      all_done <= &done_flag;
      sel_fail <= sel_valid && selected_fail;
      sel_fail_addr <= sel_valid ? bist_fail_addr[8*sel_tile +: 8] : 8'd0;
      sel_fail_bit <= sel_valid ? bist_fail_bit[7*sel_tile +: 7] : 7'd0;
      for (int t = 0; t < TILES; t++) begin
        logic [3:0] count;
        count = 4'd0;
        for (int m = 0; m < TILE_MACROS; m++) begin
          count = count + 4'(fail_flag[TILE_MACROS*t+m]);
        end
        tile_fail_count[t] <= count;
      end
    end
  end

  // Status, second stage: the word offered to the TCK side
  // It only changes together with the acknowledge, so the TCK side samples it
  // stable two tck edges later.
  logic [6:0]  fail_count;
  logic [31:0] status_word;

  always_comb begin
    fail_count = 7'd0;
    for (int t = 0; t < TILES; t++) begin
      fail_count = fail_count + 7'(tile_fail_count[t]);
    end
    status_word = {6'd0, sel_fail_bit, sel_fail_addr, sel_fail, fail_count, any_fail, run && all_done, run && !all_done};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= 32'd0;
    end else if (settling && settle_count == 4'd0) begin
      status_hold <= status_word;
    end
  end

endmodule
