{
  "top": "ge_tile",
  "files": [
    "rtl/ge_pkg.sv",
    "rtl/ge_bin_ram.sv",
    "rtl/ge_record_ram.sv",
    "rtl/ge_event_queue.sv",
    "rtl/ge_drain_search.sv",
    "rtl/ge_drain_scheduler.sv",
    "rtl/ge_event_coalescer.sv",
    "rtl/ge_vu_input_queue.sv",
    "rtl/ge_vu_bank.sv",
    "rtl/ge_vertex_update.sv",
    "rtl/ge_gen_vertex_queue.sv",
    "rtl/ge_gen_requester.sv",
    "rtl/ge_gen_edge_buffer.sv",
    "rtl/ge_gen_lane.sv",
    "rtl/ge_neighbor_gen.sv",
    "rtl/ge_bist_engine.sv",
    "rtl/ge_tile.sv"
  ],
  "inc": [
    "sim/macros"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ge_tile_tb",
    "files": [
      "tb/ge_tb_case.sv",
      "tb/ge_tb_edge_store.sv",
      "tb/ge_tb_edge_responder.sv",
      "tb/ge_tb_tile_crossbar.sv",
      "tb/ge_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=bins",
      "+test=hold",
      "+test=errors",
      "+test=access",
      "+test=reset",
      "+test=bist_fail +sram_fault=u_bin_ram_5 +sram_fault_addr=37 +sram_fault_bit=21",
      "+test=bist_fail +sram_fault=_ram_ +sram_fault_addr=90 +sram_fault_bit=54 +sram_fault_stuck=1",
      "+test=bist_fail +sram_fault=u_bin_ram_6 +sram_fault_addr=101 +sram_fault_bit=37",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ge_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ge_tile/setup.tcl",
    "sdc": [
      "constraints/ge_tile/ge_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
