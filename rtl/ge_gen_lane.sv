// Generator lane: turns one edge a cycle into an event, three cycles after the step
module ge_gen_lane
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_mode,

  input  logic               send,
  input  logic [31:0]        edge_word,
  input  logic [VALUE_W-1:0] value,

  output logic               lane_valid,
  output logic [EVENT_W-1:0] lane_data,
  output logic               busy
);

  edge_t              edge_in;

  logic               first_valid;
  logic [VID_W-1:0]   first_destination;
  logic [WEIGHT_W-1:0] first_weight;
  logic [VALUE_W-1:0] first_value;

  logic               second_valid;
  logic [VID_W-1:0]   second_destination;
  logic [VALUE_W:0]   second_sum;
  logic [VALUE_W+6:0] second_low;
  logic [VALUE_W+6:0] second_high;

  logic [VALUE_W+WEIGHT_W-1:0] product;
  logic [VALUE_W-1:0] result;

  assign edge_in = edge_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      first_valid <= send;
      second_valid <= first_valid;
      lane_valid <= second_valid;
    end
  end

  // The 30x14 product is split on the weight into two 30x7 products, summed in
  // the next cycle, to keep each stage within the clock.
  always_ff @(posedge clk) begin
    first_destination <= edge_in.destination;
    first_weight <= edge_in.weight;
    first_value <= value;

    second_destination <= first_destination;
    second_sum <= {1'b0, first_value} + (VALUE_W + 1)'(first_weight);
    second_low <= first_value * first_weight[6:0];
    second_high <= first_value * first_weight[13:7];
  end

  assign product = (VALUE_W + WEIGHT_W)'(second_low) + {second_high, 7'b0000000};

  always_comb begin
    if (cfg_mode == MODE_ADD) begin
      result = product[VALUE_W+WEIGHT_W-1:WEIGHT_W];
    end else if (second_sum[VALUE_W]) begin
      result = VALUE_MAX;
    end else begin
      result = second_sum[VALUE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= {second_destination, result};
  end

  assign busy = first_valid || second_valid || lane_valid;

endmodule
