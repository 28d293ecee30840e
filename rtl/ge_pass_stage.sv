// One register stage of the pass-through bus, placed as a unit by the floorplan
module ge_pass_stage (
  input  logic         clk,

  input  logic         valid_in,
  input  logic [575:0] data_in,
  output logic         valid_out,
  output logic [575:0] data_out
);

  // No reset, so the bus keeps moving while the core is in reset
  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    data_out <= data_in;
  end

endmodule
