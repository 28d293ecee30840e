// Event link: words into link_in after their gaps, and a sink for link_out
`timescale 1ps / 1ps
module ge_tb_link_driver (
  input  logic        clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  input  int          out_stall_percent,

  output logic        link_in_valid,
  input  logic        link_in_ready,
  output logic [63:0] link_in_data,

  input  logic        link_out_valid,
  output logic        link_out_ready,
  input  logic [63:0] link_out_data
);

  logic [79:0] pending [$];
  int gap_left;

  // results for the bench
  logic [63:0] received [$];
  longint received_cycle [$];
  int sent;
  longint marker_cycle [16];
  int offered_marker;
  int error_count;

  task automatic push(input logic [79:0] entry);
    pending.push_back(entry);
  endtask

  function automatic logic empty();
    return pending.size() == 0 && !link_in_valid;
  endfunction

  initial begin
    link_in_valid = 1'b0;
    link_in_data = '0;
    link_out_ready = 1'b0;
    gap_left = 0;
  end

  // A word stays offered through a core reset and goes at the first cycle
  // in which link_in_ready is high.
  always @(posedge clk) begin
    if (link_in_valid && link_in_ready === 1'b1) begin
      link_in_valid <= 1'b0;
      sent <= sent + 1;
      if (offered_marker != 0) begin
        marker_cycle[offered_marker] <= cycle;
      end
    end
    if (!link_in_valid || link_in_ready === 1'b1) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (pending.size() > 0 && pending[0][75:64] != 12'd0) begin
        gap_left <= int'(pending[0][75:64]) - 1;
        pending[0][75:64] = 12'd0;
      end else if (pending.size() > 0) begin
        logic [79:0] entry;
        entry = pending.pop_front();
        link_in_valid <= 1'b1;
        link_in_data <= entry[63:0];
        offered_marker <= int'(entry[79:76]);
      end
    end

    link_out_ready <= core_rst_n && $urandom_range(99) >= out_stall_percent;
    if (link_out_valid === 1'b1 && link_out_ready) begin
      received.push_back(link_out_data);
      received_cycle.push_back(cycle);
      if (link_out_data[55:48] != 8'd0) begin
        $display("ERROR: link_out word %h has a nonzero reserved field", link_out_data);
        error_count <= error_count + 1;
      end
    end
  end

endmodule
