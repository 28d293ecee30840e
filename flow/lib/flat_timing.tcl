# Flat timing of ge_cluster with the tile netlist and parasitics under every instance, one mode and corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

set corner [setting CORNER]
set mode_name [setting MODE]
set clocks [setting FLAT_CLOCKS propagated]
set out_dir [setting OUT_DIR]
if {$corner ni {SS FF}} {
  error "flat timing: CORNER must be SS or FF, not $corner"
}
if {$mode_name ni {func shift capture mbist}} {
  error "flat timing: no mode $mode_name"
}
if {$clocks ni {propagated ideal}} {
  error "flat timing: FLAT_CLOCKS must be propagated or ideal, not $clocks"
}
file mkdir $out_dir
set report $out_dir/report.txt
close [open $report w]
set summary [open $out_dir/summary.partial w]

set start_time [clock seconds]
proc step {name} {
  set memory [lindex [exec grep VmRSS /proc/[pid]/status] 1]
  puts "flat timing: $name at [expr {[clock seconds] - $::start_time}] s, [expr {$memory / 1024}] MB"
}

proc report_line {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc note {key value} {
  puts $::summary "$key $value"
  flush $::summary
}

note mode $mode_name
note corner $corner
note clocks $clocks

# libraries of the corner
# The platform list ends with a dont-use line for repair, which sta has no command for and does not need.
if {[info commands set_dont_use] eq ""} {
  proc set_dont_use {args} {}
}
source flow/lib/platform.tcl
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  foreach lef $lef_files {
    read_lef $lef
  }
}

# The netlists and SPEF share the Liberty units, which must be ps and fF to match the summary.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  error "flat timing: the Liberty units are not ps and fF"
}

# netlists, the tile as a module under each instance
read_verilog [setting TILE_NETLIST]
read_verilog [setting CLUSTER_NETLIST]
if {$layout_tool} {
  link_design -hier ge_cluster
} else {
  link_design ge_cluster
}
# The layout tool's object search also matches below the top, so only top-level instance names are kept.
set tiles [lsort [lsearch -all -inline -regexp [lmap tile [get_cells u_tile_*] {get_full_name $tile}] {^u_tile_\d+$}]]
if {[llength $tiles] != 8} {
  error "flat timing: found tiles {$tiles}, expected u_tile_0 to u_tile_7"
}

# parasitics
step "parasitics"
set tile_spef [setting TILE_SPEF none]
set cluster_spef [setting CLUSTER_SPEF none]
if {($tile_spef eq "none") != ($cluster_spef eq "none")} {
  error "flat timing: give both SPEF files or neither"
}
set parasitics [expr {$cluster_spef eq "none" ? "none" : "spef"}]
note parasitics $parasitics
if {$parasitics eq "spef"} {
  foreach spef [list $tile_spef $cluster_spef] {
    if {![file readable $spef]} {
      error "flat timing: no SPEF $spef"
    }
  }
  read_spef $cluster_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# cluster constraints of the mode
# The port budgets count from the mean arrival at the registers, which the SDC measures only once the tree is built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source constraints/ge_cluster/$mode_name.sdc

# The tile's own SRAM derates and mode settings on its leaf pins are in the tile's SDC, which the cluster's leaves out.
set tile_sdc [open constraints/ge_tile/ge_tile.sdc]
set derates 0
foreach line [split [read $tile_sdc] \n] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
    eval $line
    incr derates
  }
}
close $tile_sdc
if {!$derates} {
  error "flat timing: the tile SDC has no SRAM derate"
}
set tile_mode_sdc [open constraints/ge_tile/$mode_name.sdc]
foreach line [split [read $tile_mode_sdc] \n] {
  if {[regexp {^set_case_analysis (\S+) \[get_pins \{?([^\]\}]+)\}?\]} $line -> value pattern]} {
    foreach tile $tiles {
      set pins [get_pins -quiet $tile/$pattern]
      if {![llength $pins]} {
        error "flat timing: $tile/$pattern matches no pin"
      }
      set_case_analysis $value $pins
    }
    report_line "case analysis $value on u_tile_*/$pattern"
  }
}
close $tile_mode_sdc

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC's set_load on the outputs comes after the parasitics, which are timed wrongly until they are read again.
if {$parasitics eq "spef"} {
  read_spef $cluster_spef
}

report_line "flat timing of ge_cluster, mode $mode_name, corner $corner, $clocks clocks, parasitics $parasitics\n"

