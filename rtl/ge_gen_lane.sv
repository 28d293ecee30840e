// Generator lane: turns one edge a cycle into an event in a three-stage pipeline
// that holds its events while the lane has no credit. The credit is spent when
// the event leaves the last stage for the tile's port register, and a credit
// that arrives in a cycle can be spent in that cycle.
module ge_gen_lane
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_mode,

  input  logic               send,
  output logic               send_ready,
  input  logic [31:0]        edge_word,
  input  logic [VALUE_W-1:0] value,

  output logic               lane_valid,
  output logic [EVENT_W-1:0] lane_data,
  input  logic               lane_credit,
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

  logic               out_valid;

  logic [VALUE_W+WEIGHT_W-1:0] product;
  logic [VALUE_W-1:0] result;

  logic [2:0]         credits;
  logic               has_credit;
  logic               out_ready;
  logic               second_ready;

  assign edge_in = edge_word;

  // Stage enables
  // A stage moves on when the one after it is empty or moving on itself.
  assign has_credit = credits != 3'd0 || lane_credit;
  assign lane_valid = out_valid && has_credit;
  assign out_ready = !out_valid || has_credit;
  assign second_ready = !second_valid || out_ready;
  assign send_ready = !first_valid || second_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (send_ready) begin
        first_valid <= send;
      end
      if (second_ready) begin
        second_valid <= first_valid;
      end
      if (out_ready) begin
        out_valid <= second_valid;
      end
    end
  end

  // The 30x14 product is split on the weight into two 30x7 products, summed in
  // the next cycle, to keep each stage within the clock.
  always_ff @(posedge clk) begin
    if (send) begin
      first_destination <= edge_in.destination;
      first_weight <= edge_in.weight;
      first_value <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && second_ready) begin
      second_destination <= first_destination;
      second_sum <= {1'b0, first_value} + (VALUE_W + 1)'(first_weight);
      second_low <= first_value * first_weight[6:0];
      second_high <= first_value * first_weight[13:7];
    end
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
    if (second_valid && out_ready) begin
      lane_data <= {second_destination, result};
    end
  end

  // Port credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(LANE_CREDITS);
    end else begin
      credits <= credits - 3'(lane_valid) + 3'(lane_credit);
    end
  end

  assign busy = first_valid || second_valid || out_valid;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // credits stay within the crossbar's buffer depth
  property credit_in_range;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      credits <= 3'(LANE_CREDITS) && 4'(credits) + 4'(lane_credit) <= 4'(LANE_CREDITS) + 4'(lane_valid);
  endproperty
  assert property (credit_in_range);

  property send_when_ready;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      send |-> send_ready;
  endproperty
  assert property (send_when_ready);

  // a held event stays in its stage unchanged until it moves on
  property first_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      first_valid && !second_ready |=> first_valid && $stable(first_destination) && $stable(first_weight) && $stable(first_value);
  endproperty
  assert property (first_held);

  property second_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      second_valid && !out_ready |=> second_valid && $stable(second_destination) && $stable(second_sum) && $stable(second_low) && $stable(second_high);
  endproperty
  assert property (second_held);

  property out_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      out_valid && !lane_valid |=> out_valid && $stable(lane_data);
  endproperty
  assert property (out_held);
`endif

endmodule
