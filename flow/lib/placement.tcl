# Placement density from the rows that the floorplan left

# Free row area is the core less macros, halos, short row pieces, taps and the
# share that density caps hold back, so the density is set from the cells'
# share of it plus a margin for repair.
proc placement_density {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set fixed_area 0.0
  set movable_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isFixed]} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set movable_area [expr {$movable_area + $area}]
    }
  }
  set capped_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [[$blockage getBBox] getBox]
      set capped_area [expr {$capped_area + (1.0 - [$blockage getMaxDensity] / 100.0) * [$box dx] * [$box dy] / $dbu / $dbu}]
    }
  }
  set density [expr {min(0.95, $movable_area / ($row_area - $fixed_area - $capped_area) + $margin)}]
  puts [format "placement density %.3f" $density]
  return $density
}
