# Supply mesh numbers shared by the tile and the cluster

# The tile's M5 straps are its supply pins, and the cluster reaches them only
# through M5-to-M8 via stacks where its M8 straps cross them. Both levels read
# these numbers, so the tile's IR run can be fed at exactly those crossings.

# rails (M1 and M2 follow the rows)
set rail_width 0.018
set rail_pitch 0.54

# tile and spine straps on M5, one VDD and one VSS per pitch
set m5_width 0.312
set m5_pitch 4.32
set m5_offset 1.08

# cluster straps on M8, VDD centred on the spine's centre line, VSS half a pitch away.
# Straps 1.96 um wide that run the die's width need 1.0 um between them in the
# kit's spacing table, so 6.0 um (1.04 um gaps) is the densest pitch at this width.
set m8_width 1.96
set m8_pitch 6.0

# cluster straps on M9, VDD and VSS alternating, eight pairs to a bump pitch
# (6.25 um a pair, 1.165 um gaps, against the same 1.0 um rule)
set m9_width 1.96
set m9_pairs_per_bump 8

# flip-chip bumps, checkerboard of VDD and VSS
set bump_pitch 50.0
set bump_pad 16.0

# spine height between the tile rows, fixed here because it places the M8 straps over the tiles
set spine_height 75.6

# M8 centre lines as the tile sees them, measured from its spine-facing edge
proc m8_lines {net height} {
  set first [expr {fmod(-$::spine_height / 2.0, $::m8_pitch) + $::m8_pitch}]
  if {$net eq "VSS"} {
    set first [expr {$first + $::m8_pitch / 2.0}]
  }
  set first [expr {fmod($first, $::m8_pitch)}]
  set lines {}
  for {set y $first} {$y < $height} {set y [expr {$y + $::m8_pitch}]} {
    lappend lines [format %.3f $y]
  }
  return $lines
}