# annotation
# A net without parasitics is timed as if it had no wire, so with SPEF given every driver must be annotated. The
# extraction writes nothing for an output that drives no pin and has no wire (the unused carry of a full adder), so
# such a driver is checked to be unloaded and counted apart. Any other unannotated driver stops the session.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set annotation_file [open $out_dir/annotation.txt]
set annotation [read $annotation_file]
close $annotation_file
set counts {}
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section {}
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unparsed line in the annotation report: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    error "flat timing: the annotation report has no count of $section drivers"
  }
  set count [dict get $counts $section]
  set names [dict get $listed $section]
  if {[llength $names] != $count} {
    error "flat timing: the annotation report counts $count $section drivers and lists [llength $names]"
  }
}
set unannotated [dict get $counts unannotated]
set driver_names [dict get $listed unannotated]
set partial [dict get $counts {partially unannotated}]
note partially_annotated_drivers $partial
if {$parasitics eq "spef" && $partial > 0} {
  error "flat timing: $partial drivers only partly annotated, all in $out_dir/annotation.txt"
}
set unloaded {}
set missing {}
if {$parasitics eq "spef"} {
  foreach name $driver_names {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
      error "flat timing: unannotated driver $name is neither one pin nor one port"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      set pins [get_pins -quiet -of_objects $net]
      set ports [get_ports -quiet -of_objects $net]
      set loads [expr {[llength $pins] + [llength $ports] - 1}]
    }
    if {$loads > 0} {
      lappend missing $name
    } else {
      lappend unloaded $name
    }
  }
}
note unannotated_drivers [expr {$parasitics eq "spef" ? [llength $missing] : $unannotated}]
note unloaded_drivers [llength $unloaded]
report_line "[llength $unloaded] unannotated drivers that drive no pin, so carry no wire"
foreach name $unloaded {
  report_line "  $name"
}
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4],\
    all in $out_dir/annotation.txt"
}

# slack
step "slack"
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
note setup_wns_ps [format %.1f $setup_slack]
note setup_tns_ps [format %.1f [total_negative_slack -max]]
note setup_failing [sta::endpoint_violation_count max]
note hold_wns_ps [format %.1f $hold_slack]
note hold_tns_ps [format %.1f [total_negative_slack -min]]
note hold_failing [sta::endpoint_violation_count min]


# worst paths
# A report without a path where a slack was found means that the report and the figures disagree.
foreach min_max {max min} {
  set paths_file $out_dir/paths_$min_max.txt
  report_checks -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $paths_file
  set paths_channel [open $paths_file]
  set paths [read $paths_channel]
  close $paths_channel
  if {![regexp {Startpoint:} $paths] || ![regexp {slack \((MET|VIOLATED)\)} $paths]} {
    error "flat timing: no $min_max path in $paths_file"
  }
  report_line $paths
}

# clock sinks
step "clock sinks"
# Every edge-triggered register and every SRAM clock pin is a sink. The active edge of a pin is the edge from which its
# setup checks start, read once for each library cell.
set active_edges {}
proc clock_pin_edges {cell} {
  set name [get_name $cell]
  if {![dict exists $::active_edges $name]} {
    set edges {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ne "setup"} {
        continue
      }
      foreach arc [$arc_set timing_arcs] {
        dict set edges [get_name [$arc_set from]] [$arc from_edge_name]
      }
    }
    dict set ::active_edges $name $edges
  }
  return [dict get $::active_edges $name]
}

set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  lappend sinks $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin_name [dict keys [clock_pin_edges [$sram liberty_cell]]] {
    lappend sinks [get_pins [get_full_name $sram]/$pin_name]
  }
}
set sinks [lsort -unique $sinks]

proc level_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Latency is the midpoint of early and late arrival of the active edge, measured from the clock pin of the cluster, so
# the OCV derates and the port's driving cell count in no sink's skew.
set clock_of_source {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_source [get_full_name $source] [get_name $clock]
  }
}
proc clock_latency {pin} {
  set name [get_full_name $pin]
  set edges [clock_pin_edges [[$pin instance] liberty_cell]]
  set pin_name [lindex [split $name /] end]
  set edge [expr {[dict exists $edges $pin_name] ? [dict get $edges $pin_name] : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  set source [get_full_name [[$late start_path] pin]]
  if {![dict exists $::clock_of_source $source]} {
    return {}
  }
  set start [[$late start_path] arrival]
  return [list [dict get $::clock_of_source $source] \
    [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2 - $start}]]]
}

set sink_latency {}
set listing [open $out_dir/clock_arrivals.tsv w]
puts $listing "clock\tlevel\tpin\tlatency_ps"
set latencies {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [clock_latency $pin]
  if {![llength $arrival]} {
    lappend unclocked $name
    continue
  }
  lassign $arrival clock latency
  dict set sink_latency $name $latency
  dict lappend latencies $clock [list [level_of $name] $latency $name]
  puts $listing [format "%s\t%s\t%s\t%.2f" $clock [level_of $name] $name $latency]
}
close $listing
note sinks [llength $sinks]
note unclocked_sinks [llength $unclocked]

