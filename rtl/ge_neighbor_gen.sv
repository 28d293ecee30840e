// Neighbor generator. Propagating vertices wait in a short queue, and the
// requester fetches each edge list in bursts into reserved slots of the edge
// buffer, running ahead of the lanes by as many beats as the buffer holds. The
// lanes take LANES edges of the head beat a cycle while every lane with an edge
// left can take one, and a beat that came back with an error is dropped. Each
// lane holds its events until its own port has a credit.
module ge_neighbor_gen
  import ge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_mode,
  input  logic [ADDR_W-1:0]       cfg_edge_base,

  input  logic                    prop_valid,
  input  logic [VALUE_W-1:0]      prop_value,
  input  logic [BEAT_INDEX_W-1:0] prop_beat,
  input  logic [DEGREE_W-1:0]     prop_degree,
  output logic                    prop_ready,

  output logic                    edge_req_valid,
  output logic [ADDR_W-1:0]       edge_req_addr,
  output logic [1:0]              edge_req_len,
  input  logic                    edge_req_credit,

  input  logic                    edge_rsp_valid,
  input  logic [BEAT_W-1:0]       edge_rsp_data,
  input  logic                    edge_rsp_error,
  input  logic                    edge_rsp_last,

  output logic [LANES-1:0]        lane_valid,
  output logic [EVENT_W*LANES-1:0] lane_data,
  input  logic [LANES-1:0]        lane_credit,

  output logic                    busy
);

  localparam int STEPS = (8 + LANES - 1) / LANES;
  localparam int STEP_W = (STEPS > 1) ? $clog2(STEPS) : 1;

  // vertex queue
  logic                    vertex_valid;
  logic [VALUE_W-1:0]      vertex_value;
  logic [BEAT_INDEX_W-1:0] vertex_beat;
  logic [DEGREE_W-1:0]     vertex_degree;
  logic                    vertex_pop;

  // reservation
  logic                    reserve;
  logic [2:0]              reserve_length;
  logic                    reserve_final;
  logic [3:0]              reserve_final_edges;
  logic [VALUE_W-1:0]      reserve_value;
  logic [3:0]              free_slots;
  logic                    requester_busy;

  // head beat
  logic                    head_filled;
  logic                    head_error;
  logic [3:0]              head_edges;
  logic [VALUE_W-1:0]      head_value;
  logic [STEP_W-1:0]       step;
  logic [32*LANES-1:0]     head_edge_words;
  logic                    release_head;
  logic                    buffer_busy;

  // lanes
  logic [LANES-1:0]        active;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        send;
  logic                    go;
  logic                    last_step;
  logic [LANES-1:0]        lane_busy;

  ge_gen_vertex_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (prop_valid),
    .push_value  (prop_value),
    .push_beat   (prop_beat),
    .push_degree (prop_degree),
    .push_ready  (prop_ready),
    .head_valid  (vertex_valid),
    .head_value  (vertex_value),
    .head_beat   (vertex_beat),
    .head_degree (vertex_degree),
    .head_pop    (vertex_pop)
  );

  ge_gen_requester u_requester (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_edge_base       (cfg_edge_base),
    .vertex_valid        (vertex_valid),
    .vertex_value        (vertex_value),
    .vertex_beat         (vertex_beat),
    .vertex_degree       (vertex_degree),
    .vertex_pop          (vertex_pop),
    .free_slots          (free_slots),
    .reserve             (reserve),
    .reserve_length      (reserve_length),
    .reserve_final       (reserve_final),
    .reserve_final_edges (reserve_final_edges),
    .reserve_value       (reserve_value),
    .edge_req_valid      (edge_req_valid),
    .edge_req_addr       (edge_req_addr),
    .edge_req_len        (edge_req_len),
    .edge_req_credit     (edge_req_credit),
    .busy                (requester_busy)
  );

  ge_gen_edge_buffer #(
    .SLOTS  (EDGE_BUFFER_BEATS),
    .STEP_W (STEP_W)
  ) u_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reserve             (reserve),
    .reserve_length      (reserve_length),
    .reserve_final       (reserve_final),
    .reserve_final_edges (reserve_final_edges),
    .reserve_value       (reserve_value),
    .free_slots          (free_slots),
    .rsp_valid           (edge_rsp_valid),
    .rsp_data            (edge_rsp_data),
    .rsp_error           (edge_rsp_error),
    .rsp_last            (edge_rsp_last),
    .head_filled         (head_filled),
    .head_error          (head_error),
    .head_edges          (head_edges),
    .head_value          (head_value),
    .head_step           (step),
    .head_edge_words     (head_edge_words),
    .release_head        (release_head),
    .busy                (buffer_busy)
  );

  // One step sends an edge on every lane that has one left in the head beat
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      active[k] = 32'(step) * LANES + k < 32'(head_edges);
    end
  end

  assign go = head_filled && !head_error && &(~active | lane_ready);
  assign last_step = (32'(step) + 1) * LANES >= 32'(head_edges);
  assign release_head = head_filled && (head_error || (go && last_step));
  assign send = go ? active : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (release_head) begin
      step <= '0;
    end else if (go) begin
      step <= step + 1'b1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ge_gen_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .cfg_mode    (cfg_mode),
      .send        (send[k]),
      .send_ready  (lane_ready[k]),
      .edge_word   (head_edge_words[32*k +: 32]),
      .value       (head_value),
      .lane_valid  (lane_valid[k]),
      .lane_data   (lane_data[EVENT_W*k +: EVENT_W]),
      .lane_credit (lane_credit[k]),
      .busy        (lane_busy[k])
    );
  end

  assign busy = vertex_valid || requester_busy || buffer_busy || |lane_busy;

endmodule
