// AXI4 read memory with AR back-pressure, answering different IDs in any order
`timescale 1ps / 1ps
module ge_tb_axi_memory (
  input  logic         clk,
  input  logic         core_rst_n,
  input  int           round_trip,
  input  int           extra_latency,
  input  int           ar_stall_percent,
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

  localparam int IDS = 16;

  ge_tb_edge_store u_store ();

  // bursts per ID in AR order, each with the cycle its first beat is due
  logic [47:0] queue [IDS][$];
  longint due [IDS][$];
  int burst_beat [IDS];
  longint last_due [IDS];
  int next_id;

  // results for the bench
  int error_count;
  int beats;
  int error_beats;
  int bursts;
  int reordered;
  longint beat_cycle [$];
  int ar_order [$];

  function automatic logic [27:0] page(input logic [39:0] address);
    return address[39:12];
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      // the interconnect port is reset with the core and forgets every read
      for (int id = 0; id < IDS; id++) begin
        queue[id].delete();
        due[id].delete();
        burst_beat[id] <= 0;
        last_due[id] <= 0;
      end
      ar_order.delete();
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      logic [47:0] head;
      int beat;
      int pick;
      int ready_count;
      longint ready_at;

      arready <= $urandom_range(99) >= ar_stall_percent;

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
        // a burst never overtakes an older one of its own ID
        ready_at = cycle + longint'(round_trip) + longint'($urandom_range(extra_latency));
        if (ready_at < last_due[arid]) begin
          ready_at = last_due[arid];
        end
        last_due[arid] <= ready_at;
        queue[arid].push_back({arlen, araddr});
        due[arid].push_back(ready_at);
        ar_order.push_back(int'(arid));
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

      // Each beat goes to a random ID among those whose oldest burst is due,
      // so beats of different IDs interleave. The next beat is shown in the
      // cycle before it is due, so that with one ID waiting the first beat is
      // accepted exactly round_trip cycles after its AR.
      if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        ready_count = 0;
        for (int id = 0; id < IDS; id++) begin
          if (due[id].size() > 0 && cycle + 1 >= due[id][0]) begin
            ready_count++;
          end
        end
        pick = -1;
        if (ready_count > 0) begin
          int skip;
          skip = $urandom_range(ready_count - 1);
          for (int id = 0; id < IDS; id++) begin
            if (due[id].size() > 0 && cycle + 1 >= due[id][0]) begin
              if (skip == 0 && pick < 0) begin
                pick = id;
              end
              skip--;
            end
          end
        end
        if (pick >= 0) begin
          head = queue[pick][0];
          beat = u_store.beat_index(head[39:0]) + burst_beat[pick];
          rvalid <= 1'b1;
          rdata <= beat >= 0 ? u_store.memory[beat] : '0;
          rid <= 4'(pick);
          rresp <= beat >= 0 ? u_store.response(beat) : 2'b11;
          rlast <= burst_beat[pick] == int'(head[47:40]);
          if (burst_beat[pick] == 0) begin
            int found;
            found = -1;
            for (int i = 0; i < ar_order.size() && found < 0; i++) begin
              if (ar_order[i] == pick) begin
                found = i;
              end
            end
            if (found > 0) begin
              reordered <= reordered + 1;
            end
            if (found >= 0) begin
              ar_order.delete(found);
            end
          end
          if (burst_beat[pick] == int'(head[47:40])) begin
            burst_beat[pick] <= 0;
            void'(queue[pick].pop_front());
            void'(due[pick].pop_front());
          end else begin
            burst_beat[pick] <= burst_beat[pick] + 1;
          end
        end
      end
    end
  end

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      count += due[id].size();
    end
    return count;
  endfunction

endmodule
