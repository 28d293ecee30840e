// Tile event input queue: eight entries that shift toward the head on every pop,
// so the head always comes straight from a register. Entry i is filled when it is
// the first free entry after this cycle's pop. The sender holds one credit per
// entry, so a push never finds the queue full.
module ge_event_queue
  import ge_pkg::*;
#(
  parameter int DEPTH = EVT_IN_CREDITS,
  parameter int WIDTH = INDEX_W + VALUE_W
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready,

  output logic             popped,
  output logic             empty
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop;

  assign pop = valid[0] && head_ready;

  // Occupancy, kept as a thermometer code
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] load;

  assign valid_shifted = pop ? {1'b0, valid[DEPTH-1:1]} : valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push_valid && !valid_shifted[0];
      end else begin
        load[i] = push_valid && valid_shifted[i-1] && !valid_shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_shifted | load;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (load[i]) begin
        entry[i] <= push_data;
      end else if (pop && valid[i+1]) begin
        entry[i] <= entry[i+1];
      end
    end
    if (load[DEPTH-1]) begin
      entry[DEPTH-1] <= push_data;
    end
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];
  assign popped = pop;
  assign empty = !valid[0];

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push_valid |-> !valid[DEPTH-1] || pop);
`endif

endmodule
