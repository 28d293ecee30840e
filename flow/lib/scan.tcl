# Scan flops, chains by location and the chain order

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces every plain rising-edge flop by the scan flop of the same drive and
# threshold. The swap is done in the database because the router has no scan
# commands. Flops with an asynchronous reset have no scan twin and stay plain,
# as do flops whose name matches one of the kept patterns. Every kept pattern
# must match some flop.
proc swap_scan_flops {scan_enable_port {kept_patterns {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set unused $kept_patterns
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
      foreach pattern $unused {
        if {[string match $pattern [$inst getName]]} {
          set unused [lsearch -all -inline -not -exact $unused $pattern]
        }
      }
    }
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
      continue
    }
    if {[matches_any [$inst getName] $kept_patterns]} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $unused] > 0} {
    error "kept scan patterns match no flop: $unused"
  }
  puts "scan flops: $swapped swapped"
  return $swapped
}

# Synthesis ties the test enable of every clock gate low. It goes to scan_en,
# not test_mode: in shift every register behind a gate must be clocked, and in
# capture, where scan_en is low and test_mode high, the functional enable must
# still act so that the gated registers capture what they would in function.
# A tie cell left without loads is removed.
proc enable_clock_gates_in_shift {scan_enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        }
      }
      $test_enable disconnect
    }
    $test_enable connect $enable
    incr gates
  }
  foreach tie [lsort -unique $ties] {
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      error "clock gate test enable was driven by [$tie getName], not a tie cell"
    }
    set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "clock gates: $gates test enables on $scan_enable_port"
  return $gates
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$source findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Orders flops as a U within a vertical strip: up along its west half and back
# down along its east half, so that a chain starts and ends at the pin edge.
proc strip_order {flops pin_edge_at_bottom} {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[location_of $inst]]
  }
  set located [lsort -real -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -real -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $located $half end]]
  if {!$pin_edge_at_bottom} {
    set west [lreverse $west]
    set east [lreverse $east]
  }
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Splits the scan flops of the block into equal chains by location, from west
# to east, and stitches SI to the previous QN. A lockup latch on the previous
# flop's clock is put in where a chain passes from one clock tree to another.
# Chain k uses bit first_port + k of the scan ports, and no chain ends on a
# flop that matches not_last.
proc stitch_scan_chains {chain_count scan_in_port scan_out_port lockup_master {domain_order {}} {first_port 0} {not_last {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [clock_root [$inst findITerm CLK]] [lindex [location_of $inst] 0]]
    }
  }
  if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
  }

  # west-to-east strips of equal count, each a U from the pin edge
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]

    # one clock domain after another, in the given order
    set ordered {}
    set domains [lsort -unique [lmap entry $strip {lindex $entry 1}]]
    foreach domain [concat $domain_order $domains] {
      if {[lsearch $domains $domain] < 0} {
        continue
      }
      set members [lmap entry $strip {expr {[lindex $entry 1] eq $domain ? [lindex $entry 0] : [continue]}}]
      lappend ordered {*}[strip_order $members 1]
      set domains [lsearch -all -inline -not -exact $domains $domain]
    }

    # The scan output must not read a synchronizer flop, so the nearest other flop is moved to the end.
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [matches_any [[lindex $ordered $last] getName] $not_last]} {
      incr last -1
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lappend chains $ordered
  }

  set chain $first_port
  foreach ordered $chains {
    set previous_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set previous_domain ""
    set previous_inst ""
    foreach inst $ordered {
      set domain [clock_root [$inst findITerm CLK]]
      if {$previous_inst ne "" && $domain ne $previous_domain} {
        set previous_net [insert_lockup $previous_inst $previous_net $lockup_master]
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net $inst]
      set previous_domain $domain
      set previous_inst $inst
    }
    drive_scan_out [$block findBTerm "$scan_out_port\[$chain\]"] $previous_net
    incr chain
  }
  return $chains
}

# Net on a flop's QN, made if QN was unused
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Latch on the previous flop's clock, open while that clock is low, so the
# captured bit moves on half a cycle after the launch edge and is held through
# the next high phase
proc insert_lockup {previous_inst data_net lockup_master} {
  set block [ord::get_db_block]
  set name "scan_lockup_[$previous_inst getName]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  set location [$previous_inst getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $out
}

# The scan output port takes the chain's last QN. A driver that synthesis left
# on the port is disconnected, and removed if it is a tie cell or a buffer.
proc drive_scan_out {bterm chain_net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^(TIE|HB|BUF)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  foreach iterm [$chain_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
}

# One line per scan cell: chain, position, instance, cell, location, inversion
# from scan_in to the cell's output, and clock domain
proc write_chain_order {chains file_name {first_port 0}} {
  set stream [open $file_name w]
  puts $stream "chain\tposition\tinstance\tcell\tx_um\ty_um\tinverted\tclock"
  set chain $first_port
  foreach ordered $chains {
    set position 0
    set inverted 0
    foreach inst $ordered {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set inverted [expr {!$inverted}]
      }
      lassign [location_of $inst] x y
      puts $stream [format "%d\t%d\t%s\t%s\t%.3f\t%.3f\t%d\t%s" $chain $position [$inst getName] $master $x $y $inverted [clock_root [$inst findITerm CLK]]]
      incr position
    }
    incr chain
  }
  close $stream
}
