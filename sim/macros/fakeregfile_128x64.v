// Model of the kit's 128x64 two-port register file, with the LEF's pins.
// One write port and one read port, each on its own clock. A read of the word
// being written in the same cycle returns the old word. The read data holds
// between reads.
//
// Fault injection for the MBIST test: +sram_fault=TEXT picks every instance
// whose hierarchical name contains TEXT, and +sram_fault_addr=A,
// +sram_fault_bit=B and +sram_fault_stuck=V make that bit of that word stick
// at V (default 0).
module fakeregfile_128x64 (
  input wire rclk,
  input wire ren_in,
  input wire [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wire wclk,
  input wire wen_in,
  input wire [6:0] waddr_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg fault_on;
  integer fault_addr;
  integer fault_bit;
  integer fault_stuck;

  `include "sram_fault.vh"

  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_stuck = 0;
    fault_setup(fault_on, fault_addr, fault_bit, fault_stuck);
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= fault_apply({64'd0, (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)}, {25'd0, waddr_in})[63:0];
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
