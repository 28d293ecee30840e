# ASAP7 technology, cells and SRAM views at one corner

set platform_dir $::env(PLATFORM_DIR)
source flow/lib/tool_steps.tcl
# A session at one corner (CORNER, as for the views) or at the design's
# timing corners, with the slow one first.
if {[info exists ::env(CORNER)]} {
  set timing_corners [list $::env(CORNER)]
} elseif {![info exists timing_corners]} {
  set timing_corners {SS}
}
set corner [lindex $timing_corners 0]
set vt_flavors {R L SL}
set srams {fakeregfile_128x64 fakeram_256x128}

# physical views, read by the floorplan stage only since later stages load a database
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  lappend lef_files $platform_dir/lef/$sram.lef
}

# The SRAMs have one view for all corners, and a library can be read only once
# by its name. A later corner reads a run-time copy under a name of its own.
proc sram_copy_for_corner {liberty timing_corner} {
  set copy_dir $::env(BUILD_DIR)/platform/$timing_corner
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $liberty]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$timing_corner)" text]} {
    error "no library name in $liberty"
  }
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# timing views
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners

  # The fast XOR2 and XNOR2 cells add an unconditional arc beside the
  # conditional ones that every corner has. The timer keeps the arcs common to
  # all corners, which still cover every input, and says so.
  expect_messages corner_libraries

  # The run's own closing checks name no scene and read the slow one, while
  # the stage reports cover both.
  expect_messages corner_scenes
}
foreach timing_corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      # The kit ships a later release of one fast library beside the first, so the
      # first release is taken, as at the other corners.
      read_liberty {*}$corner_option [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${timing_corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${timing_corner}_nldm_220123.lib
  }
  foreach sram $srams {
    set sram_liberty $platform_dir/lib/NLDM/$sram.lib
    if {$timing_corner ne [lindex $timing_corners 0]} {
      set sram_liberty [sram_copy_for_corner $sram_liberty $timing_corner]
    }
    read_liberty {*}$corner_option $sram_liberty
  }
}

# Repair must not add flops without a scan twin, clock gates or SLVT cells.
# SLVT is left to synthesis, which holds it under its share of the cells.
set_dont_use {DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_SL}
