// Flops of the kit with a named state, so that the scan capture reference can be loaded and read back

// The state is the bit taken from D, and QN is its complement as in the kit's cells. A clock edge through an
// unknown leaves the state alone only where D already equals it, and so does a change of D while the clock is
// unknown, as the kit's tables do.
`define reference_dff(NAME) \
module NAME (QN, D, CLK); \
  output QN; \
  input D, CLK; \
  reg state; \
  reg last_clock = 1'b0; \
  assign QN = ~state; \
  always @(CLK) begin \
    if (last_clock === 1'b0 && CLK === 1'b1) begin \
      state <= D; \
    end else if (last_clock !== CLK && last_clock !== 1'b1 && CLK !== 1'b0 && D !== state) begin \
      state <= 1'bx; \
    end \
    last_clock = CLK; \
  end \
  always @(D) begin \
    if (CLK !== 1'b0 && CLK !== 1'b1 && D !== state) begin \
      state <= 1'bx; \
    end \
  end \
endmodule

`reference_dff(DFFHQNx1_ASAP7_75t_R)
`reference_dff(DFFHQNx2_ASAP7_75t_R)
`reference_dff(DFFHQNx3_ASAP7_75t_R)

// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;
  assign QN = ~state;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      state <= 1'bx;
    end else begin
      state <= D;
    end
  end
endmodule
