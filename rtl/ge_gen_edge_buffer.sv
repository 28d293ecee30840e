// Edge buffer: a ring of beat slots, reserved in request order when a burst is
// issued, filled in the same order as beats return, and released by the lanes.
// Each slot carries the source vertex's value and the number of edges in its
// beat, so the lanes need no other record of the requests in flight.
module ge_gen_edge_buffer
  import ge_pkg::*;
#(
  parameter int SLOTS = EDGE_BUFFER_BEATS,
  parameter int STEP_W = 2
)(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reserve,
  input  logic [2:0]            reserve_length,
  input  logic                  reserve_final,
  input  logic [3:0]            reserve_final_edges,
  input  logic [VALUE_W-1:0]    reserve_value,
  output logic [3:0]            free_slots,

  input  logic                  rsp_valid,
  input  logic [BEAT_W-1:0]     rsp_data,
  input  logic                  rsp_error,
  input  logic                  rsp_last,

  output logic                  head_filled,
  output logic                  head_error,
  output logic [3:0]            head_edges,
  output logic [VALUE_W-1:0]    head_value,
  input  logic [STEP_W-1:0]     head_step,
  output logic [32*LANES-1:0]   head_edge_words,
  input  logic                  release_head,

  output logic                  busy
);

  logic [BEAT_W-1:0]  data [SLOTS];
  logic [SLOTS-1:0]   error;
  logic [SLOTS-1:0]   filled;
  logic [SLOTS-1:0]   reserved;
  logic [SLOTS-1:0]   burst_end;
  logic [3:0]         edges [SLOTS];
  logic [VALUE_W-1:0] value [SLOTS];

  logic [3:0]         reserve_pointer;
  logic [3:0]         fill_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         reserve_sum;
  logic [3:0]         offset [SLOTS];
  logic [BEAT_W-1:0]  head_data;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign reserve_sum = 5'(reserve_pointer) + 5'(reserve_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      free_slots <= 4'(SLOTS);
    end else begin
      if (reserve) begin
        reserve_pointer <= (reserve_sum >= 5'(SLOTS)) ? 4'(reserve_sum - 5'(SLOTS)) : reserve_sum[3:0];
      end
      if (rsp_valid) begin
        fill_pointer <= next_slot(fill_pointer);
      end
      if (release_head) begin
        read_pointer <= next_slot(read_pointer);
      end
      free_slots <= free_slots - (reserve ? 4'(reserve_length) : 4'd0) + 4'(release_head);
    end
  end

  // slot state
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      offset[s] = (4'(s) >= reserve_pointer) ? 4'(s) - reserve_pointer : 4'(s + SLOTS) - reserve_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      reserved <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (reserve && offset[s] < 4'(reserve_length)) begin
          reserved[s] <= 1'b1;
        end
        if (rsp_valid && fill_pointer == 4'(s)) begin
          filled[s] <= 1'b1;
        end
        if (release_head && read_pointer == 4'(s)) begin
          filled[s] <= 1'b0;
          reserved[s] <= 1'b0;
        end
      end
    end
  end

  // Every beat but a vertex's last holds eight edges.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reserve && offset[s] < 4'(reserve_length)) begin
        value[s] <= reserve_value;
        burst_end[s] <= offset[s] == 4'(reserve_length - 3'd1);
        edges[s] <= (reserve_final && offset[s] == 4'(reserve_length - 3'd1)) ? reserve_final_edges : 4'd8;
      end
      if (rsp_valid && fill_pointer == 4'(s)) begin
        data[s] <= rsp_data;
        error[s] <= rsp_error;
      end
    end
  end

  // head slot, LANES edges per step
  always_comb begin
    head_filled = 1'b0;
    head_error = 1'b0;
    head_edges = '0;
    head_value = '0;
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_pointer == 4'(s)) begin
        head_filled = filled[s];
        head_error = error[s];
        head_edges = edges[s];
        head_value = value[s];
        head_data = data[s];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_edge_words[32*k +: 32] = '0;
      for (int position = 0; position < 8; position++) begin
        if (position == int'(head_step) * LANES + k) begin
          head_edge_words[32*k +: 32] = head_data[32*position +: 32];
        end
      end
    end
  end

  assign busy = free_slots != 4'(SLOTS);

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // every beat has a reserved slot and ends its burst where the request did
  property beat_has_slot;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rsp_valid |-> reserved[fill_pointer] && !filled[fill_pointer];
  endproperty
  assert property (beat_has_slot);

  property beat_order;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rsp_valid |-> rsp_last == burst_end[fill_pointer];
  endproperty
  assert property (beat_order);

  property room_for_burst;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      reserve |-> free_slots >= 4'(reserve_length);
  endproperty
  assert property (room_for_burst);
`endif

endmodule
