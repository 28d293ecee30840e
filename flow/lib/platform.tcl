# ASAP7 technology, cells and SRAM views at one corner

set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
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

# timing views
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    # The kit ships a later release of one fast library beside the first, so the
    # first release is taken, as at the other corners.
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach sram $srams {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Repair must not add flops without a scan twin, clock gates or SLVT cells.
# SLVT is left to synthesis, which holds it under its share of the cells.
set_dont_use {DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_SL}
