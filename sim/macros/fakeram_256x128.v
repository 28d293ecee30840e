// Model of the kit's 256x128 single-port RAM, with the LEF's pins.
// A write replaces the whole word (the kit's own model ORs it into the old
// one). The read data holds between reads, and a write leaves it unchanged.
// Planted faults come from sram_fault.vh.
module fakeram_256x128 (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [7:0] addr_in,
  input wire [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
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

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= fault_apply(wd_in, {24'd0, addr_in});
      if (fault_couples(mem[addr_in], wd_in, {24'd0, addr_in}) && mem[fault_addr][fault_bit] !== fault_stuck[0]) begin
        mem[fault_addr][fault_bit] <= fault_stuck[0];
        $display("sram model: write to word %0d set bit %0d of word %0d to %0d at %0t in %m", addr_in, fault_bit,
                 fault_addr, fault_stuck, $time);
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
