// Pass-through traffic on every cycle, checked three cycles later; never reset
`timescale 1ps / 1ps
module ge_tb_pass_checker (
  input  logic         clk,
  output logic         pass_in_valid,
  output logic [575:0] pass_in_data,
  input  logic         pass_out_valid,
  input  logic [575:0] pass_out_data
);

  logic [576:0] history [3];
  int known;
  int checks;
  int error_count;

  always @(posedge clk) begin
    logic [575:0] data;
    for (int i = 0; i < 18; i++) begin
      data[32*i +: 32] = $urandom;
    end
    pass_in_valid <= ($urandom_range(3) != 0);
    pass_in_data <= data;

    // the output now is the input of three edges before
    if (known >= 4) begin
      checks <= checks + 1;
      if ({pass_out_valid, pass_out_data} !== history[2]) begin
        if (error_count < 5) begin
          $display("ERROR: pass-through out valid %b data %h..., expected valid %b data %h...", pass_out_valid,
                   pass_out_data[63:0], history[2][576], history[2][63:0]);
        end
        error_count <= error_count + 1;
      end
    end
    history[2] <= history[1];
    history[1] <= history[0];
    history[0] <= {pass_in_valid, pass_in_data};
    if (known < 4) begin
      known <= known + 1;
    end
  end

endmodule
