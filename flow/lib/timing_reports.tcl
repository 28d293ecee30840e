# Stage reports of timing by corner and of hold buffers

# Worst setup and hold slack, with the total and count of the failing ends, at each corner
proc report_corners {corners file} {
  set stream [open $file w]
  puts $stream [format "%-6s %10s %12s %8s %10s %12s %8s" corner setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]
  foreach corner $corners {
    set values {}
    foreach side {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
      set total 0.0
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend values $worst $total [llength $failing]
    }
    puts $stream [format "%-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" $corner {*}$values]
  }
  close $stream
}

# Hold repair names its buffers hold<N>. Cell area counts standard cells
# only, without the tiles, taps and fillers.
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set line [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  set stream [open $file w]
  puts $stream $line
  close $stream
  puts $line
}

# Clock skew and latency at each corner, the tiles' own insertion delay included
proc report_clock_corners {corners directory} {
  file delete $directory/skew.rpt $directory/latency.rpt
  foreach corner $corners {
    report_clock_skew -include_internal_latency -scenes $corner >> $directory/skew.rpt
    report_clock_latency -include_internal_latency -scenes $corner >> $directory/latency.rpt
  }
}
