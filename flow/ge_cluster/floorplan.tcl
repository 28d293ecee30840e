# Cluster floorplan: two tile rows around the spine, unit regions, pins and taps

source flow/ge_cluster/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# outline from the tile view: four columns with channels, and the spine between the rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set column_pitch [expr {$tile_width + $tile_channel}]
set die_width [expr {2 * $edge_margin + 4 * $tile_width + 3 * $tile_channel}]
set spine_bottom [expr {$edge_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set die_height [expr {$spine_top + $tile_height + $edge_margin}]
puts [format "cluster %.3f x %.3f um, aspect %.2f, spine %.3f to %.3f um" $die_width $die_height [expr {$die_width / $die_height}] $spine_bottom $spine_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# North row in R0 and south row in MX, so that every pin edge faces the spine
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge_margin + $column * $column_pitch}]
  place_macro -macro_name u_tile_$column -location [list $x $spine_top] -orientation R0 -exact
  place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $edge_margin] -orientation MX -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Cells go in the spine only, so the rows over the tiles and channels are removed.
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$y < $spine_bottom - 1e-6 || $y >= $spine_top - 1e-6} {
    odb::dbRow_destroy $row
  }
}

# Scan flops go in before the regions are made, because the swap makes new
# instances.
source flow/lib/scan.tcl
swap_scan_flops scan_en $scan_kept
enable_clock_gates_in_shift scan_en

# x of an anchor along the spine, in um
proc anchor_x {anchor} {
  switch -glob -- $anchor {
    west {
      return $::edge_margin
    }
    east {
      return [expr {$::die_width - $::edge_margin}]
    }
    centre {
      return [expr {$::die_width / 2.0}]
    }
    queues_west -
    queues_east {
      return [dict get $::queue_stack_end [string range $anchor 7 end]]
    }
    column* {
      set column [string range $anchor 6 end]
      return [expr {$::edge_margin + $column * $::column_pitch + $::tile_width / 2.0}]
    }
  }
  error "unknown anchor $anchor"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc make_region {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::region_type
  foreach box $boxes {
    lassign $box x_begin y_begin x_end y_end
    odb::dbBox_create $region [expr {round($x_begin * $dbu)}] [expr {round($y_begin * $dbu)}] [expr {round($x_end * $dbu)}] [expr {round($y_end * $dbu)}]
  }
  return [odb::dbGroup_create $region $name]
}

proc band_range {band} {
  switch -- $band {
    full {
      return [list $::spine_bottom $::spine_top]
    }
    north {
      return [list $::spine_centre $::spine_top]
    }
    south {
      return [list $::spine_bottom $::spine_centre]
    }
  }
  error "unknown band $band"
}

# column queue regions, each sized from its cells' area after the scan swap
set queue_stack_end [dict create west [anchor_x centre] east [anchor_x centre]]
foreach {side band queues} $queue_stacks {
  set direction [expr {$side eq "west" ? -1 : 1}]
  set x [snap [expr {[anchor_x centre] + $direction * $queue_stack_start}] 0.054]
  lassign [band_range $band] y_begin y_end
  if {$band eq "north"} {
    set y_end [expr {$y_end - $queue_edge_clearance}]
  } else {
    set y_begin [expr {$y_begin + $queue_edge_clearance}]
  }
  foreach queue $queues {
    set prefix [format $queue_instance_prefix [string range $queue [string length queue_] end]]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      }
    }
    if {[llength $members] == 0} {
      error "queue $queue matches no instance"
    }
    set width [expr {ceil($area / $queue_density / ($y_end - $y_begin) / 0.054) * 0.054}]
    set x_next [expr {$x + $direction * $width}]
    set group [make_region $queue [list [list [tcl::mathfunc::min $x $x_next] $y_begin [tcl::mathfunc::max $x $x_next] $y_end]]]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "region %s: %d cells, %.1f um2, %.3f to %.3f um" $queue [llength $members] $area [tcl::mathfunc::min $x $x_next] [tcl::mathfunc::max $x $x_next]]
    set x $x_next
  }
  set far [expr {$side eq "west" ? min($x, [dict get $queue_stack_end west]) : max($x, [dict get $queue_stack_end east])}]
  dict set queue_stack_end $side $far
}

# unit regions, each holding the registers named after its unit
foreach {unit patterns boxes} $spine_units {
  set ranges {}
  foreach box $boxes {
    lassign $box anchor begin end band
    lassign [band_range $band] y_begin y_end
    lappend ranges [list [snap [expr {[anchor_x $anchor] + $begin}] 0.054] $y_begin [snap [expr {[anchor_x $anchor] + $end}] 0.054] $y_end]
  }
  set group [make_region $unit $ranges]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $unit matches no instance"
  }
  puts "region $unit: $members registers"
}

# pins, each group on its stretch of an edge
source flow/lib/pins.tcl
set claimed [claim_ports [concat {*}[lmap {group patterns stretch} $pin_stretches {list $group $patterns}]]]
foreach {group patterns stretch} $pin_stretches {
  lassign $stretch edge anchor begin end
  if {$anchor eq "spine"} {
    set origin $spine_centre
  } else {
    set origin [anchor_x $anchor]
  }
  set region [format "%s:%.3f-%.3f" $edge [expr {$origin + $begin}] [expr {$origin + $end}]]
  set_io_pin_constraint -pin_names [dict get $claimed $group] -region $region
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 -min_distance_in_tracks

# rows cut around the tiles, then taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/1_floorplan.odb
report_design_area
