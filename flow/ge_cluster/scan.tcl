# Cluster scan: each tile chain continues through top flops near its tile, and the rest make the top's own chains

source flow/ge_cluster/setup.tcl
read_db $build_dir/floorplan/2_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# wire length only, to learn where the flops go
global_placement -density $placement_density

source flow/lib/scan.tcl
set block [ord::get_db_block]
set lockup_master DLLx1_ASAP7_75t_R

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Connects each flop's SI to the net before it and returns the net of the last
# QN. A lockup latch goes in where the clock root changes.
proc stitch_flops {ordered previous_net lockup_master} {
  set previous_inst ""
  set previous_root ""
  foreach inst $ordered {
    set root [clock_root [$inst findITerm CLK]]
    if {$previous_inst ne "" && $root ne $previous_root} {
      set previous_net [insert_lockup $previous_inst $previous_net $lockup_master]
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [scan_output_net $inst]
    set previous_root $root
    set previous_inst $inst
  }
  return $previous_net
}

# tile chains
set stream [open $::env(BUILD_DIR)/ge_tile/place/scan_chains.tsv]
gets $stream
set tile_lengths {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[string match SDFH* [lindex $fields 3]]} {
    dict incr tile_lengths [lindex $fields 0]
  }
}
close $stream
set tile_chains [dict size $tile_lengths]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    dict set tiles [string range [$inst getName] [string length u_tile_] end] $inst
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# segment lengths
# Every chain is brought up to the mean of all of them, rounded up, so the
# longest tile chain with its segment is at most one flop over it and the
# top's four chains share what is left.
set chain_count [expr {[dict size $tiles] * $tile_chains + $scan_chains}]
set scan_cells [expr {[dict size $tiles] * [tcl::mathop::+ {*}[dict values $tile_lengths]] + [llength $flops]}]
set target [expr {int(ceil(double($scan_cells) / $chain_count))}]
set capacity {}
set pins {}
set ports {}
set tile_root [clock_root [[lindex [dict values $tiles] 0] findITerm clk_core]]
dict for {index tile} $tiles {
  if {[clock_root [$tile findITerm clk_core]] ne $tile_root} {
    error "[$tile getName] is clocked from [clock_root [$tile findITerm clk_core]], the other tiles from $tile_root"
  }
  for {set bit 0} {$bit < $tile_chains} {incr bit} {
    set chain [expr {$tile_chains * $index + $bit}]
    set count [expr {$target - [dict get $tile_lengths $bit]}]
    if {$count < 1} {
      error "tile chain $bit has [dict get $tile_lengths $bit] flops, no fewer than the mean of $target, so chain $chain would get no segment"
    }
    dict set capacity $chain $count
    dict set pins $chain [box_centre [[$tile findITerm "scan_out\[$bit\]"] getBBox]]
    dict set ports $chain [box_centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  }
}

# A segment takes only flops of the tile's clock root, so the one lockup latch
# at its start is its only crossing. Synchronizer flops stay on the top's
# chains, where the stitching keeps them off a chain's end.
set candidates {}
foreach flop $flops {
  if {[clock_root [$flop findITerm CLK]] eq $tile_root && ![matches_any [$flop getName] $scan_not_last]} {
    lappend candidates $flop
  }
}

# nearest flops to each scan-out pin, until every segment is full
set pairs {}
foreach flop $candidates {
  set location [location_of $flop]
  dict for {chain pin} $pins {
    lappend pairs [list [distance $location $pin] $chain $flop]
  }
}
set segments [dict map {chain count} $capacity {list}]
set taken {}
set open [tcl::mathop::+ {*}[dict values $capacity]]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length chain flop
  if {[dict exists $taken $flop] || [llength [dict get $segments $chain]] >= [dict get $capacity $chain]} {
    continue
  }
  dict lappend segments $chain $flop
  dict set taken $flop 1
  incr open -1
  if {$open == 0} {
    break
  }
}
unset pairs

# Each segment runs out from the tile pin through the flops farther from the
# cluster's scan_out port, then back through the nearer ones towards the port.
set chains {}
dict for {index tile} $tiles {
  for {set bit 0} {$bit < $tile_chains} {incr bit} {
    set chain [expr {$tile_chains * $index + $bit}]
    set located [lmap flop [dict get $segments $chain] {
      set location [location_of $flop]
      list $flop [distance $location [dict get $pins $chain]] [distance $location [dict get $ports $chain]]
    }]
    set located [lsort -real -index 2 $located]
    set half [expr {[llength $located] / 2}]
    set back [lsort -real -decreasing -index 2 [lrange $located 0 [expr {$half - 1}]]]
    set out [lsort -real -index 1 [lrange $located $half end]]
    set ordered [lmap entry [concat $out $back] {lindex $entry 0}]
    if {![llength $ordered]} {
      error "no top flop left for the segment of chain $chain"
    }

    # lockup latch on the tile's clock pin net, open while it is low
    set tile_out [$tile findITerm "scan_out\[$bit\]"]
    set tile_net [$tile_out getNet]
    if {$tile_net eq "NULL"} {
      set tile_net [odb::dbNet_create $block "scan_[$tile getName]_out_$bit"]
      $tile_out connect $tile_net
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_[$tile getName]_$bit"]
    [$latch findITerm D] connect $tile_net
    [$latch findITerm CLK] connect [[$tile findITerm clk_core] getNet]
    set latch_net [odb::dbNet_create $block "[$latch getName]_q"]
    [$latch findITerm Q] connect $latch_net
    set location [[lindex $ordered 0] getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED

    drive_scan_out [$block findBTerm "scan_out\[$chain\]"] [stitch_flops $ordered $latch_net $lockup_master]
    dict set chains $chain [concat [list $latch] $ordered]
  }
}

# top chains
# The remaining flops go into west-to-east strips of equal count, each a U
# from the pin edge, one clock domain after another.
set rest [lsort -real -index 1 [lmap flop $flops {
  expr {[dict exists $taken $flop] ? [continue] : [list $flop [lindex [location_of $flop] 0]]}
}]]
if {[llength $rest] < $scan_chains} {
  error "only [llength $rest] scan flops left for the top's $scan_chains chains"
}
set total [llength $rest]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set members [lmap entry [lrange $rest [expr {$strip * $total / $scan_chains}] [expr {($strip + 1) * $total / $scan_chains - 1}]] {
    lindex $entry 0
  }]
  set ordered {}
  set domains {}
  foreach flop $members {
    dict lappend domains [clock_root [$flop findITerm CLK]] $flop
  }
  foreach domain [lsort [dict keys $domains]] {
    lappend ordered {*}[strip_order [dict get $domains $domain] 1]
  }

  # The scan output must not read a synchronizer flop, so the nearest other flop is moved to the end.
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [matches_any [[lindex $ordered $last] getName] $scan_not_last]} {
    incr last -1
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  set chain [expr {$scan_first_port + $strip}]
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  drive_scan_out [$block findBTerm "scan_out\[$chain\]"] [stitch_flops $ordered $scan_in_net $lockup_master]
  dict set chains $chain $ordered
}

file mkdir $build_dir/place
write_chain_order [lmap chain [lsort -integer [dict keys $chains]] {dict get $chains $chain}] $build_dir/place/scan_chains.tsv
puts "scan chains: target $target, segments [dict values [dict map {chain members} $segments {llength $members}]],\
  top [lmap chain [lrange [lsort -integer [dict keys $chains]] end-[expr {$scan_chains - 1}] end] {llength [dict get $chains $chain]}]"

write_db $build_dir/place/3_scan.odb
