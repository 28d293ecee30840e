// Round-robin arbiter whose pointer moves past the last issued request
module ge_xbar_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,

  input  logic [WIDTH-1:0] issued
);

  // Positions at or after the pointer, as a thermometer mask
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] mask_next;

  assign masked_request = request & priority_mask;
  assign masked_first = masked_request & (~masked_request + 1'b1);
  assign request_first = request & (~request + 1'b1);

  always_comb begin
    if (!enable) begin
      grant = '0;
    end else if (|masked_request) begin
      grant = masked_first;
    end else begin
      grant = request_first;
    end
  end

  // Pointer update, one cycle after the grant
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      mask_next[i] = passed;
      passed = passed | issued[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|issued) begin
      priority_mask <= mask_next;
    end
  end

endmodule
