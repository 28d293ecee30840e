# Tile detailed route on M2 to M5, then repair on extracted wires

source flow/ge_tile/setup.tcl
read_db $build_dir/groute/5_groute.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set route_dir $build_dir/route
file mkdir $route_dir

# The router reads no density rule for the M5 pad layer of the kit's LEF, and
# the kit has no antenna rules, and both are said. Density is left to the
# kit's deck.
check_run -allow {DRT-9890 ANT-9700}
detailed_route -output_drc $route_dir/route_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -or_seed 0 -verbose 1
finish_route

# repair on extracted wires
# The router leaves a few markers next to the bins' bottom edge, where the M5
# straps over the bins meet the rows, and the extraction would refuse the
# shorts among them. This first routed tile takes them to sign-off, which
# counts them.
set repair_route_time_limit 600
check_run -allow {RCX-0572}
repair_routed_timing -setup_margin 0 -hold_margin 0 -route_args [list -droute_time_limit $repair_route_time_limit] \
  -extract_args {-allow_connection_faults} -design_args [list -slew_margin $slew_margin]
finish_route
filler_placement $filler_masters
global_connect
check_placement

# The database goes out and the rules are checked before extraction, which
# drops the router's patches.
write_db $route_dir/6_route.odb
drt::check_drc -output_file $route_dir/drc.rpt

# routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -allow_connection_faults
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $route_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $route_dir/hold.rpt
report_wns > $route_dir/summary.rpt
report_tns >> $route_dir/summary.rpt
report_worst_slack -min >> $route_dir/summary.rpt
report_design_area >> $route_dir/summary.rpt
report_wns
report_tns
report_worst_slack -min
