# Tile hand-off views from the routed tile: timing at one corner a session, and the LEF from the slow session

source flow/ge_tile/setup.tcl
read_db $build_dir/final/ge_tile.odb
set final_dir $build_dir/final

# The views are written without the boundary driver, because the timing model
# would count the driving cell into every arc and the cluster drives the tile
# pins from its own registers. They also leave out the multicycle paths from
# scan_en, so that its setup and hold arcs are the plain delays to the scan
# flops and clock gates, which the cluster times at the shift period.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell\M|set_false_path -hold -from \[get_ports scan_en\])}]
if {[llength $lines] - [llength $kept] != 2} {
  error "$sdc_file lacks its set_driving_cell line or the scan_en hold false path, so the views SDC is not the one expected"
}
set views_sdc $final_dir/ge_tile_views.sdc
set stream [open $views_sdc w]
puts $stream [join $kept "\n"]
close $stream
set clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/ge_tile_slow.spef

# One corner a session, because with several loaded the fast view would get
# the slow clock-to-output.
set corner_names {SS slow TT typical FF fast}
set corner_name [dict get $corner_names $corner]
write_timing_model -library_name ge_tile_$corner_name -cell_name ge_tile $final_dir/ge_tile_$corner_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/ge_tile.lef
}
