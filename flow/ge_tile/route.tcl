# Tile detailed route on M2 to M5, then repair on extracted wires

source flow/ge_tile/setup.tcl
read_db $build_dir/groute/5_groute.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set route_dir $build_dir/route
file mkdir $route_dir

# M5 blockage over the bins' pin edges
# A via from M5 onto a bin pin needs an M4 pad longer than the pin, and the
# RAM's own supply bars lie 24 nm behind it, so the router is kept off M5 over
# the pin edge and enters the bins on M4 from the channel. The strip is as wide
# as a supply strap, as over bins 0 and 2, and it is taken out after routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_edge_strip 0.308
set pin_edge_overhang 0.004
set pin_edge_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bin_master} {
    continue
  }
  set box [$inst getBBox]
  set pin_x [lsort -integer [lmap iterm [$inst getITerms] {[$iterm getBBox] xMin}]]
  set strip [expr {round($pin_edge_strip * $dbu)}]
  set overhang [expr {round($pin_edge_overhang * $dbu)}]
  if {[lindex $pin_x 0] == [$box xMin]} {
    set x0 [expr {[$box xMin] - $overhang}]
    set x1 [expr {[$box xMin] + $strip}]
  } else {
    set x0 [expr {[$box xMax] - $strip}]
    set x1 [expr {[$box xMax] + $overhang}]
  }
  lappend pin_edge_blockages [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}

# The router reads no density rule for the M5 pad layer of the kit's LEF, and
# the kit has no antenna rules, and both are said. Density is left to the
# kit's deck.
expect_messages detailed_route
detailed_route -output_drc $route_dir/route_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_iterations {*}[route_time_options $route_time_limit] -or_seed 0 -verbose 1
finish_route

# repair on extracted wires
# Markers that the router leaves for the last round below may include shorts,
# which the extraction here would refuse.
set repair_route_time_limit 600
expect_messages extraction_markers
repair_after_route 0 0 $slew_margin $repair_route_time_limit
finish_route

# second route of the nets at markers left
# Two nets that reach neighbouring record pins from opposite ends can end up
# on the same M5 track beside the record's edge, which the router does not
# undo. Their wires are taken up and routed again once.
drt::check_drc -output_file $route_dir/knots.rpt
set stream [open $route_dir/knots.rpt]
set knot_nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $stream]]]
close $stream
set knot_nets [lsearch -all -inline -not -regexp [lmap name $knot_nets {string range $name 4 end}] {^(VDD|VSS)$}]
if {[llength $knot_nets] > 0} {
  puts "routing again: $knot_nets"
  global_route -start_incremental
  foreach name $knot_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $route_dir/route_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_iterations {*}[route_time_options $repair_route_time_limit] -or_seed 0 -verbose 1
  finish_route
}
foreach blockage $pin_edge_blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement $filler_masters
global_connect
check_placement

# The database goes out and the rules are checked before extraction, which
# drops the router's patches.
write_db $route_dir/6_route.odb
drt::check_drc -output_file $route_dir/drc.rpt

# routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $route_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $route_dir/hold.rpt
report_wns > $route_dir/summary.rpt
report_tns >> $route_dir/summary.rpt
report_worst_slack -min >> $route_dir/summary.rpt
report_design_area >> $route_dir/summary.rpt
report_wns
report_tns
report_worst_slack -min
