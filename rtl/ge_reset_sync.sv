// Reset synchronizer: asserts at once, releases after two clock edges.
// In test mode the raw pin drives the reset, so the tester controls it.
module ge_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode bypass
  // Written as an OR rather than a multiplexer, which equals it because the raw pin also clears stage2. Synthesis
  // maps a multiplexer with a consensus term that keeps the raw pin in the output's logic when test_mode is low.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule
