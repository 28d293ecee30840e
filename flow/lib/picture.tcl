# Picture of a placed DEF, drawn by OpenROAD's viewer without a display

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros without the supply straps, 5,000 pixels wide unless asked
# otherwise, since the viewer leaves out cells of under a pixel.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 5000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
