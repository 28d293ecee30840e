# Tile settings by stage

set design ge_tile
set build_dir $::env(BUILD_DIR)/ge_tile
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/ge_tile.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/synth/ge_tile.sdc"}]

# Hold is repaired at the fast corner while setup is closed at the slow one.
set timing_corners {SS FF}
source flow/lib/platform.tcl
source flow/lib/grid_plan.tcl
source flow/lib/checks.tcl

# floorplan
# The outline holds 53% once the tile is routed. Placement repair, the clock
# tree and hold repair grew the cells by 16% over the synthesized netlist with
# scan flops in the first routed tile, and an outline sized without them left
# the logic band under the SRAMs 80% full at placement.
set target_utilization 0.53
set layout_growth 1.16
set record_master fakeram_256x128
set bin_master fakeregfile_128x64
set macro_halo 1.08
set macro_columns {records 0 records 1 bins 0 bins 1}

# A record channel carries the 533 pin nets of its pair out of its south mouth,
# which takes 16.2 um at about 33 free tracks per um on M3 and M5. The east
# pair's channel also carries the wires of vertex update banks 2 and 3, which
# the placer draws east towards the coalescer, and is 21.6 um. A bin channel
# carries 331 nets of its bank and its 256 tie cells. Neighbouring columns
# stand back to back, since no pins face those edges.
set record_channels {16.2 21.6}
set bin_channel 13.5
set back_to_back_gap 0
# Upper and lower bins leave a gap for the wires that cross between bin columns
set bin_row_gap 4.32
set channel_density 40
set minimum_spine_band 8.64
set core_margin 1.08

# tile pins on the spine-facing edge, west to east in the order of the units behind them
set pin_groups {
  records  {vacc_*}
  status   {stat_* cfg_*}
  control  {clk_core rst_n tile_id* scan_* test_mode}
  edges    {edge_req_* edge_rsp_*}
  lanes    {lane_out_*}
  events   {evt_in_*}
  bist     {bist_*}
}

# routing
set min_signal_layer M2
set max_signal_layer M5
set routing_adjustment 0.25

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 4
set scan_master SDFHx1_ASAP7_75t_R

# placement
set density_margin 0.08

# clock tree
# Clock wires are estimated on M5 and routed on M4 and M5, so that the routed
# tree keeps the latency that it was balanced for.
set clock_wire_layer M5
set clock_min_layer M4
set clock_max_layer M5
set clock_max_skew 30
set clock_ndr none
set cts_setup_margin 20
set hold_margin 5
set groute_setup_margin 10

# Hold buffers are weak and some drive long wires, and the extraction at
# sign-off reads their slew up to half as much again as the estimates did.
set slew_margin 20

# detailed route
set route_iterations 64
set route_time_limit 1500
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
