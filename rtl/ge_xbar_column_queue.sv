// Crossbar destination queue: a ring of entries that takes up to two events a cycle, one from
// each arbiter group, and sends its head over the destination's port. When both groups write,
// group 0 takes the tail slot and group 1 the slot after it. A tile column sends against the
// tile's input credits, which read_ready returns, and the link column pops on read_ready.
module ge_xbar_column_queue
  import ge_pkg::*;
#(
  parameter int DEPTH = 7,
  parameter bit TILE_PORT = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [1:0]                   write_valid,
  input  logic [1:0][EVENT_W-1:0]      write_data,
  output logic [$clog2(DEPTH+1)-1:0]   count_next,

  output logic                         read_valid,
  output logic [EVENT_W-1:0]           read_data,
  input  logic                         read_ready,

  output logic                         holding
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot);
    return (slot == POINTER_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [EVENT_W-1:0]   entry [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] second_slot;
  logic [COUNT_W-1:0]   count;
  logic                 pop;

  // Pointers and count
  assign second_slot = write_valid[0] ? next_slot(tail) : tail;
  assign count_next = count + COUNT_W'(write_valid[0]) + COUNT_W'(write_valid[1]) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= next_slot(head);
      end
      if (write_valid[1]) begin
        tail <= next_slot(second_slot);
      end else if (write_valid[0]) begin
        tail <= next_slot(tail);
      end
      count <= count_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_valid[0] && tail == POINTER_W'(e)) begin
        entry[e] <= write_data[0];
      end else if (write_valid[1] && second_slot == POINTER_W'(e)) begin
        entry[e] <= write_data[1];
      end
    end
  end

  // Read port
  // The head goes out through the read multiplexer only, and the register at the far end of
  // the port captures it.
  assign holding = count != '0;
  assign read_data = entry[head];

  if (TILE_PORT) begin : g_credit_port
    logic [3:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 4'(EVT_IN_CREDITS);
      end else begin
        credits <= credits - 4'(pop) + 4'(read_ready);
      end
    end

    assign pop = holding & (credits != 4'd0);
    assign read_valid = pop;
  end else begin : g_ready_port
    assign pop = holding & read_ready;
    assign read_valid = holding;
  end

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Never more entries than the ring holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    32'(count) + 32'(write_valid[0]) + 32'(write_valid[1]) - 32'(pop) <= DEPTH);

  if (TILE_PORT) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) read_valid |-> g_credit_port.credits != 4'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) g_credit_port.credits <= 4'(EVT_IN_CREDITS));
  end
`endif

endmodule
