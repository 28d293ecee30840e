// Crossbar seen from one tile: sends injected and looped events on evt_in with
`timescale 1ps / 1ps
// eight credits, takes the lanes into four-entry buffers, and keeps remote events
module ge_tb_tile_crossbar #(
  parameter int TILE = 5,
  parameter int CLUSTER = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // bench controls
  input  logic        hold_lanes,
  input  int          send_stall_percent,
  input  int          lane_stall_percent,

  output logic        evt_in_valid,
  output logic [47:0] evt_in_data,
  input  logic        evt_in_ready,

  input  logic [1:0]  lane_out_valid,
  input  logic [95:0] lane_out_data,
  output logic [1:0]  lane_out_ready
);

  localparam int LANES = 2;

  longint cycle;
  int credits;
  int error_count;
  logic [47:0] lane_buffer [LANES][$];
  logic [79:0] injected [$];
  int gap_left;
  int next_source;

  // results for the bench
  logic [47:0] remote [$];
  int lane_events;
  int sent;
  longint first_send_cycle;
  longint first_lane_cycle;
  longint last_lane_cycle;
  longint last_send_cycle;
  longint marker_cycle [4];
  int marker_sent [4];

  task automatic push(input logic [79:0] entry);
    injected.push_back(entry);
  endtask

  function automatic logic is_local(input logic [47:0] event_word);
    return event_word[47:44] == 4'(CLUSTER) && event_word[43:41] == 3'(TILE);
  endfunction

  function automatic logic empty();
    return injected.size() == 0 && lane_buffer[0].size() == 0 && lane_buffer[1].size() == 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8;
      evt_in_valid <= 1'b0;
      lane_out_ready <= '0;
      lane_buffer[0].delete();
      lane_buffer[1].delete();
      injected.delete();
      gap_left <= 0;
    end else begin
      int pick;
      int have;
      logic [1:0] popped;
      int arrived;

      // lanes into their buffers
      arrived = 0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_out_valid[k]) begin
          if (lane_buffer[k].size() >= 4) begin
            $display("ERROR: lane %0d sent without a credit", k);
            error_count <= error_count + 1;
          end
          lane_buffer[k].push_back(lane_out_data[48*k +: 48]);
          arrived++;
        end
      end
      lane_events <= lane_events + arrived;
      if (arrived > 0) begin
        if (lane_events == 0) begin
          first_lane_cycle <= cycle;
        end
        last_lane_cycle <= cycle;
      end

      // remote heads leave, each freeing a credit for its lane
      popped = '0;
      for (int k = 0; k < LANES; k++) begin
        if (!hold_lanes && lane_buffer[k].size() > 0 && !is_local(lane_buffer[k][0])
            && $urandom_range(99) >= lane_stall_percent) begin
          remote.push_back(lane_buffer[k].pop_front());
          popped[k] = 1'b1;
        end
      end

      // one event a cycle into the tile, round robin over lane 0, lane 1 and injection
      credits <= credits + int'(evt_in_ready);
      evt_in_valid <= 1'b0;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end
      pick = -1;
      if (credits > 0 && $urandom_range(99) >= send_stall_percent) begin
        for (int n = 0; n < 3 && pick < 0; n++) begin
          have = (next_source + n) % 3;
          if (have < LANES) begin
            if (!hold_lanes && lane_buffer[have].size() > 0 && is_local(lane_buffer[have][0])
                && !popped[have]) begin
              pick = have;
            end
          end else if (injected.size() > 0 && gap_left == 0 && injected[0][75:64] == 12'd0) begin
            pick = have;
          end
        end
      end
      if (pick >= 0) begin
        logic [47:0] word;
        if (pick < LANES) begin
          word = lane_buffer[pick].pop_front();
          popped[pick] = 1'b1;
        end else begin
          logic [79:0] entry;
          entry = injected.pop_front();
          word = entry[47:0];
          if (entry[79:76] != 4'd0) begin
            marker_cycle[entry[79:76]] <= cycle;
            marker_sent[entry[79:76]] <= sent;
          end
        end
        evt_in_valid <= 1'b1;
        evt_in_data <= word;
        credits <= credits + int'(evt_in_ready) - 1;
        if (sent == 0) begin
          first_send_cycle <= cycle;
        end
        last_send_cycle <= cycle;
        sent <= sent + 1;
        next_source <= (pick + 1) % 3;
      end

      lane_out_ready <= popped;

      // the gap counts idle cycles before an injected event
      if (injected.size() > 0 && gap_left == 0 && injected[0][75:64] != 12'd0) begin
        gap_left <= int'(injected[0][75:64]) - 1;
        injected[0][75:64] = 12'd0;
      end

      if (credits > 8) begin
        $display("ERROR: evt_in returned more credits than were spent");
        error_count <= error_count + 1;
      end
    end
  end

endmodule
