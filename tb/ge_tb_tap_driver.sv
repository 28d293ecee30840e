// IEEE 1149.1 driver: tck runs only while the driver shifts, 40 ns a cycle
`timescale 1ps / 1ps
module ge_tb_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam int HALF_PS = 20000;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  // one tck cycle: inputs change while tck is low, tdo is taken at the rising edge
  task automatic clock(input logic mode_select, input logic data_in, output logic data_out);
    tms = mode_select;
    tdi = data_in;
    #(HALF_PS);
    tck = 1'b1;
    data_out = tdo;
    #(HALF_PS);
    tck = 1'b0;
  endtask

  // trst_n with tck stopped; it starts high so that the pulse has a falling edge
  task automatic reset(input int low_ps);
    trst_n = 1'b0;
    #(low_ps);
    trst_n = 1'b1;
    #(HALF_PS);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      clock(1'b0, 1'b0, unused);
    end
  endtask

  // five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      clock(1'b1, 1'b0, unused);
    end
    clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan and back; bits go in and come out LSB first.
  task automatic scan(input logic instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    if (instruction) begin
      clock(1'b1, 1'b0, bit_out);
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // As scan, but through Pause after bit pause_after - 1 and again after the
  // last bit, leaving each Pause through Exit2. Pausing shifts nothing.
  task automatic scan_paused(input logic instruction, input int length, input int pause_after,
                             input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    if (instruction) begin
      clock(1'b1, 1'b0, bit_out);
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        clock(1'b0, 1'b0, bit_out);
        clock(1'b0, 1'b0, bit_out);
        clock(1'b1, 1'b0, bit_out);
        clock(1'b0, 1'b0, bit_out);
      end
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // Capture, then straight to Exit1 and Update with nothing shifted
  task automatic scan_empty(input logic instruction);
    logic unused;
    clock(1'b1, 1'b0, unused);
    if (instruction) begin
      clock(1'b1, 1'b0, unused);
    end
    clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
