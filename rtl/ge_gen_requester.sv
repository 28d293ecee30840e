// Edge list requests: splits each vertex's list into bursts of up to four beats
// that stay inside one 4 KB page, and issues a burst only with a request credit
// and buffer slots free for all of its beats. A burst is cut short to the free
// slots once two are free, so the buffer never waits empty for a whole burst of
// room. The next vertex is taken from the queue in the cycle that the current
// one issues its last burst.
module ge_gen_requester
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ADDR_W-1:0]       cfg_edge_base,

  input  logic                    vertex_valid,
  input  logic [VALUE_W-1:0]      vertex_value,
  input  logic [BEAT_INDEX_W-1:0] vertex_beat,
  input  logic [DEGREE_W-1:0]     vertex_degree,
  output logic                    vertex_pop,

  input  logic [3:0]              free_slots,
  output logic                    reserve,
  output logic [2:0]              reserve_length,
  output logic                    reserve_final,
  output logic [3:0]              reserve_final_edges,
  output logic [VALUE_W-1:0]      reserve_value,

  output logic                    edge_req_valid,
  output logic [ADDR_W-1:0]       edge_req_addr,
  output logic [1:0]              edge_req_len,
  input  logic                    edge_req_credit,

  output logic                    busy
);

  // current vertex, addressed in 32-byte beats
  logic                current_valid;
  logic [ADDR_W-6:0]   current_address;
  logic [7:0]          current_beats;
  logic [VALUE_W-1:0]  current_value;
  logic [3:0]          current_final_edges;

  logic [1:0]          credits;
  logic [2:0]          page_room;
  logic [2:0]          whole_length;
  logic [2:0]          length;
  logic                issue;
  logic                final_burst;

  // Beats left in the 4 KB page, where fewer than four remain.
  assign page_room = 3'd4 - 3'(current_address[6:0] - 7'd124);

  always_comb begin
    whole_length = 3'd4;
    if (current_beats < 8'd4) begin
      whole_length = current_beats[2:0];
    end
    if (current_address[6:0] > 7'd124 && page_room < whole_length) begin
      whole_length = page_room;
    end
  end

  // Burst length, cut to the free slots
  always_comb begin
    length = whole_length;
    if (free_slots < 4'(whole_length)) begin
      length = free_slots[2:0];
    end
  end

  assign final_burst = current_beats == 8'(length);
  assign issue = current_valid && credits != '0 && (length == whole_length || length >= 3'd2);
  assign vertex_pop = vertex_valid && (!current_valid || (issue && final_burst));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= vertex_pop || (current_valid && !(issue && final_burst));
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_pop) begin
      current_address <= cfg_edge_base[ADDR_W-1:5] + (ADDR_W-5)'(vertex_beat);
      current_beats <= 8'((11'(vertex_degree) + 11'd7) >> 3);
      current_value <= vertex_value;
      current_final_edges <= (vertex_degree[2:0] == 3'd0) ? 4'd8 : {1'b0, vertex_degree[2:0]};
    end else if (issue) begin
      current_address <= current_address + (ADDR_W-5)'(length);
      current_beats <= current_beats - 8'(length);
    end
  end

  // Request port, credit counted
  // The tile's port register is the only register on the way out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(EDGE_REQ_CREDITS);
    end else begin
      credits <= credits - 2'(issue) + 2'(edge_req_credit);
    end
  end

  assign edge_req_valid = issue;
  assign edge_req_addr = {current_address, 5'b00000};
  assign edge_req_len = 2'(length - 3'd1);

  assign reserve = issue;
  assign reserve_length = length;
  assign reserve_final = final_burst;
  assign reserve_final_edges = current_final_edges;
  assign reserve_value = current_value;

  assign busy = current_valid;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // credit bounds
  property credit_in_range;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      3'(credits) + 3'(edge_req_credit) - 3'(issue) <= 3'(EDGE_REQ_CREDITS);
  endproperty
  assert property (credit_in_range);
`endif

endmodule
