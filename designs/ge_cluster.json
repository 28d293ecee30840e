{
  "top": "ge_cluster",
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
    "rtl/ge_tile.sv",
    "rtl/ge_sync.sv",
    "rtl/ge_sync_async_reset.sv",
    "rtl/ge_reset_sync.sv",
    "rtl/ge_xbar_arbiter.sv",
    "rtl/ge_xbar_source.sv",
    "rtl/ge_event_crossbar.sv",
    "rtl/ge_event_link.sv",
    "rtl/ge_pass_stage.sv",
    "rtl/ge_pass_through.sv",
    "rtl/ge_axi_read_master.sv",
    "rtl/ge_regs_counter.sv",
    "rtl/ge_ctrl_regs.sv",
    "rtl/ge_tap.sv",
    "rtl/ge_bist_sequencer.sv",
    "rtl/ge_cluster.sv"
  ],
  "inc": [
    "sim/macros"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ctrl",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ge_cluster_tb",
    "files": [
      "tb/ge_tb_case.sv",
      "tb/ge_tb_edge_store.sv",
      "tb/ge_tb_axi_memory.sv",
      "tb/ge_tb_axil_host.sv",
      "tb/ge_tb_tap_driver.sv",
      "tb/ge_tb_link_driver.sv",
      "tb/ge_tb_pass_checker.sv",
      "tb/ge_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_dest",
      "+test=long_trip +round_trip=80",
      "+test=errors",
      "+test=link",
      "+test=min",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_all",
      "+test=tap",
      "+test=bist_fail +sram_fault=_record_ram_ +sram_fault_addr=200 +sram_fault_bit=126",
      "+test=bist_fail +sram_fault=_ram_ +sram_fault_addr=90 +sram_fault_bit=63 +sram_fault_stuck=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ge_model.py",
  "macros": [
    "ge_tile",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ge_cluster/setup.tcl",
    "sdc": [
      "constraints/ge_cluster/ge_cluster.sdc"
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
