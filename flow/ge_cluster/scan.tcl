# Cluster scan: the top's chains stitched by location, and the tile chains taken to their ports

source flow/ge_cluster/setup.tcl
read_db $build_dir/floorplan/2_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# wire length only, to learn where the flops go
global_placement -density $placement_density

source flow/lib/scan.tcl
set chains [stitch_scan_chains $scan_chains scan_in scan_out DLLx1_ASAP7_75t_R {} $scan_first_port $scan_not_last]
file mkdir $build_dir/place
write_chain_order $chains $build_dir/place/scan_chains.tsv $scan_first_port
puts "scan chains: [lmap chain $chains {llength $chain}]"

# Tile t drives the cluster's scan outputs 4t to 4t+3 straight from its own
# chains, which synthesis left open.
set block [ord::get_db_block]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  set index [string range [$tile getName] [string length u_tile_] end]
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain_net [[$tile findITerm "scan_out\[$bit\]"] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "scan_[$tile getName]_out_$bit"]
      [$tile findITerm "scan_out\[$bit\]"] connect $chain_net
    }
    drive_scan_out [$block findBTerm "scan_out\[[expr {4 * $index + $bit}]\]"] $chain_net
  }
}

write_db $build_dir/place/3_scan.odb
