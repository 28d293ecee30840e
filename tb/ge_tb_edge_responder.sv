// Edge read side of one tile: a request queue of two credits, beats after a fixed latency
`timescale 1ps / 1ps
module ge_tb_edge_responder (
  input  logic         clk,
  input  logic         rst_n,
  input  int           latency,

  input  logic         req_valid,
  input  logic [39:0]  req_addr,
  input  logic [1:0]   req_len,
  output logic         req_ready,

  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic         rsp_error,
  output logic         rsp_last,

  output int           outstanding,
  output int           beats_sent,
  output int           error_beats
);

  ge_tb_edge_store u_store ();

  longint cycle;
  logic [41:0] queue [$];
  longint due [$];
  int burst_beat;
  int credits;
  int error_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      due.delete();
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_last <= 1'b0;
      burst_beat <= 0;
      credits <= 2;
      outstanding <= 0;
    end else begin
      int beat;
      logic [1:0] length;
      logic [39:0] address;

      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_last <= 1'b0;

      // take a request and give its credit back at once
      credits <= credits - int'(req_valid) + int'(req_ready);
      if (req_valid) begin
        if (credits == 0) begin
          $display("ERROR: edge request at %h without a credit", req_addr);
          error_count <= error_count + 1;
        end
        if (req_addr[4:0] != 5'd0) begin
          $display("ERROR: edge request %h is not 32-byte aligned", req_addr);
          error_count <= error_count + 1;
        end
        if (req_addr[39:12] != address_end(req_addr, req_len)) begin
          $display("ERROR: edge request %h of %0d beats crosses a 4 KB boundary", req_addr, req_len + 1);
          error_count <= error_count + 1;
        end
        if (u_store.beat_index(req_addr) < 0) begin
          $display("ERROR: edge request %h is outside the edge list image", req_addr);
          error_count <= error_count + 1;
        end
        queue.push_back({req_len, req_addr});
        due.push_back(cycle + longint'(latency));
        req_ready <= 1'b1;
      end

      // one beat a cycle, in request order
      if (due.size() > 0 && cycle >= due[0]) begin
        {length, address} = queue[0];
        beat = u_store.beat_index(address) + burst_beat;
        rsp_valid <= 1'b1;
        rsp_data <= beat >= 0 ? u_store.memory[beat] : 'x;
        rsp_error <= u_store.response(beat) != 2'b00;
        rsp_last <= burst_beat == int'(length);
        beats_sent <= beats_sent + 1;
        if (u_store.response(beat) != 2'b00) begin
          error_beats <= error_beats + 1;
        end
        if (burst_beat == int'(length)) begin
          burst_beat <= 0;
          void'(queue.pop_front());
          void'(due.pop_front());
        end else begin
          burst_beat <= burst_beat + 1;
        end
      end
      outstanding <= due.size();
    end
  end

  function automatic logic [27:0] address_end(input logic [39:0] address, input logic [1:0] length);
    logic [39:0] last;
    last = address + 40'(32 * int'(length));
    return last[39:12];
  endfunction

endmodule
