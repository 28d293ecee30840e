// Model of the kit's 128x64 two-port register file, with the LEF's pins.
// One write port and one read port, each on its own clock. A read of the word
// being written in the same cycle returns the old word. The read data holds
// between reads. Planted faults come from sram_fault.vh.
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
  integer fault_aggressor;

  `include "sram_fault.vh"

  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_stuck = 0;
    fault_aggressor = -1;
    fault_setup(fault_on, fault_addr, fault_bit, fault_stuck, fault_aggressor);
  end

  wire [63:0] write_word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= fault_apply({64'd0, write_word}, {25'd0, waddr_in})[63:0];
      if (fault_couples({64'd0, mem[waddr_in]}, {64'd0, write_word}, {25'd0, waddr_in})
          && mem[fault_addr][fault_bit] !== fault_stuck[0]) begin
        mem[fault_addr][fault_bit] <= fault_stuck[0];
        $display("sram model: write to word %0d set bit %0d of word %0d to %0d at %0t in %m", waddr_in, fault_bit,
                 fault_addr, fault_stuck, $time);
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
