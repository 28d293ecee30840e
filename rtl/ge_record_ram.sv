// Vertex record bank: 256x128 single-port RAM with the BIST multiplexers at its pins
module ge_record_ram (
  input  logic         clk,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_write_data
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

endmodule
