// Queue of vertices waiting for their edge lists; degree-0 vertices are dropped on entry
module ge_gen_vertex_queue
  import ge_pkg::*;
#(
  parameter int DEPTH = 4
)(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push_valid,
  input  logic [VALUE_W-1:0]      push_value,
  input  logic [BEAT_INDEX_W-1:0] push_beat,
  input  logic [DEGREE_W-1:0]     push_degree,
  output logic                    push_ready,

  output logic                    head_valid,
  output logic [VALUE_W-1:0]      head_value,
  output logic [BEAT_INDEX_W-1:0] head_beat,
  output logic [DEGREE_W-1:0]     head_degree,
  input  logic                    head_pop
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [VALUE_W-1:0]      value [DEPTH];
  logic [BEAT_INDEX_W-1:0] beat [DEPTH];
  logic [DEGREE_W-1:0]     degree [DEPTH];
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W:0]      count;
  logic [POINTER_W:0]      count_next;
  logic                    push;
  logic                    pop;

  assign push = push_valid && push_ready && push_degree != '0;
  assign pop = head_pop && head_valid;
  assign count_next = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      push_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      push_ready <= count_next != (POINTER_W + 1)'(DEPTH);
      head_valid <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      value[write_pointer] <= push_value;
      beat[write_pointer] <= push_beat;
      degree[write_pointer] <= push_degree;
    end
  end

  assign head_value = value[read_pointer];
  assign head_beat = beat[read_pointer];
  assign head_degree = degree[read_pointer];

endmodule
