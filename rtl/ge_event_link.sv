// Event link: link words in and out of the cluster, filtered and stamped with the slice.
// Both directions hold two words so that the pin-side ready and valid come from flops and
// still allow a word every cycle. Nothing moves at the pins before the tiles leave reset,
// and the input takes no word from the cycle after in_hold is raised until it falls.
module ge_event_link
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         cfg_slice,
  input  logic               ports_released,
  input  logic               in_hold,

  input  logic               link_in_valid,
  output logic               link_in_ready,
  input  logic [LINK_W-1:0]  link_in_data,

  output logic               link_out_valid,
  input  logic               link_out_ready,
  output logic [LINK_W-1:0]  link_out_data,

  output logic               crossbar_in_valid,
  output logic [EVENT_W-1:0] crossbar_in_data,
  input  logic               crossbar_in_ready,

  input  logic               crossbar_out_valid,
  input  logic [EVENT_W-1:0] crossbar_out_data,
  output logic               crossbar_out_ready,

  output logic               sent,
  output logic               received,
  output logic               dropped,
  output logic               empty
);

  // Pin handshakes are also gated by the reset itself, so they fall as soon as the reset is asserted
  logic in_ready_q;
  logic out_valid_q;

  assign link_in_ready = in_ready_q & rst_n;
  assign link_out_valid = out_valid_q & rst_n;

  // Input queue
  logic               in_push;
  logic               in_pop;
  logic [1:0]         in_count;
  logic [1:0]         in_count_next;
  logic               in_head;
  logic               in_tail;
  logic [1:0]         in_keep;
  logic [EVENT_W-1:0] in_event [2];
  // The reserved field is ignored on receive
  /* verilator lint_off UNUSEDSIGNAL */
  link_word_t         in_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_word = link_in_data;
  assign in_push = link_in_valid & link_in_ready;
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
      in_head <= 1'b0;
      in_tail <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_head <= in_head ^ in_pop;
      in_tail <= in_tail ^ in_push;
      in_ready_q <= ports_released & !in_hold & (in_count_next < 2'd2);
    end
  end

  // The slice is compared on the way in and only the verdict is kept
  always_ff @(posedge clk) begin
    if (in_push) begin
      in_event[in_tail] <= in_word.event_word;
      in_keep[in_tail] <= in_word.slice == cfg_slice;
    end
  end

  // Queue head to the crossbar, or dropped
  logic in_head_valid;
  logic in_head_keep;

  assign in_head_valid = in_count != 2'd0;
  assign in_head_keep = in_keep[in_head];
  assign crossbar_in_valid = in_head_valid & in_head_keep;
  assign crossbar_in_data = in_event[in_head];
  assign in_pop = in_head_valid & (!in_head_keep | crossbar_in_ready);

  // Output register with a skid entry behind it
  link_word_t         out_word;
  logic               skid_valid;
  link_word_t         skid_word;
  logic               out_ready_q;
  logic               out_free;
  logic               out_take;
  link_word_t         stamped;

  assign crossbar_out_ready = out_ready_q;
  assign out_take = crossbar_out_valid & out_ready_q;
  assign out_free = !out_valid_q | link_out_ready;
  assign link_out_data = out_word;

  always_comb begin
    stamped.slice = cfg_slice;
    stamped.reserved = '0;
    stamped.event_word = crossbar_out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid | out_take;
        skid_valid <= 1'b0;
      end else if (out_take) begin
        skid_valid <= 1'b1;
      end
      out_ready_q <= ports_released & !(skid_valid & !out_free) & !(out_take & !out_free);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= skid_valid ? skid_word : stamped;
    end
    if (out_take && !out_free) begin
      skid_word <= stamped;
    end
  end

  // Counter pulses, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      received <= 1'b0;
      dropped <= 1'b0;
    end else begin
      sent <= link_out_valid & link_out_ready;
      received <= crossbar_in_valid & crossbar_in_ready;
      dropped <= in_head_valid & !in_head_keep;
    end
  end

  assign empty = (in_count == 2'd0) & !out_valid_q & !skid_valid;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  property no_word_while_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $past(in_hold) && $past(rst_n) |-> !in_push;
  endproperty
  assert property (no_word_while_held);
`endif

endmodule
