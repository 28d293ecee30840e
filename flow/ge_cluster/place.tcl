# Cluster placement of the spine logic, timing-driven against the tile views, with the placed timing at SS

source flow/ge_cluster/setup.tcl
read_db $build_dir/place/3_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $min_signal_layer-$max_signal_layer
check_constraints $build_dir/place/constraints.rpt

# The unit regions lay out the first placement. They hold only registers, so
# the logic between them is kept outside, and every region but the
# pass-through stages, which are registers alone, is dropped before the
# timing-driven placement goes on from there.
global_placement -density $placement_density
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] ni $kept_regions} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
global_placement -timing_driven -incremental -density $placement_density

# Every port gets a buffer of its own, as in the tile
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.02
detailed_placement
check_placement
check_macros
check_supplies {VDD VSS}

# placed timing with the flow's constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place/timing.rpt
report_worst_slack -max > $build_dir/place/summary.rpt
report_worst_slack -min >> $build_dir/place/summary.rpt
report_wns >> $build_dir/place/summary.rpt
report_tns >> $build_dir/place/summary.rpt
report_design_area >> $build_dir/place/summary.rpt
report_wns
report_tns

write_db $build_dir/place/4_place.odb
write_def $build_dir/place/4_place.def
write_verilog $build_dir/place/4_place.v
