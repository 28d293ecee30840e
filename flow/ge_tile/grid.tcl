# Tile power grid: rails, M5 straps as supply pins, SRAM connections

source flow/ge_tile/setup.tcl
read_db $build_dir/floorplan/1_floorplan.odb
read_sdc $sdc_file

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the only supply pins, and the tile has no ring. The
# cluster feeds them from M8 through via stacks, so no other layer is needed.
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars across the macro, joined to the M5 straps above
define_pdn_grid -name srams -macro -cells [list $record_master $bin_master] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# A strap that crosses an SRAM's pin edge gets an M4 via cut short at the end
# of the SRAM's supply bar. Its pad is 96 nm tall and ends 24 nm from the pins,
# against the deck's 40 nm spacing and its rule on even multiples of the M4
# width, so those vias are removed and each bar keeps its other straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set short_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getDX] >= round($m5_width * $dbu)} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend short_vias $box
      }
    }
  }
}
foreach box $short_vias {
  odb::dbSBox_destroy $box
}
puts "removed [llength $short_vias] M4 vias cut short at SRAM pin edges"
check_supplies {VDD VSS}

# Feed points for the tile's own IR run: every crossing of its M5 straps with
# the cluster's M8 straps of the same net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
file mkdir $build_dir/grid
set stream [open $build_dir/grid/power_sources.toml w]
puts $stream "# Via stacks of the cluster's M8 straps on the tile's M5 straps, written by flow/ge_tile/grid.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  set lines [m8_lines $net_name $die_height]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach y $lines {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [format {["M5", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M8 crossing found on the $net_name straps"
  }
  puts $stream "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] via stack points"
}
close $stream

write_db $build_dir/floorplan/2_grid.odb
