# Cluster power grid: spine rails and M5 straps, M8 and M9 mesh from the bumps, via stacks onto the tiles

source flow/ge_cluster/setup.tcl
read_db $build_dir/floorplan/1_floorplan.odb
read_sdc $sdc_file

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster $tile_master] getHeight] / double($dbu)}]
set spine_bottom [expr {$edge_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]

# bump array centred on the die, one bump per pitch square, VDD and VSS as a checkerboard
set bump_columns [expr {round($die_width / $bump_pitch)}]
set bump_rows [expr {round($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# M8 straps: VDD centred on the spine's centre line, so the tiles see the lines
# that their own feed points were planned on. The offset counts from the core
# edge to the first strap's centre line, and the mesh starts with whichever net
# comes first above the core edge.
set m8_offset [expr {fmod($spine_centre - $core_y, $m8_pitch)}]
set m8_first POWER
set vss_offset [expr {fmod($m8_offset + $m8_pitch / 2.0, $m8_pitch)}]
if {$vss_offset < $m8_offset && $vss_offset >= $m8_width / 2.0} {
  set m8_offset $vss_offset
  set m8_first GROUND
}

# M9 straps: VDD and VSS evenly alternating, one pair centred under every
# bump column, VDD to the west. Each bump pad then covers two straps of its
# own net. The spacing is rounded down to the nanometre, because the grid
# generator drops a set whose pitch falls short of two straps and two spaces.
set m9_pitch [expr {$bump_pitch / $m9_pairs_per_bump}]
set m9_pair_spacing [expr {floor(($m9_pitch / 2.0 - $m9_width) * 1000.0) / 1000.0}]
set strap_shift [expr {($m9_pair_spacing + $m9_width) / 2.0}]
set m9_offset [expr {fmod($bump_x0 - $strap_shift - $core_x, $m9_pitch)}]

# Only the spine has rows, and the tiles block M1 to M5, so the rails and M5
# straps stay in the spine while M8 and M9 run over everything.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing $m9_pair_spacing -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks pass M6 and M7 as small pads, which leaves those layers to the
# signals. The cut pitches keep the V6 and V8 arrays at the deck's spacing,
# which the default arrays break. A stack as tall as the M8 strap left an M6
# pad 1.536 um tall, over the deck's largest M6 width of 0.64 um, so its rows
# are limited.
set stack_rows 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# tile supply pins are their M5 straps, reached from M8 only
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen
check_supplies {VDD VSS}

# Every M8 line that a tile planned its feed points on must be a strap of the
# same net in the cluster.
proc strap_centres {net_name layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -unique -integer $centres]
}
foreach net_name {VDD VSS} {
  set centres [strap_centres $net_name M8]
  set missed {}
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $tile_master} {
      continue
    }
    set box [$tile getBBox]
    foreach line [m8_lines $net_name $tile_height] {
      if {[$tile getOrient] eq "R0"} {
        set y [expr {round(([$box yMin] / double($dbu) + $line) * $dbu)}]
      } else {
        set y [expr {round(([$box yMax] / double($dbu) - $line) * $dbu)}]
      }
      if {[lsearch -exact -integer $centres $y] < 0} {
        lappend missed "[$tile getName] [expr {$y / double($dbu)}]"
      }
    }
  }
  if {[llength $missed] > 0} {
    error "$net_name M8 straps miss the tiles' planned lines: [lrange $missed 0 5]"
  }
  puts "$net_name: M8 straps on every planned tile line"
}

# Feed points for the IR run: points along every M9 strap of the bump's net
# whose centre line lies under the bump pad
file mkdir $build_dir/grid
set stream [open $build_dir/grid/power_sources.toml w]
puts $stream "# Bump feed points on the cluster's M9 straps, written by flow/ge_cluster/grid.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  set m9_centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set is_vdd [expr {($column + $row) % 2 == 0}]
      if {$is_vdd != ($net_name eq "VDD")} {
        continue
      }
      set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      set covered 0
      foreach x [lsort -unique -real $m9_centres] {
        if {abs($x - $bump_x) > $bump_pad / 2.0} {
          continue
        }
        incr covered
        foreach step {-2 -1 0 1 2} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $bump_pad / 5.0}]]
        }
      }
      if {$covered < 2} {
        error "$net_name bump at $bump_x $y covers $covered M9 straps of its net"
      }
    }
  }
  puts $stream "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] bump feed points"
}
close $stream

write_db $build_dir/floorplan/2_grid.odb
