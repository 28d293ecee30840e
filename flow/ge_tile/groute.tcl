# Tile global route after the clock tree, with a map of what overflows and the routed timing at SS

source flow/ge_tile/setup.tcl
read_db $build_dir/cts/4_cts.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# The route is kept even where it overflows, so that the congestion report and
# the timing below show where and by how much. The trial detailed route of the
# routability check then decides whether detailed routing is started, because
# the overflow counts against the adjusted capacity and the SRAM pin edges
# always show some.
set groute_dir $build_dir/groute
file mkdir $groute_dir
set routable [routable -allow_congestion -report_file $groute_dir/crowded.rpt]
global_route -congestion_report_file $groute_dir/congestion.rpt -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental

# routed timing with the flow's constraints
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $groute_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $groute_dir/hold.rpt
report_wns > $groute_dir/summary.rpt
report_tns >> $groute_dir/summary.rpt
report_worst_slack -min >> $groute_dir/summary.rpt
report_design_area >> $groute_dir/summary.rpt
report_wns
report_tns
report_worst_slack -min

write_db $groute_dir/5_groute.odb
if {!$routable} {
  error "the trial detailed route does not close, so detailed routing is not started"
}
