// Stuck-at fault shared by the SRAM models, included inside each model

task automatic fault_setup(output reg on, output integer addr, output integer bit_number, output integer stuck);
  reg [8*256-1:0] wanted;
  reg [8*256-1:0] here;
  integer wanted_length;
  integer here_length;
  integer start;
  integer position;
  reg same;
  on = 1'b0;
  addr = 0;
  bit_number = 0;
  stuck = 0;
  wanted = 0;
  if ($value$plusargs("sram_fault=%s", wanted)) begin
    here = 0;
    $sformat(here, "%m");
    wanted_length = 0;
    while (wanted_length < 256 && wanted[8*wanted_length +: 8] != 8'h00) wanted_length = wanted_length + 1;
    here_length = 0;
    while (here_length < 256 && here[8*here_length +: 8] != 8'h00) here_length = here_length + 1;
    // strings are right-aligned: compare every alignment of wanted within here
    for (start = 0; start + wanted_length <= here_length; start = start + 1) begin
      same = 1'b1;
      for (position = 0; position < wanted_length; position = position + 1) begin
        if (here[8*(start+position) +: 8] != wanted[8*position +: 8]) same = 1'b0;
      end
      if (same && wanted_length > 0) on = 1'b1;
    end
    if (on) begin
      if (!$value$plusargs("sram_fault_addr=%d", addr)) addr = 0;
      if (!$value$plusargs("sram_fault_bit=%d", bit_number)) bit_number = 0;
      if (!$value$plusargs("sram_fault_stuck=%d", stuck)) stuck = 0;
      $display("sram model: stuck-at-%0d fault at word %0d bit %0d in %m", stuck, addr, bit_number);
    end
  end
endtask

function automatic [127:0] fault_apply(input [127:0] word, input integer word_addr);
  fault_apply = word;
  if (fault_on && word_addr == fault_addr) fault_apply[fault_bit] = fault_stuck[0];
endfunction
