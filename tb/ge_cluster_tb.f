+incdir+sim/macros
rtl/ge_pkg.sv
rtl/ge_bin_ram.sv
rtl/ge_record_ram.sv
rtl/ge_event_queue.sv
rtl/ge_drain_search.sv
rtl/ge_drain_scheduler.sv
rtl/ge_event_coalescer.sv
rtl/ge_vu_input_queue.sv
rtl/ge_vu_bank.sv
rtl/ge_vertex_update.sv
rtl/ge_gen_vertex_queue.sv
rtl/ge_gen_requester.sv
rtl/ge_gen_edge_buffer.sv
rtl/ge_gen_lane.sv
rtl/ge_neighbor_gen.sv
rtl/ge_bist_engine.sv
rtl/ge_tile.sv
rtl/ge_sync.sv
rtl/ge_sync_async_reset.sv
rtl/ge_reset_sync.sv
rtl/ge_xbar_arbiter.sv
rtl/ge_xbar_source.sv
rtl/ge_event_crossbar.sv
rtl/ge_event_link.sv
rtl/ge_pass_stage.sv
rtl/ge_pass_through.sv
rtl/ge_axi_read_master.sv
rtl/ge_regs_counter.sv
rtl/ge_ctrl_regs.sv
rtl/ge_tap.sv
rtl/ge_bist_sequencer.sv
rtl/ge_cluster.sv
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x128.v
tb/ge_tb_case.sv
tb/ge_tb_edge_store.sv
tb/ge_tb_axi_memory.sv
tb/ge_tb_axil_host.sv
tb/ge_tb_tap_driver.sv
tb/ge_tb_link_driver.sv
tb/ge_tb_pass_checker.sv
tb/ge_cluster_tb.sv
