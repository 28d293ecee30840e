# Pin groups on the die edges

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# Spreads the groups along one edge in the given order, each over a stretch in
# proportion to its pin count. Every signal port must fall in a group.
proc place_pin_groups {edge groups begin end} {
  set total 0
  set grouped {}
  foreach {group patterns} $groups {
    set names [ports_matching $patterns]
    dict set grouped $group $names
    incr total [llength $names]
  }
  set union [lsort -unique [concat {*}[dict values $grouped]]]
  if {$total != [llength $union]} {
    error "a port falls in two pin groups"
  }
  set loose {}
  foreach port [ports_matching *] {
    if {[lsearch -exact -sorted $union $port] < 0} {
      lappend loose $port
    }
  }
  if {[llength $loose] > 0} {
    error "ports in no pin group: [lrange $loose 0 20]"
  }
  set position $begin
  foreach {group patterns} $groups {
    set names [dict get $grouped $group]
    if {[llength $names] == 0} {
      continue
    }
    set next [expr {$position + ($end - $begin) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $position $next]
    set position $next
  }
}

# Gives every port to the first group whose patterns name it. Every signal
# port must fall in a group, and every group must get a port.
proc claim_ports {groups} {
  set owners [dict create]
  set claimed [dict create]
  foreach {group patterns} $groups {
    set names {}
    foreach port [ports_matching $patterns] {
      if {![dict exists $owners $port]} {
        dict set owners $port $group
        lappend names $port
      }
    }
    if {[llength $names] == 0} {
      error "pin group $group names no free port"
    }
    dict set claimed $group $names
  }
  set loose {}
  foreach port [ports_matching *] {
    if {![dict exists $owners $port]} {
      lappend loose $port
    }
  }
  if {[llength $loose] > 0} {
    error "ports in no pin group: [lrange $loose 0 20]"
  }
  return $claimed
}
