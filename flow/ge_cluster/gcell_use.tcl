# Use of every routing layer by gcell after the route stage's first global route, on the clock tree database

source flow/ge_cluster/setup.tcl
read_db $build_dir/cts/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -congestion_iterations $groute_iterations -allow_congestion

# gcells from 18 um below the spine to 18 um above it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set stream [open $build_dir/cts/gcell_use.tsv w]
puts $stream "layer\tx_um\ty_um\tcapacity\tusage"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set y [expr {[lindex $grid_y $j] / double($dbu)}]
      if {$y < 110 || $y > 222} {
        continue
      }
      puts $stream [format "%s\t%.3f\t%.3f\t%.1f\t%.1f" $name [expr {[lindex $grid_x $i] / double($dbu)}] $y \
        [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
    }
  }
}
close $stream