# A clock gate held off by case analysis leaves its registers without a clock in that mode.
report_line "[llength $unclocked] sinks without a clock arrival"
foreach name [lrange $unclocked 0 19] {
  report_line "  $name"
}

# skew across the hierarchy
step "skew across the hierarchy"
report_line "clock latency at the sinks (ps), top and tiles together"
report_line [format "%-10s %-9s %7s %9s %9s %9s" clock level sinks min max spread]
set worst_skew ""
dict for {clock entries} $latencies {
  set values [lmap entry $entries {lindex $entry 1}]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set by_level {}
  foreach entry $entries {
    dict lappend by_level [lindex $entry 0] [lindex $entry 1]
  }
  foreach level [lsort [dict keys $by_level]] {
    set level_values [dict get $by_level $level]
    set low [tcl::mathfunc::min {*}$level_values]
    set high [tcl::mathfunc::max {*}$level_values]
    report_line [format "%-10s %-9s %7d %9.1f %9.1f %9.1f" $clock $level [llength $level_values] $low $high [expr {$high - $low}]]
  }
  set sorted [lsort -real -index 1 $entries]
  report_line [format "%-10s %-9s %7d %9.1f %9.1f %9.1f" $clock all [llength $values] \
    [lindex $sorted 0 1] [lindex $sorted end 1] $skew]
  report_line "  earliest [lindex $sorted 0 2]\n  latest   [lindex $sorted end 2]"
  note skew_${clock}_ps [format %.1f $skew]
  if {$worst_skew eq "" || $skew > $worst_skew} {
    set worst_skew $skew
  }
}
if {$worst_skew eq ""} {
  error "flat timing: no clocked sink"
}
note skew_ps [format %.1f $worst_skew]
report_line ""

# skew on paths between levels
step "skew on paths between levels"
# Every path between levels passes a data pin of a tile, and the worst path to each endpoint beyond one is taken. Setup
# suffers where launch is clocked after capture, hold where capture is clocked after launch. Both latencies are the
# midpoints above, so this skew is that of the trees alone, without derates or pessimism removal.
proc launch_pin {path} {
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[dict exists $::sink_latency $name]} {
      return $name
    }
  }
  return ""
}

proc capture_latency {endpoint} {
  set instance [$endpoint instance]
  set instance_name [get_full_name $instance]
  foreach pin_name [dict keys [clock_pin_edges [$instance liberty_cell]]] {
    set arrival [clock_latency [get_pins $instance_name/$pin_name]]
    if {[llength $arrival]} {
      return [list $instance_name/$pin_name [lindex $arrival 1]]
    }
  }
  error "flat timing: no clock arrival at the capture side of [get_full_name $endpoint]"
}

set boundary [get_pins -quiet [lmap tile $tiles {string cat $tile /*}]]
set boundary [lsearch -all -inline -regexp [lmap pin $boundary {get_full_name $pin}] {^u_tile_\d+/[^/]+$}]
set boundary [lsearch -all -inline -not -glob $boundary */clk_core]
if {![llength $boundary]} {
  error "flat timing: no tile port found"
}
foreach {check min_max} {setup max hold min} {
  set worst ""
  set paths 0
  foreach path_end [find_timing_paths -path_delay $min_max -through [get_pins $boundary] -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set launch [launch_pin [$path_end path]]
    set endpoint [$path_end pin]
    if {$launch eq "" || [level_of $launch] eq [level_of [get_full_name $endpoint]]} {
      continue
    }
    incr paths
    set launch_latency [dict get $sink_latency $launch]
    lassign [capture_latency $endpoint] capture_pin capture_latency
    set skew [expr {$check eq "setup" ? $launch_latency - $capture_latency : $capture_latency - $launch_latency}]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew $launch [get_full_name $endpoint] $launch_latency $capture_pin $capture_latency]
    }
  }
  note cross_${check}_paths $paths
  if {$worst eq ""} {
    note cross_${check}_skew_ps none
    continue
  }
  lassign $worst skew launch capture launch_latency capture_pin capture_latency
  note cross_${check}_skew_ps [format %.1f $skew]
  report_line [format "worst %s skew between levels %.1f ps, %s (%.1f ps) to %s (%.1f ps)" $check $skew $launch \
    $launch_latency $capture_pin $capture_latency]
  report_checks -path_delay $min_max -from [get_pins $launch] -to [get_pins $capture] -format full_clock_expanded -digits 1 >> $report
}

# The summary gets its name only once complete, so a session that stops early leaves none.
note complete 1
close $summary
file rename -force $out_dir/summary.partial $out_dir/summary.txt
