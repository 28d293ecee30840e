// Graph engine tile: event queue, coalescer with drain, vertex update, neighbor
// generator and BIST engine. Every port is registered at the tile edge, and the
// tile runs on its own copy of the reset, registered once more here.
module ge_tile
  import ge_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  input  logic                  cfg_run,
  input  logic                  cfg_mode,
  input  logic [ADDR_W-1:0]     cfg_edge_base,
  output logic                  stat_idle,
  output logic                  stat_drained,
  output logic [11:0]           stat_pending,

  input  logic                  vacc_valid,
  input  logic                  vacc_write,
  input  logic [INDEX_W-1:0]    vacc_index,
  input  logic [RECORD_W-1:0]   vacc_wdata,
  output logic                  vacc_done,
  output logic [RECORD_W-1:0]   vacc_rdata,

  // The crossbar has used the cluster and tile fields of the vertex id.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  evt_in_valid,
  input  logic [EVENT_W-1:0]    evt_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  evt_in_ready,

  output logic [LANES-1:0]      lane_out_valid,
  output logic [EVENT_W*LANES-1:0] lane_out_data,
  input  logic [LANES-1:0]      lane_out_ready,

  output logic                  edge_req_valid,
  output logic [ADDR_W-1:0]     edge_req_addr,
  output logic [1:0]            edge_req_len,
  input  logic                  edge_req_ready,

  input  logic                  edge_rsp_valid,
  input  logic [BEAT_W-1:0]     edge_rsp_data,
  input  logic                  edge_rsp_error,
  input  logic                  edge_rsp_last,

  input  logic                  bist_run,
  input  logic [3:0]            bist_sel,
  output logic                  bist_done,
  output logic [TILE_MACROS-1:0] bist_fail,
  output logic [7:0]            bist_fail_addr,
  output logic [6:0]            bist_fail_bit,

  // Scan ports are connected when the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // Tile reset
  logic tile_rst_n;

  always_ff @(posedge clk_core) begin
    tile_rst_n <= rst_n;
  end

  // Input port registers
  logic                  cfg_run_q;
  logic                  cfg_mode_q;
  logic [ADDR_W-1:0]     cfg_edge_base_q;
  logic                  vacc_valid_q;
  logic                  vacc_write_q;
  logic [INDEX_W-1:0]    vacc_index_q;
  logic [RECORD_W-1:0]   vacc_wdata_q;
  logic                  evt_in_valid_q;
  logic [INDEX_W-1:0]    evt_in_index_q;
  logic [VALUE_W-1:0]    evt_in_value_q;
  logic [LANES-1:0]      lane_out_ready_q;
  logic                  edge_req_ready_q;
  logic                  edge_rsp_valid_q;
  logic [BEAT_W-1:0]     edge_rsp_data_q;
  logic                  edge_rsp_error_q;
  logic                  edge_rsp_last_q;
  logic                  bist_run_q;
  logic [3:0]            bist_sel_q;

  always_ff @(posedge clk_core) begin
    if (!tile_rst_n) begin
      cfg_run_q <= 1'b0;
      cfg_mode_q <= 1'b0;
      vacc_valid_q <= 1'b0;
      evt_in_valid_q <= 1'b0;
      lane_out_ready_q <= '0;
      edge_req_ready_q <= 1'b0;
      edge_rsp_valid_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_sel_q <= 4'd0;
    end else begin
      cfg_run_q <= cfg_run;
      cfg_mode_q <= cfg_mode;
      vacc_valid_q <= vacc_valid;
      evt_in_valid_q <= evt_in_valid;
      lane_out_ready_q <= lane_out_ready;
      edge_req_ready_q <= edge_req_ready;
      edge_rsp_valid_q <= edge_rsp_valid;
      bist_run_q <= bist_run;
      bist_sel_q <= bist_sel;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_edge_base_q <= cfg_edge_base;
  end

  always_ff @(posedge clk_core) begin
    if (vacc_valid) begin
      vacc_write_q <= vacc_write;
      vacc_index_q <= vacc_index;
      vacc_wdata_q <= vacc_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (evt_in_valid) begin
      evt_in_index_q <= evt_in_data[VALUE_W +: INDEX_W];
      evt_in_value_q <= evt_in_data[VALUE_W-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (edge_rsp_valid) begin
      edge_rsp_data_q <= edge_rsp_data;
      edge_rsp_error_q <= edge_rsp_error;
      edge_rsp_last_q <= edge_rsp_last;
    end
  end

  // Event input queue
  logic                       queue_valid;
  logic [INDEX_W+VALUE_W-1:0] queue_data;
  logic                       queue_ready;
  logic                       queue_popped;
  logic                       queue_empty;

  ge_event_queue u_event_queue (
    .clk        (clk_core),
    .rst_n      (tile_rst_n),
    .push_valid (evt_in_valid_q),
    .push_data  ({evt_in_index_q, evt_in_value_q}),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .head_ready (queue_ready),
    .popped     (queue_popped),
    .empty      (queue_empty)
  );

  // Coalescer and drain
  logic                evict_valid;
  logic [INDEX_W-1:0]  evict_index;
  logic [VALUE_W-1:0]  evict_value;
  logic                evict_ready;
  logic                drain_valid;
  logic [INDEX_W-1:0]  drain_index;
  logic [VALUE_W-1:0]  drain_value;
  logic                drain_ready;
  logic [3:0]          record_bank_busy;
  logic                coalescer_busy;
  logic                coalescer_occupied;

  logic                bist_select;
  logic                bist_bin_read_enable;
  logic [6:0]          bist_bin_read_addr;
  logic                bist_bin_write_enable;
  logic [6:0]          bist_bin_write_addr;
  logic [63:0]         bist_bin_write_data;
  logic                bist_rec_enable;
  logic                bist_rec_write;
  logic [7:0]          bist_rec_addr;
  logic [127:0]        bist_rec_write_data;
  logic                bist_clear;
  logic                bist_bin_check;
  logic                bist_rec_check;
  logic                bist_expected;
  logic [7:0]          bist_check_addr;
  logic [7:0]          bin_fail;
  logic [55:0]         bin_fail_addr;
  logic [47:0]         bin_fail_bit;
  logic [3:0]          rec_fail;
  logic [31:0]         rec_fail_addr;
  logic [27:0]         rec_fail_bit;

  ge_event_coalescer u_coalescer (
    .clk                   (clk_core),
    .rst_n                 (tile_rst_n),
    .cfg_mode              (cfg_mode_q),
    .event_valid           (queue_valid),
    .event_index           (queue_data[VALUE_W +: INDEX_W]),
    .event_value           (queue_data[VALUE_W-1:0]),
    .event_ready           (queue_ready),
    .evict_valid           (evict_valid),
    .evict_index           (evict_index),
    .evict_value           (evict_value),
    .evict_ready           (evict_ready),
    .drain_valid           (drain_valid),
    .drain_index           (drain_index),
    .drain_value           (drain_value),
    .drain_ready           (drain_ready),
    .record_bank_busy      (record_bank_busy),
    .busy                  (coalescer_busy),
    .occupied              (coalescer_occupied),
    .bist_select           (bist_select),
    .bist_bin_read_enable  (bist_bin_read_enable),
    .bist_bin_read_addr    (bist_bin_read_addr),
    .bist_bin_write_enable (bist_bin_write_enable),
    .bist_bin_write_addr   (bist_bin_write_addr),
    .bist_bin_write_data   (bist_bin_write_data),
    .bist_clear            (bist_clear),
    .bist_bin_check        (bist_bin_check),
    .bist_expected         (bist_expected),
    .bist_check_addr       (bist_check_addr[6:0]),
    .bist_bin_fail         (bin_fail),
    .bist_bin_fail_addr    (bin_fail_addr),
    .bist_bin_fail_bit     (bin_fail_bit)
  );

  // Vertex update
  logic                  vu_vacc_done;
  logic [RECORD_W-1:0]   vu_vacc_rdata;
  logic                  prop_valid;
  logic [VALUE_W-1:0]    prop_value;
  logic [BEAT_INDEX_W-1:0] prop_beat;
  logic [DEGREE_W-1:0]   prop_degree;
  logic                  prop_ready;
  logic [11:0]           pending_count;
  logic                  vertex_update_busy;
  logic                  updates_queued;

  ge_vertex_update u_vertex_update (
    .clk                 (clk_core),
    .rst_n               (tile_rst_n),
    .cfg_run             (cfg_run_q),
    .cfg_mode            (cfg_mode_q),
    .evict_valid         (evict_valid),
    .evict_index         (evict_index),
    .evict_value         (evict_value),
    .evict_ready         (evict_ready),
    .drain_valid         (drain_valid),
    .drain_index         (drain_index),
    .drain_value         (drain_value),
    .drain_ready         (drain_ready),
    .record_bank_busy    (record_bank_busy),
    .vacc_valid          (vacc_valid_q),
    .vacc_write          (vacc_write_q),
    .vacc_index          (vacc_index_q),
    .vacc_wdata          (vacc_wdata_q),
    .vacc_done           (vu_vacc_done),
    .vacc_rdata          (vu_vacc_rdata),
    .prop_valid          (prop_valid),
    .prop_value          (prop_value),
    .prop_beat           (prop_beat),
    .prop_degree         (prop_degree),
    .prop_ready          (prop_ready),
    .pending_count       (pending_count),
    .busy                (vertex_update_busy),
    .updates_queued      (updates_queued),
    .bist_select         (bist_select),
    .bist_rec_enable     (bist_rec_enable),
    .bist_rec_write      (bist_rec_write),
    .bist_rec_addr       (bist_rec_addr),
    .bist_rec_write_data (bist_rec_write_data),
    .bist_clear          (bist_clear),
    .bist_rec_check      (bist_rec_check),
    .bist_expected       (bist_expected),
    .bist_check_addr     (bist_check_addr),
    .bist_rec_fail       (rec_fail),
    .bist_rec_fail_addr  (rec_fail_addr),
    .bist_rec_fail_bit   (rec_fail_bit)
  );

  // Neighbor generator
  logic                     gen_edge_req_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_W-1:0]        gen_edge_req_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]               gen_edge_req_len;
  logic [LANES-1:0]         gen_lane_valid;
  logic [EVENT_W*LANES-1:0] gen_lane_data;
  logic                     generator_busy;

  ge_neighbor_gen u_generator (
    .clk             (clk_core),
    .rst_n           (tile_rst_n),
    .cfg_mode        (cfg_mode_q),
    .cfg_edge_base   (cfg_edge_base_q),
    .prop_valid      (prop_valid),
    .prop_value      (prop_value),
    .prop_beat       (prop_beat),
    .prop_degree     (prop_degree),
    .prop_ready      (prop_ready),
    .edge_req_valid  (gen_edge_req_valid),
    .edge_req_addr   (gen_edge_req_addr),
    .edge_req_len    (gen_edge_req_len),
    .edge_req_credit (edge_req_ready_q),
    .edge_rsp_valid  (edge_rsp_valid_q),
    .edge_rsp_data   (edge_rsp_data_q),
    .edge_rsp_error  (edge_rsp_error_q),
    .edge_rsp_last   (edge_rsp_last_q),
    .lane_valid      (gen_lane_valid),
    .lane_data       (gen_lane_data),
    .lane_credit     (lane_out_ready_q),
    .busy            (generator_busy)
  );

  // BIST engine
  logic                   engine_done;
  logic [TILE_MACROS-1:0] engine_fail;
  logic [7:0]             engine_fail_addr;
  logic [6:0]             engine_fail_bit;

  ge_bist_engine u_bist (
    .clk                   (clk_core),
    .rst_n                 (tile_rst_n),
    .bist_run              (bist_run_q),
    .bist_sel              (bist_sel_q),
    .bist_select           (bist_select),
    .bist_bin_read_enable  (bist_bin_read_enable),
    .bist_bin_read_addr    (bist_bin_read_addr),
    .bist_bin_write_enable (bist_bin_write_enable),
    .bist_bin_write_addr   (bist_bin_write_addr),
    .bist_bin_write_data   (bist_bin_write_data),
    .bist_rec_enable       (bist_rec_enable),
    .bist_rec_write        (bist_rec_write),
    .bist_rec_addr         (bist_rec_addr),
    .bist_rec_write_data   (bist_rec_write_data),
    .bist_clear            (bist_clear),
    .bist_bin_check        (bist_bin_check),
    .bist_rec_check        (bist_rec_check),
    .bist_expected         (bist_expected),
    .bist_check_addr       (bist_check_addr),
    .bin_fail              (bin_fail),
    .bin_fail_addr         (bin_fail_addr),
    .bin_fail_bit          (bin_fail_bit),
    .rec_fail              (rec_fail),
    .rec_fail_addr         (rec_fail_addr),
    .rec_fail_bit          (rec_fail_bit),
    .bist_done             (engine_done),
    .bist_fail             (engine_fail),
    .bist_fail_addr        (engine_fail_addr),
    .bist_fail_bit         (engine_fail_bit)
  );

  // Idle, including words held in the port registers
  logic idle;

  assign idle = queue_empty && !evt_in_valid_q && !coalescer_busy && !coalescer_occupied && !vertex_update_busy && !generator_busy && (pending_count == 12'd0) && !(|lane_out_valid) && !edge_req_valid;

  // No event held in the input port, the input queue, the coalescer, the bins or the update
  // queues, and the records not being cleared
  logic drained;

  assign drained = queue_empty && !evt_in_valid_q && !coalescer_busy && !coalescer_occupied && !updates_queued;

  // Output port registers
  always_ff @(posedge clk_core) begin
    if (!tile_rst_n) begin
      stat_idle <= 1'b0;
      stat_drained <= 1'b0;
      stat_pending <= 12'd0;
      vacc_done <= 1'b0;
      evt_in_ready <= 1'b0;
      lane_out_valid <= '0;
      edge_req_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_fail_addr <= 8'd0;
      bist_fail_bit <= 7'd0;
    end else begin
      stat_idle <= idle;
      stat_drained <= drained;
      stat_pending <= pending_count;
      vacc_done <= vu_vacc_done;
      evt_in_ready <= queue_popped;
      lane_out_valid <= gen_lane_valid;
      edge_req_valid <= gen_edge_req_valid;
      bist_done <= engine_done;
      bist_fail <= engine_fail;
      bist_fail_addr <= engine_fail_addr;
      bist_fail_bit <= engine_fail_bit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (vu_vacc_done) begin
      vacc_rdata <= vu_vacc_rdata;
    end
  end

  // Edge lists start on a beat, so the low five address bits are zero.
  always_ff @(posedge clk_core) begin
    if (gen_edge_req_valid) begin
      edge_req_addr[ADDR_W-1:5] <= gen_edge_req_addr[ADDR_W-1:5];
      edge_req_len <= gen_edge_req_len;
    end
  end

  assign edge_req_addr[4:0] = 5'd0;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      if (gen_lane_valid[k]) begin
        lane_out_data[EVENT_W*k +: EVENT_W] <= gen_lane_data[EVENT_W*k +: EVENT_W];
      end
    end
  end

  assign scan_out = 4'd0;

`ifndef SYNTHESIS
  // The checks start at the first clock edge in reset, because until then the registers hold their power-up values.
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (tile_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A tile that holds nothing holds no event either.
  property idle_is_drained;
    @(posedge clk_core) disable iff (tile_rst_n !== 1'b1 || !reset_seen)
      idle |-> drained;
  endproperty
  assert property (idle_is_drained);
`endif

endmodule
