# Checks that stop the routing stage

# Tracks of overflow in a global-route congestion report. The router writes
# the report only where gcells are crowded, and lists some that are full but
# not over, so only usage above capacity counts. No report means no crowding.
proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
  if {[llength $edges] / 3 != [regexp -all -line {^violation type:} $text]} {
    error "$report has entries without capacity and usage"
  }
  set overflow 0
  foreach {match capacity usage} $edges {
    if {$usage > $capacity} {
      incr overflow [expr {$usage - $capacity}]
    }
  }
  return $overflow
}

# Layers of the technology that carry antenna rules
proc antenna_rule_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}
