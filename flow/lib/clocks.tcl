# Clock tree touch-ups after clock_tree_synthesis

# The tree builder can leave a clock of ten registers or fewer on the bare
# port net, which sign-off refuses as an ideal clock. Each clock port that
# still drives a register clock pin gets one buffer.
proc buffer_bare_clock_ports {buffer_cell} {
  set block [ord::get_db_block]
  set buffered {}
  foreach clock [all_clocks] {
    foreach source [get_full_name [get_property $clock sources]] {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set bare 1
        }
      }
      if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${source}_root -net_name ${source}_root
        lappend buffered $source
      }
    }
  }
  puts "clock ports given a root buffer: [llength $buffered] $buffered"
  return $buffered
}

# Delays the root of a clock until the mean arrival at its registers, at the
# given corner, is within the tolerance below that of the reference clock,
# one buffer at a time behind the port, and returns the final gap in ps.
proc balance_clock_root {clock reference corner delay_cell tolerance limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set location [lmap value [lrange [$port getFirstPinLocation] 1 2] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  set added 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}]
    puts [format "%s mean arrival %.1f ps behind %s after %d delay cells" $clock $gap $reference $added]
    if {$gap <= $tolerance} {
      return $gap
    }
    if {$added == $limit} {
      error "$clock is still [format %.1f $gap] ps behind $reference after $limit delay cells"
    }
    incr added
    insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
  }
}
