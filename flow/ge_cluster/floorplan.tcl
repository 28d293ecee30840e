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

# unit regions, each holding the registers named after its unit
foreach {unit patterns boxes} $spine_units {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType $region_type
  foreach box $boxes {
    lassign $box anchor begin end band
    set x_begin [snap [expr {[anchor_x $anchor] + $begin}] 0.054]
    set x_end [snap [expr {[anchor_x $anchor] + $end}] 0.054]
    switch -- $band {
      full {
        set y_begin $spine_bottom
        set y_end $spine_top
      }
      north {
        set y_begin $spine_centre
        set y_end $spine_top
      }
      south {
        set y_begin $spine_bottom
        set y_end $spine_centre
      }
    }
    odb::dbBox_create $region [expr {round($x_begin * $dbu)}] [expr {round($y_begin * $dbu)}] [expr {round($x_end * $dbu)}] [expr {round($y_end * $dbu)}]
  }
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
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
