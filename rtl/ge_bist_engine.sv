// March C- engine for the tile's twelve SRAMs.
// While bist_run is high the SRAMs take their BIST paths. The engine first runs the
// six March elements over the eight bin RAMs in parallel (writes on the write port,
// reads on the read port), then over the four record RAMs. Read data is registered
// one cycle after the SRAM output and compared in the next cycle, and each macro
// keeps its fail flag with the address and lowest bit of its first failing read.
module ge_bist_engine
  import ge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_run,
  input  logic [3:0]   bist_sel,

  output logic         bist_select,
  output logic         bist_bin_read_enable,
  output logic [6:0]   bist_bin_read_addr,
  output logic         bist_bin_write_enable,
  output logic [6:0]   bist_bin_write_addr,
  output logic [63:0]  bist_bin_write_data,
  output logic         bist_rec_enable,
  output logic         bist_rec_write,
  output logic [7:0]   bist_rec_addr,
  output logic [127:0] bist_rec_write_data,

  input  logic [511:0] bin_read_data,
  input  logic [511:0] rec_read_data,

  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [7:0]   bist_fail_addr,
  output logic [6:0]   bist_fail_bit
);

  localparam int SLOTS = BIN_RAMS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // March sequencer state
  logic       active;
  logic       draining;
  logic       record_phase;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  // Operation of the current step
  logic       op_read;
  logic       op_value;
  logic       last_op_of_address;
  logic       descending;
  logic [7:0] last_address;
  logic       end_of_element;
  logic       next_descending;
  logic       start;

  assign op_read = (element == LAST_ELEMENT) || ((element != 3'd0) && !second_op);
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_op_of_address = (element == 3'd0) || (element == LAST_ELEMENT) || second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = record_phase ? 8'd255 : 8'd127;
  assign end_of_element = descending ? (address == 8'd0) : (address == last_address);
  assign start = bist_run && !bist_select;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      active <= 1'b0;
      record_phase <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      record_phase <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (active) begin
      if (!last_op_of_address) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!end_of_element) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_descending ? last_address : 8'd0;
        end else if (!record_phase) begin
          record_phase <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // BIST bus registers
  logic issue_check;
  logic issue_expected;
  logic issue_record;
  logic issue_write_value;
  logic [7:0] issue_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      bist_select <= 1'b0;
      bist_bin_read_enable <= 1'b0;
      bist_bin_write_enable <= 1'b0;
      bist_rec_enable <= 1'b0;
      bist_rec_write <= 1'b0;
      issue_check <= 1'b0;
    end else begin
      bist_select <= 1'b1;
      bist_bin_read_enable <= active && !record_phase && op_read;
      bist_bin_write_enable <= active && !record_phase && !op_read;
      bist_rec_enable <= active && record_phase;
      bist_rec_write <= active && record_phase && !op_read;
      issue_check <= active && op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_record <= 1'b0;
      issue_address <= 8'd0;
    end else if (active) begin
      issue_record <= record_phase;
      issue_address <= address;
    end
  end

  // Expected word and write word are kept apart so that the write data, which
  // fans out to every BIST data pin, only toggles when a write needs it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_expected <= 1'b0;
    end else if (active && op_read) begin
      issue_expected <= op_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_write_value <= 1'b0;
    end else if (active && !op_read) begin
      issue_write_value <= op_value;
    end
  end

  assign bist_bin_read_addr = issue_address[6:0];
  assign bist_bin_write_addr = issue_address[6:0];
  assign bist_bin_write_data = {64{issue_write_value}};
  assign bist_rec_addr = issue_address;
  assign bist_rec_write_data = {128{issue_write_value}};

  // Read tag while the SRAM answers
  logic       read_check;
  logic       read_expected;
  logic       read_record;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      read_check <= 1'b0;
    end else begin
      read_check <= issue_check;
    end
  end

  always_ff @(posedge clk) begin
    read_expected <= issue_expected;
    read_record <= issue_record;
    read_address <= issue_address;
  end

  // Capture of the read data
  // The bin and record phases never overlap, so one 512-bit register serves both:
  // bin way s sits in slot s, record bank k in slots 2k and 2k+1.
  logic         compare_check;
  logic         compare_expected;
  logic         compare_record;
  logic [7:0]   compare_address;
  logic [511:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      compare_check <= 1'b0;
    end else begin
      compare_check <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= read_expected;
    compare_record <= read_record;
    compare_address <= read_address;
  end

  // Loading zero between BIST reads costs one AND-OR gate a bit instead of a
  // multiplexer and a hold path, and keeps the register still in functional mode.
  logic capture_bin;
  logic capture_record;

  assign capture_bin = read_check && !read_record;
  assign capture_record = read_check && read_record;

  always_ff @(posedge clk) begin
    captured <= (bin_read_data & {512{capture_bin}}) | (rec_read_data & {512{capture_record}});
  end

  // Compare per 64-bit slot
  // The lowest differing bit is found per byte and then across bytes, which is
  // smaller than one 64-bit priority chain.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  logic [SLOTS-1:0] slot_fail;
  logic [5:0]       slot_bit [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] difference;
      logic [7:0]  byte_fail;
      logic [2:0]  byte_bit [8];
      logic [2:0]  first_byte;
      difference = captured[64*s +: 64] ^ {64{compare_expected}};
      for (int b = 0; b < 8; b++) begin
        byte_fail[b] = |difference[8*b +: 8];
        byte_bit[b] = lowest_of_eight(difference[8*b +: 8]);
      end
      first_byte = lowest_of_eight(byte_fail);
      slot_fail[s] = |byte_fail;
      slot_bit[s] = {first_byte, byte_bit[first_byte]};
    end
  end

  // First failure per bin way
  logic [BIN_RAMS-1:0] bin_fail;
  logic [6:0] bin_fail_addr [BIN_RAMS];
  logic [5:0] bin_fail_bit [BIN_RAMS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < BIN_RAMS; m++) begin
      if (!rst_n || start) begin
        bin_fail[m] <= 1'b0;
        bin_fail_addr[m] <= 7'd0;
        bin_fail_bit[m] <= 6'd0;
      end else if (compare_check && !compare_record && slot_fail[m] && !bin_fail[m]) begin
        bin_fail[m] <= 1'b1;
        bin_fail_addr[m] <= compare_address[6:0];
        bin_fail_bit[m] <= slot_bit[m];
      end
    end
  end

  // First failure per record bank
  logic [RECORD_RAMS-1:0] rec_fail;
  logic [7:0] rec_fail_addr [RECORD_RAMS];
  logic [6:0] rec_fail_bit [RECORD_RAMS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORD_RAMS; k++) begin
      if (!rst_n || start) begin
        rec_fail[k] <= 1'b0;
        rec_fail_addr[k] <= 8'd0;
        rec_fail_bit[k] <= 7'd0;
      end else if (compare_check && compare_record && (slot_fail[2*k] || slot_fail[2*k+1]) && !rec_fail[k]) begin
        rec_fail[k] <= 1'b1;
        rec_fail_addr[k] <= compare_address;
        rec_fail_bit[k] <= slot_fail[2*k] ? {1'b0, slot_bit[2*k]} : {1'b1, slot_bit[2*k+1]};
      end
    end
  end

  assign bist_fail = {rec_fail, bin_fail};

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      draining <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      draining <= (active && record_phase && element == LAST_ELEMENT && end_of_element) || (draining && (issue_check || read_check || compare_check));
      bist_done <= bist_done || (draining && !issue_check && !read_check && !compare_check);
    end
  end

  // Result of the selected macro
  always_comb begin
    bist_fail_addr = 8'd0;
    bist_fail_bit = 7'd0;
    for (int m = 0; m < BIN_RAMS; m++) begin
      if (bist_sel == 4'(m)) begin
        bist_fail_addr = {1'b0, bin_fail_addr[m]};
        bist_fail_bit = {1'b0, bin_fail_bit[m]};
      end
    end
    for (int k = 0; k < RECORD_RAMS; k++) begin
      if (bist_sel == 4'(BIN_RAMS + k)) begin
        bist_fail_addr = rec_fail_addr[k];
        bist_fail_bit = rec_fail_bit[k];
      end
    end
  end

endmodule
