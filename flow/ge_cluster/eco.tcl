# Cluster ECO on the routed database: the last setup, hold and slew misses, repaired on extracted wires under the
# functional constraints that sign-off times

set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/timing_reports.tcl
read_db $build_dir/route/6_route.odb

# The flow's own constraints leave scan_en free and time paths that no mode
# has, so the repair reads the functional mode file. Its scan inputs keep their
# hold checks, which the shift mode shares.
# The mode holds scan_en low, which reaches the tiles' views through a pin
# that no arc of theirs reads, and the timer says so.
check_run -allow {STA-3793}
set ::clock_tree_built 1
read_sdc constraints/ge_cluster/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set eco_dir $build_dir/eco
file mkdir $eco_dir

# The fill goes out so that new buffers find room, and comes back after.
remove_fillers
check_run -allow {DRT-9890 RCX-0572 ANT-9700}

# The reserved link bits and rresp[0] are read by nothing, so the closing
# checks find them without an endpoint.
check_run -allow {STA-9764}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -design_args [list -slew_margin $eco_slew_margin] -route_args [list -droute_time_limit $eco_route_time_limit]
filler_placement $filler_masters
global_connect
check_placement

report_corners $timing_corners $eco_dir/corners.rpt
report_hold_buffers $eco_dir/hold_buffers.rpt
puts [exec cat $eco_dir/corners.rpt]

# The database goes out and the rules are checked before extraction drops
# the router's patches.
write_db $eco_dir/6_eco.odb
drt::check_drc -output_file $eco_dir/drc.rpt
