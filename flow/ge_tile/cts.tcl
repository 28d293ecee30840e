# Tile clock tree, then setup repair on the propagated clock

source flow/ge_tile/setup.tcl
read_db $build_dir/place/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$clock_max_layer
set cts_dir $build_dir/cts
file mkdir $cts_dir

# tree
# The SRAM clock pins are sinks of the same tree as the registers, so a macro
# and the registers around it see the same arrival within the skew limit.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis {*}[clock_skew_options $clock_max_skew] -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]

# The port delays count from the clock's mean arrival at the port registers,
# which the constraints can only find once the tree is built.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair
# Hold waits for the global route, which moves the clock arrivals that it
# depends on by more than its margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement

# timing with the tree
estimate_parasitics -placement
report_clock_skew > $cts_dir/skew.rpt
report_clock_latency > $cts_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $cts_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $cts_dir/hold.rpt
report_wns > $cts_dir/summary.rpt
report_tns >> $cts_dir/summary.rpt
report_worst_slack -min >> $cts_dir/summary.rpt
report_design_area >> $cts_dir/summary.rpt
report_wns
report_tns
report_worst_slack -min

write_db $cts_dir/4_cts.odb
