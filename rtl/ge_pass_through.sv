// HBM return bus across the cluster in exactly three register stages
module ge_pass_through (
  input  logic         clk,

  input  logic         pass_in_valid,
  input  logic [575:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [575:0] pass_out_data
);

  logic         west_valid;
  logic [575:0] west_data;
  logic         middle_valid;
  logic [575:0] middle_data;

  ge_pass_stage u_stage_west (
    .clk,
    .valid_in (pass_in_valid),
    .data_in  (pass_in_data),
    .valid_out(west_valid),
    .data_out (west_data)
  );

  ge_pass_stage u_stage_middle (
    .clk,
    .valid_in (west_valid),
    .data_in  (west_data),
    .valid_out(middle_valid),
    .data_out (middle_data)
  );

  ge_pass_stage u_stage_east (
    .clk,
    .valid_in (middle_valid),
    .data_in  (middle_data),
    .valid_out(pass_out_valid),
    .data_out (pass_out_data)
  );

endmodule
