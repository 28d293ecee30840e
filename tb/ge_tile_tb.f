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
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x128.v
tb/ge_tb_case.sv
tb/ge_tb_edge_store.sv
tb/ge_tb_edge_responder.sv
tb/ge_tb_tile_crossbar.sv
tb/ge_tile_port_checks.sv
tb/ge_tile_tb.sv
