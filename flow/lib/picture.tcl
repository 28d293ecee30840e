# Picture of a DEF, drawn by OpenROAD's viewer without a display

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
file delete $::env(IMAGE)

# Display controls to leave out, such as a strap layer (Layers/M5) or the
# tiles' obstructions (Misc/Instances/Blockages). Supply nets are always left out.
set hidden [expr {[info exists ::env(HIDE)] ? $::env(HIDE) : {}}]
lappend hidden Nets/Power Nets/Ground

# A heat map (Placement or Routing) is drawn over the cells with the signal
# nets left out. The routing map needs a global route in this session, since
# the layout's own is not stored in the DEF. Over a tile every layer that its
# LEF blocks reads as full, so a routing map is drawn for one layer.
set heatmap [expr {[info exists ::env(HEATMAP)] ? $::env(HEATMAP) : ""}]
if {$heatmap eq "Routing"} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  global_route -allow_congestion -congestion_iterations 50
}

# 5,000 pixels wide unless asked otherwise, since the viewer leaves out cells
# of under a pixel
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 5000}]

proc draw_picture {} {
  global hidden heatmap width
  gui::fit
  foreach control $hidden {
    gui::set_display_controls $control visible false
  }
  if {$heatmap ne ""} {
    gui::set_display_controls Nets/* visible false
    set names {Placement "Placement Density" Routing "Routing Congestion"}
    gui::set_display_controls "Heat Maps/[dict get $names $heatmap]" visible true
    gui::set_heatmap $heatmap ShowLegend 1
    if {[info exists ::env(HEATMAP_LAYER)]} {
      gui::set_heatmap $heatmap Layer $::env(HEATMAP_LAYER)
    }
    if {[info exists ::env(HEATMAP_GRID)]} {
      gui::set_heatmap $heatmap GridX $::env(HEATMAP_GRID)
      gui::set_heatmap $heatmap GridY $::env(HEATMAP_GRID)
    }
    gui::set_heatmap $heatmap rebuild
  }
  save_image -width $width $::env(IMAGE)
}

# Display controls and heat maps exist only in the viewer, which runs the
# drawing without a window and returns.
gui::show draw_picture false
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
