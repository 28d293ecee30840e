// Bin store way: 128x64 two-port register file with the BIST multiplexers at its pins
module ge_bin_ram (
  input  logic        clk,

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
  input  logic [63:0] bist_write_data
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

endmodule
