// AXI4-Lite host on clk_ctrl; drives on the falling edge, one access at a time
`timescale 1ps / 1ps
module ge_tb_axil_host (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,

  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 4000;

  int error_count;
  int abandoned;
  longint issue_cycle;
  longint return_cycle;

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  task automatic timeout(input string what, input logic [15:0] address);
    $display("ERROR: AXI4-Lite %s at %h timed out", what, address);
    error_count++;
  endtask

  // A ready seen high on a falling edge comes from a register, so the
  // transfer takes place at the next rising edge. Valids drop just after it.
  // A ctrl reset resets the host with the slave: the access is abandoned and
  // its response reads x.
  task automatic abandon(output logic [1:0] response);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
    response = 2'bxx;
    abandoned++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    logic address_done;
    logic data_done;
    int waited;
    @(negedge clk);
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobes;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      if (awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(posedge clk);
      #1;
      if (rst_n === 1'b0) begin
        abandon(response);
        return;
      end
      if (address_done) begin
        awvalid <= 1'b0;
      end
      if (data_done) begin
        wvalid <= 1'b0;
      end
      if ((address_done && data_done) || waited >= TIMEOUT) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    bready <= 1'b1;
    @(negedge clk);
    while (bvalid !== 1'b1 && waited < TIMEOUT && rst_n !== 1'b0) begin
      @(negedge clk);
      waited++;
    end
    if (rst_n === 1'b0) begin
      abandon(response);
      return;
    end
    response = bresp;
    @(posedge clk);
    #1;
    bready <= 1'b0;
    if (waited >= TIMEOUT) begin
      timeout("write", address);
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      response = 2'bxx;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk);
    arvalid <= 1'b1;
    araddr <= address;
    waited = 0;
    data = 'x;
    while (arready !== 1'b1 && waited < TIMEOUT && rst_n !== 1'b0) begin
      @(negedge clk);
      waited++;
    end
    @(posedge clk);
    issue_cycle = cycle;
    #1;
    if (rst_n === 1'b0) begin
      abandon(response);
      return;
    end
    arvalid <= 1'b0;
    rready <= 1'b1;
    @(negedge clk);
    while (rvalid !== 1'b1 && waited < TIMEOUT && rst_n !== 1'b0) begin
      @(negedge clk);
      waited++;
    end
    if (rst_n === 1'b0) begin
      abandon(response);
      return;
    end
    data = rdata;
    response = rresp;
    @(posedge clk);
    return_cycle = cycle;
    #1;
    rready <= 1'b0;
    if (waited >= TIMEOUT) begin
      timeout("read", address);
      arvalid <= 1'b0;
      data = 'x;
      response = 2'bxx;
    end
  endtask

endmodule
