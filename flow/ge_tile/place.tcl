# Tile placement, timing-driven, with the placed timing at SS

source flow/ge_tile/setup.tcl
read_db $build_dir/place/3_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
check_constraints $build_dir/place/constraints.rpt

source flow/lib/placement.tcl
global_placement -timing_driven -density [placement_density $density_margin]

# The channel caps steer global placement only. The legalizer would count the
# taps under them as misplaced, so they become soft blockages here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# Every port gets a buffer of its own, so that the pin sees one known load and
# the logic behind it one known driver.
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
report_wns > $build_dir/place/summary.rpt
report_tns >> $build_dir/place/summary.rpt
report_design_area >> $build_dir/place/summary.rpt
report_wns
report_tns

write_db $build_dir/place/4_place.odb
write_def $build_dir/place/4_place.def
write_verilog $build_dir/place/4_place.v
