# Tile views for the cluster: timing at one corner, and the LEF from the slow session

source flow/ge_tile/setup.tcl
read_db $build_dir/place/4_place.odb
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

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
set views_sdc $abstract_dir/ge_tile_views.sdc
set stream [open $views_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $views_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# One corner a session, because with several loaded the fast view would get
# the slow clock-to-output.
set corner_name [string tolower $corner]
write_timing_model -library_name ge_tile_$corner_name -cell_name ge_tile $abstract_dir/ge_tile_$corner_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/ge_tile.lef
}
