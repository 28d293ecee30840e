# Tile settings by stage

set design ge_tile
set build_dir $::env(BUILD_DIR)/ge_tile
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/ge_tile.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/synth/ge_tile.sdc"}]

source flow/lib/platform.tcl
source flow/lib/grid_plan.tcl
source flow/lib/checks.tcl

# floorplan
set target_utilization 0.53
set record_master fakeram_256x128
set bin_master fakeregfile_128x64
set macro_halo 1.08
set macro_columns {records 0 records 1 bins 0 bins 1}

# A record channel carries the 533 pin nets of its pair out of its south mouth,
# which takes 16.2 um at about 33 free tracks per um on M3 and M5. A bin
# channel carries 331 nets of its bank and its 256 tie cells. Neighbouring
# columns stand back to back, since no pins face those edges.
set record_channel 16.2
set bin_channel 13.5
set back_to_back_gap 0
set bin_row_gap 2.16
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
