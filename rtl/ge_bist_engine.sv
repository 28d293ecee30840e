// March C- engine for the tile's twelve SRAMs.
// While bist_run is high the SRAMs take their BIST paths. The engine first runs the
// six March elements over the eight bin RAMs in parallel (writes on the write port,
// reads on the read port), then over the four record RAMs. Each SRAM wrapper compares
// its own read data in the cycle after the read and keeps its first failure, so the
// engine only broadcasts the expected value and address and gathers the results.
module ge_bist_engine
  import ge_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bist_run,
  input  logic [3:0]                bist_sel,

  output logic                      bist_select,
  output logic                      bist_bin_read_enable,
  output logic [6:0]                bist_bin_read_addr,
  output logic                      bist_bin_write_enable,
  output logic [6:0]                bist_bin_write_addr,
  output logic [63:0]               bist_bin_write_data,
  output logic                      bist_rec_enable,
  output logic                      bist_rec_write,
  output logic [7:0]                bist_rec_addr,
  output logic [127:0]              bist_rec_write_data,

  output logic                      bist_clear,
  output logic                      bist_bin_check,
  output logic                      bist_rec_check,
  output logic                      bist_expected,
  output logic [7:0]                bist_check_addr,

  input  logic [BIN_RAMS-1:0]       bin_fail,
  input  logic [7*BIN_RAMS-1:0]     bin_fail_addr,
  input  logic [6*BIN_RAMS-1:0]     bin_fail_bit,
  input  logic [RECORD_RAMS-1:0]    rec_fail,
  input  logic [8*RECORD_RAMS-1:0]  rec_fail_addr,
  input  logic [7*RECORD_RAMS-1:0]  rec_fail_bit,

  output logic                      bist_done,
  output logic [TILE_MACROS-1:0]    bist_fail,
  output logic [7:0]                bist_fail_addr,
  output logic [6:0]                bist_fail_bit
);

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

  // Compare broadcast
  // Check, expected value and address leave together with the read. Each wrapper
  // registers them next to its macro, so this broadcast to twelve wrappers gets a
  // whole cycle and the compare starts from local flops.
  logic compare_pending;

  assign bist_bin_check = issue_check && !issue_record;
  assign bist_rec_check = issue_check && issue_record;
  assign bist_expected = issue_expected;
  assign bist_check_addr = issue_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= issue_check;
    end
  end

  // The wrappers clear their results in the cycle after bist_run rises, long
  // before the first read of the March test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
    end
  end

  // Completion
  logic comparing;

  assign comparing = compare_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_run) begin
      draining <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      draining <= (active && record_phase && element == LAST_ELEMENT && end_of_element) || (draining && (issue_check || comparing));
      bist_done <= bist_done || (draining && !issue_check && !comparing);
    end
  end

  // Results
  assign bist_fail = {rec_fail, bin_fail};

  always_comb begin
    bist_fail_addr = 8'd0;
    bist_fail_bit = 7'd0;
    for (int m = 0; m < BIN_RAMS; m++) begin
      if (bist_sel == 4'(m)) begin
        bist_fail_addr = {1'b0, bin_fail_addr[7*m +: 7]};
        bist_fail_bit = {1'b0, bin_fail_bit[6*m +: 6]};
      end
    end
    for (int k = 0; k < RECORD_RAMS; k++) begin
      if (bist_sel == 4'(BIN_RAMS + k)) begin
        bist_fail_addr = rec_fail_addr[8*k +: 8];
        bist_fail_bit = rec_fail_bit[7*k +: 7];
      end
    end
  end

endmodule
