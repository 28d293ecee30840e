// Two-entry queue in front of the vertex update unit, holding the hashed record position
module ge_vu_input_queue
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push_valid,
  input  logic [INDEX_W-1:0] push_index,
  input  logic [VALUE_W-1:0] push_value,
  output logic               push_ready,

  output logic               head_valid,
  output logic [INDEX_W-1:0] head_position,
  output logic [VALUE_W-1:0] head_value,
  input  logic               head_pop,

  output logic               second_valid,
  output logic [1:0]         second_bank
);

  logic               push;
  logic [INDEX_W-1:0] position;
  logic [INDEX_W-1:0] second_position;
  logic [VALUE_W-1:0] second_value;

  assign push_ready = !second_valid;
  assign push = push_valid && !second_valid;
  assign position = index_hash(push_index);
  assign second_bank = second_position[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid || push || (head_valid && !head_pop);
      second_valid <= head_valid && !head_pop && (second_valid || push);
    end
  end

  // head refills from the second entry or straight from the input
  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      if (second_valid) begin
        head_position <= second_position;
        head_value <= second_value;
      end else begin
        head_position <= position;
        head_value <= push_value;
      end
    end
    if (push && head_valid && !head_pop) begin
      second_position <= position;
      second_value <= push_value;
    end
  end

endmodule
