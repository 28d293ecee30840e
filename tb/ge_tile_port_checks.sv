// Checks of the tile's idle and drained outputs, bound into every ge_tile of the bench
module ge_tile_port_checks (
  input logic clk_core,
  input logic rst_n,
  input logic stat_idle,
  input logic stat_drained,
  input logic evt_in_valid,
  input logic evt_in_ready
);

  // The record clear takes 257 cycles from the tile's own reset release, which comes one cycle after rst_n, and
  // stat_drained is registered once more. So it is low for at least 257 cycles from the first edge that sees rst_n high.
  localparam int CLEAR_CYCLES = 257;

  // Failures are counted as well, and reported as a bench failure when the run ends, because a simulator that carries
  // on after $error would otherwise let the bench print BENCH PASS last.
  int failures = 0;

  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // cycles since release
  int released_cycles;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      released_cycles <= 0;
    end else if (released_cycles < CLEAR_CYCLES) begin
      released_cycles <= released_cycles + 1;
    end
  end

  // events the tile has taken
  // An event is counted only when rst_n was also high at the edge before, because until then the tile's port register
  // is still held in reset and drops it.
  logic rst_n_last;
  logic event_taken;
  logic [1:0] event_history;

  always_ff @(posedge clk_core) begin
    rst_n_last <= rst_n;
  end

  assign event_taken = rst_n && rst_n_last && evt_in_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_history <= '0;
    end else begin
      event_history <= {event_history[0], event_taken};
    end
  end

  // events without a returned credit
  // A credit comes back when the event leaves the input queue for the coalescer, where it is still held, so the count
  // is judged one cycle late. A credit with no event counted is one that the tile returned for an event from before
  // the reset.
  int events_held;
  logic events_were_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      events_held <= 0;
      events_were_held <= 1'b0;
    end else begin
      events_held <= events_held + int'(event_taken) - int'(evt_in_ready && events_held != 0);
      events_were_held <= events_held != 0;
    end
  end

  // checks
  drained_known: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    !$isunknown(stat_drained))
    else begin
      failures++;
      $error("stat_drained is unknown after reset");
    end

  idle_known: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    !$isunknown(stat_idle))
    else begin
      failures++;
      $error("stat_idle is unknown after reset");
    end

  drained_low_in_clear: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    released_cycles < CLEAR_CYCLES |-> !stat_drained)
    else begin
      failures++;
      $error("stat_drained high %0d cycles after reset, while the records are being cleared", $sampled(released_cycles));
    end

  idle_means_drained: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    stat_idle |-> stat_drained)
    else begin
      failures++;
      $error("stat_idle high with stat_drained low");
    end

  drained_low_after_event: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    event_history[1] |-> !stat_drained)
    else begin
      failures++;
      $error("stat_drained high two cycles after an event entered the tile");
    end

  drained_low_with_credits_out: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
    events_were_held |-> !stat_drained)
    else begin
      failures++;
      $error("stat_drained high while events taken before the last cycle have not returned their credit");
    end

  // failure count
  final begin
    if (failures > 0) begin
      $display("BENCH FAIL (%0d tile port check failures in %m)", failures);
    end
  end

endmodule

bind ge_tile ge_tile_port_checks u_port_checks (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .stat_idle    (stat_idle),
  .stat_drained (stat_drained),
  .evt_in_valid (evt_in_valid),
  .evt_in_ready (evt_in_ready)
);
