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

# Legalization moves, kept to tell the spine's cells from the buffers that
# repair put over the tiles, where there are no rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
release_repair_cells
detailed_placement
set moves {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set group [$inst getGroup]
  lappend moves [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] [$inst getName] [expr {$group eq "NULL" ? "-" : [$group getName]}]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set stream [open $build_dir/place/moves.rpt w]
puts $stream "largest legalization moves (um, instance, region)"
foreach move [lrange $moves 0 19] {
  puts $stream [format "%8.1f %s %s" {*}$move]
}
foreach region [$block getRegions] {
  set worst 0.0
  foreach move $moves {
    if {[lindex $move 2] eq [$region getName]} {
      set worst [lindex $move 0]
      break
    }
  }
  puts $stream [format "region %s: largest move %.1f um" [$region getName] $worst]
}
close $stream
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

# each kept region's cells, and the paths named for the crossbar
set stream [open $build_dir/place/regions.rpt w]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set xs {}
    set ys {}
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    puts $stream [format "%s: %d cells, x %.1f to %.1f um, y %.1f to %.1f um" [$region getName] [llength [$group getInsts]] \
      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  }
}
foreach {name pattern} {
  "availability loop" u_crossbar.group_available*
  "single-slot turn" u_crossbar.single_turn*
  "grant to the lane credit" port_lane_credit*
  "source issue slot" u_crossbar.g_source*issue_slot*
  "column queues" u_crossbar.g_queue*
} {
  set pins [get_pins $pattern/D]
  set path [lindex [find_timing_paths -to $pins -sort_by_slack -group_path_count 1] 0]
  puts $stream [format "%s: %d ends, worst setup slack %.1f ps" $name [llength $pins] [get_property $path slack]]
}
close $stream
puts [exec cat $build_dir/place/moves.rpt $build_dir/place/regions.rpt]

# The reset pins reach their registers and the ports through the synchronizers' test bypass as well, which capture times.
report_checks -from [get_ports {core_rst_n ctrl_rst_n test_mode}] -group_path_count 5 -format full > $build_dir/place/reset.rpt

# The constraint check above runs before the first timing update, when the
# timer lists no unconstrained end at all, so it is made again here.
check_constraints $build_dir/place/constraints_timed.rpt

write_db $build_dir/place/4_place.odb
write_def $build_dir/place/4_place.def
write_verilog $build_dir/place/4_place.v
