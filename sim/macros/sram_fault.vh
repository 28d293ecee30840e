// Planted SRAM faults shared by the SRAM models, included inside each model

// +sram_fault=TEXT picks every instance whose hierarchical name contains TEXT,
// and bit +sram_fault_bit of word +sram_fault_addr sticks at +sram_fault_stuck.
// With +sram_fault_aggressor=G it is a coupling fault instead: a write that
// changes that bit of word G to the stuck value also sets the victim bit to it.
task automatic fault_setup(output reg on, output integer addr, output integer bit_number, output integer stuck,
                           output integer aggressor);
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
  aggressor = -1;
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
      if (!$value$plusargs("sram_fault_aggressor=%d", aggressor)) aggressor = -1;
      if (aggressor < 0) begin
        $display("sram model: stuck-at-%0d fault at word %0d bit %0d in %m", stuck, addr, bit_number);
      end else begin
        $display("sram model: coupling fault, bit %0d of word %0d set to %0d by word %0d in %m", bit_number, addr, stuck,
                 aggressor);
      end
    end
  end
endtask

function automatic [127:0] fault_apply(input [127:0] word, input integer word_addr);
  fault_apply = word;
  if (fault_on && fault_aggressor < 0 && word_addr == fault_addr) fault_apply[fault_bit] = fault_stuck[0];
endfunction

// A write to the aggressor word that changes its bit to the coupled value
function automatic fault_couples(input [127:0] old_word, input [127:0] new_word, input integer word_addr);
  fault_couples = fault_on && fault_aggressor >= 0 && word_addr == fault_aggressor
                  && old_word[fault_bit] === !fault_stuck[0] && new_word[fault_bit] === fault_stuck[0];
endfunction
