// AXI4 read memory: bursts answered in order, the first beat accepted a fixed
`timescale 1ps / 1ps
// round trip after AR, error responses from the case's error beats
module ge_tb_axi_memory (
  input  logic         clk,
  input  logic         core_rst_n,
  input  int           round_trip,
  input  longint       cycle,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  ge_tb_edge_store u_store ();

  logic [51:0] queue [$];
  longint due [$];
  int burst_beat;

  // results for the bench
  int error_count;
  int beats;
  int error_beats;
  int bursts;
  longint beat_cycle [$];

  function automatic logic [27:0] page(input logic [39:0] address);
    return address[39:12];
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      // the interconnect port is reset with the core and forgets every read
      queue.delete();
      due.delete();
      arready <= 1'b0;
      rvalid <= 1'b0;
      burst_beat <= 0;
    end else begin
      logic [51:0] head;
      int beat;
      arready <= 1'b1;

      if (arvalid && arready) begin
        if (arsize != 3'd5 || arburst != 2'b01 || arlen > 8'd3 || araddr[4:0] != 5'd0 || arid > 4'd7
            || page(araddr) != page(araddr + 40'(32 * int'(arlen)))) begin
          $display("ERROR: AR %h id %0d len %0d size %0d burst %0d breaks the burst rules", araddr, arid, arlen, arsize,
                   arburst);
          error_count <= error_count + 1;
        end
        if (u_store.beat_index(araddr) < 0) begin
          $display("ERROR: AR %h is outside the edge list image", araddr);
          error_count <= error_count + 1;
        end
        queue.push_back({arid, arlen, araddr});
        due.push_back(cycle + longint'(round_trip));
        bursts <= bursts + 1;
      end

      if (rvalid && rready) begin
        beats <= beats + 1;
        beat_cycle.push_back(cycle);
        if (rresp != 2'b00) begin
          error_beats <= error_beats + 1;
        end
      end
      if (rvalid && !rready) begin
        $display("ERROR: RREADY low with the core out of reset");
        error_count <= error_count + 1;
      end

      // the next beat is shown in the cycle before it is due, so that it is
      // accepted exactly round_trip cycles after its AR
      if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        if (due.size() > 0 && cycle + 1 >= due[0]) begin
          head = queue[0];
          beat = u_store.beat_index(head[39:0]) + burst_beat;
          rvalid <= 1'b1;
          rdata <= beat >= 0 ? u_store.memory[beat] : '0;
          rid <= head[51:48];
          rresp <= beat >= 0 ? u_store.response(beat) : 2'b11;
          rlast <= burst_beat == int'(head[47:40]);
          if (burst_beat == int'(head[47:40])) begin
            burst_beat <= 0;
            void'(queue.pop_front());
            void'(due.pop_front());
          end else begin
            burst_beat <= burst_beat + 1;
          end
        end
      end
    end
  end

  function automatic int outstanding();
    return due.size();
  endfunction

endmodule
