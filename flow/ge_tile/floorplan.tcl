# Tile floorplan: outline, SRAMs, pins, taps and scan flops

source flow/ge_tile/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# cell area after scan, so the outline holds the utilization it will have
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set scan_growth [expr {(1.35 - 1.08) * 0.27}]
set cell_area [expr {$cell_area + $flop_count * $scan_growth}]

# SRAM columns, west to east
set records [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $record_master"] {get_full_name $cell}]]
set bins [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $bin_master"] {get_full_name $cell}]]
if {[llength $records] != 4 || [llength $bins] != 8} {
  error "expected 4 $record_master and 8 $bin_master, found [llength $records] and [llength $bins]"
}
set record_width 16.72
set record_height 84.0
set bin_width 8.36
set bin_height 33.6
set core_width [expr {-$back_to_back_gap}]
foreach {kind index} $macro_columns {
  if {$kind eq "records"} {
    set core_width [expr {$core_width + 2 * $record_width + [lindex $record_channels $index] + $back_to_back_gap}]
  } else {
    set core_width [expr {$core_width + 2 * $bin_width + $bin_channel + $back_to_back_gap}]
  }
}
set core_width [expr {ceil($core_width / 0.216 + 4) * 0.216}]

# Height follows the target utilization of the routed tile, but never cuts
# into the band of port registers under the record RAMs.
set macro_area [expr {4 * $record_width * $record_height + 8 * $bin_width * $bin_height}]
set tap_share 0.012
set core_area [expr {$cell_area * (1.0 + $tap_share) * $layout_growth / $target_utilization + $macro_area}]
set core_height [expr {max($core_area / $core_width, $record_height + $macro_halo + $minimum_spine_band)}]
set core_top [expr {ceil(($core_margin + $core_height) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "cell area %.1f um2 with %d scan flops, core %.2f x %.2f um" $cell_area $flop_count $core_width [expr {$core_top - $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macro corners go on a 0.216 um step from the core edge, which is on both
# the site grid and the M3 and M4 track grids.
proc on_site_grid {x} {
  return [expr {$::core_margin + ceil(($x - $::core_margin) / 0.216 - 1e-6) * 0.216}]
}

# Every SRAM hangs from the north edge. In each pair the west RAM is mirrored
# so that both pin edges face the channel between them. Bin bank b has ways
# 4b and 4b+2 in its mirrored column and 4b+1 and 4b+3 facing them.
set record_y [expr {$core_top - $record_height}]
set upper_y [expr {$core_top - $bin_height}]
set lower_y [expr {$upper_y - $bin_height - $bin_row_gap}]
set x $core_margin
set channels {}
foreach {kind index} $macro_columns {
  if {$kind eq "records"} {
    lassign [lrange $records [expr {2 * $index}] [expr {2 * $index + 1}]] west east
    place_macro -macro_name $west -location [list $x $record_y] -orientation MY -exact
    set channel_west [expr {$x + $record_width}]
    set x [on_site_grid [expr {$x + $record_width + [lindex $record_channels $index]}]]
    lappend channels [list $channel_west $record_y $x $core_top]
    place_macro -macro_name $east -location [list $x $record_y] -orientation R0 -exact
    set x [on_site_grid [expr {$x + $record_width + $back_to_back_gap}]]
  } else {
    set ways [lrange $bins [expr {4 * $index}] [expr {4 * $index + 3}]]
    set east_x [on_site_grid [expr {$x + $bin_width + $bin_channel}]]
    lappend channels [list [expr {$x + $bin_width}] $lower_y $east_x $core_top]
    place_macro -macro_name [lindex $ways 0] -location [list $x $upper_y] -orientation MY -exact
    place_macro -macro_name [lindex $ways 2] -location [list $x $lower_y] -orientation MY -exact
    place_macro -macro_name [lindex $ways 1] -location [list $east_x $upper_y] -orientation R0 -exact
    place_macro -macro_name [lindex $ways 3] -location [list $east_x $lower_y] -orientation R0 -exact
    set x [on_site_grid [expr {$east_x + $bin_width + $back_to_back_gap}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Every pin net of a pair leaves its channel at the south mouth, so the
# channels get a density cap to keep the placer from packing the RAMs' logic
# into them.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

# pins on the spine-facing (south) edge, groups in order
source flow/lib/pins.tcl
place_pin_groups bottom $pin_groups $core_margin [expr {$die_width - $core_margin}]
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# rows cut around the SRAMs, then taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops in place of plain ones and clock gates open in shift, before placement sees them
source flow/lib/scan.tcl
swap_scan_flops scan_en
enable_clock_gates_in_shift scan_en

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/1_floorplan.odb
report_design_area
