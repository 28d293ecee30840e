# Cluster routing on M2 to M7 under the M8 and M9 mesh

set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/timing_reports.tcl
source flow/lib/route_checks.tcl
read_db $build_dir/cts/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_dir $build_dir/route
file mkdir $route_dir

# global route
# The early end of the rounds left one gcell edge over by a track at the
# south spine edge, where the AXI read data comes down from M7. Full rounds
# clear it in a few seconds more.
file delete -force $route_dir/congestion.rpt
global_route -congestion_report_file $route_dir/congestion.rpt -congestion_iterations $groute_iterations -verbose

# repair on the global routes, then the touched nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete -force $route_dir/congestion.rpt
global_route -congestion_report_file $route_dir/congestion.rpt -congestion_iterations $groute_iterations
estimate_parasitics -global_routing
report_corners $timing_corners $route_dir/groute_corners.rpt
report_hold_buffers $route_dir/hold_buffers.rpt
puts [exec cat $route_dir/groute_corners.rpt]

# Overflow is counted, and the router's trial detailed route decides whether
# detailed routing is started, as for the tile.
set overflow [global_route_overflow $route_dir/congestion.rpt]
puts "global route overflow: $overflow tracks"
if {![routable -report_file $route_dir/crowded.rpt]} {
  error "the trial detailed route does not close with $overflow tracks of overflow, see $route_dir/crowded.rpt"
}

# The kit's technology LEF has no antenna rules, so there is nothing to
# check. A LEF that brings some stops the flow until a repair is added.
set antenna_layers [antenna_rule_layers]
if {[llength $antenna_layers] > 0} {
  set antenna_violations [check_antennas -report_file $route_dir/antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations on [join $antenna_layers], see $route_dir/antenna.rpt"
  }
} else {
  puts "no antenna rules in the technology LEF"
}

# Fill goes in ahead of the detailed route, so that the router keeps clear
# of the decap cells' M1.
filler_placement $filler_masters
global_connect
check_placement

# detailed route
# The router reads no density rule for the M5 pad layer of the kit's LEF and
# says so. Density is left to the kit's deck.
expect_messages detailed_route
detailed_route -output_drc $route_dir/drc.rpt -drc_report_iter_step $route_report_step \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer {*}[route_time_options $route_time_limit] -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# The reserved link bits and rresp[0] are read by nothing, so they end no
# path. The stage passes only when they are the only untimed ends.
accept_unread_inputs {link_in_data[48] link_in_data[49] link_in_data[50] link_in_data[51] link_in_data[52]
  link_in_data[53] link_in_data[54] link_in_data[55] m_axi_rresp[0]} $route_dir/unconstrained.rpt

# A route that leaves markers goes on to the final files, so that sign-off
# counts them with everything else. The count is in the log and in drc.rpt.
write_db $route_dir/6_route.odb
