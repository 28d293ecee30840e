// Vertex record bank: 256x128 single-port RAM with its BIST multiplexers and comparator
module ge_record_ram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_write_data,

  input  logic         bist_clear,
  input  logic         bist_check,
  input  logic         bist_expected,
  input  logic [7:0]   bist_check_addr,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr,
  output logic [6:0]   bist_fail_bit
);

  logic         ce;
  logic         we;
  logic [7:0]   address;
  logic [127:0] wdata;

  assign ce = bist_select ? bist_enable : enable;
  assign we = bist_select ? bist_write : write;
  assign address = bist_select ? bist_addr : addr;
  assign wdata = bist_select ? bist_write_data : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (read_data)
  );

  // Compare inputs, one cycle behind the engine's broadcast
  logic       check_q;
  logic       expected_q;
  logic [7:0] check_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= bist_expected;
    check_addr_q <= bist_check_addr;
  end

  // BIST compare
  // The read data is compared straight off the macro outputs, so the functional
  // path sees one gate input per bit and no multiplexer. The lowest differing bit
  // is found per byte, then per half word, then across the halves.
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

  logic [127:0] difference;
  logic [15:0]  byte_fail;
  logic [2:0]   byte_bit [16];
  logic         low_half_fail;
  logic [3:0]   first_byte;

  always_comb begin
    difference = read_data ^ {128{expected_q}};
    for (int b = 0; b < 16; b++) begin
      byte_fail[b] = |difference[8*b +: 8];
      byte_bit[b] = lowest_of_eight(difference[8*b +: 8]);
    end
    low_half_fail = |byte_fail[7:0];
    first_byte = low_half_fail ? {1'b0, lowest_of_eight(byte_fail[7:0])} : {1'b1, lowest_of_eight(byte_fail[15:8])};
  end

  // First failure
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
      bist_fail_bit <= 7'd0;
    end else if (check_q && (|byte_fail) && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_addr_q;
      bist_fail_bit <= {first_byte, byte_bit[first_byte]};
    end
  end

endmodule
