// Bin store way: 128x64 two-port register file with its BIST multiplexers and comparator
module ge_bin_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        bist_select,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_addr,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_addr,
  input  logic [63:0] bist_write_data,

  input  logic        bist_clear,
  input  logic        bist_check,
  input  logic        bist_expected,
  input  logic [6:0]  bist_check_addr,
  output logic        bist_fail,
  output logic [6:0]  bist_fail_addr,
  output logic [5:0]  bist_fail_bit
);

  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign ren = bist_select ? bist_read_enable : read_enable;
  assign raddr = bist_select ? bist_read_addr : read_addr;
  assign wen = bist_select ? bist_write_enable : write_enable;
  assign waddr = bist_select ? bist_write_addr : write_addr;
  assign wdata = bist_select ? bist_write_data : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Compare inputs, one cycle behind the engine's broadcast
  logic       check_q;
  logic       expected_q;
  logic [6:0] check_addr_q;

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
  // is found per byte and then across bytes.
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

  logic [63:0] difference;
  logic [7:0]  byte_fail;
  logic [2:0]  byte_bit [8];
  logic [2:0]  first_byte;

  always_comb begin
    difference = read_data ^ {64{expected_q}};
    for (int b = 0; b < 8; b++) begin
      byte_fail[b] = |difference[8*b +: 8];
      byte_bit[b] = lowest_of_eight(difference[8*b +: 8]);
    end
    first_byte = lowest_of_eight(byte_fail);
  end

  // First failure
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 7'd0;
      bist_fail_bit <= 6'd0;
    end else if (check_q && (|byte_fail) && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_addr_q;
      bist_fail_bit <= {first_byte, byte_bit[first_byte]};
    end
  end

endmodule
