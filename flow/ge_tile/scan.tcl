# Tile scan chains, stitched by location after a first placement

source flow/ge_tile/setup.tcl
read_db $build_dir/floorplan/2_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# wire length only, to learn where the flops go
source flow/lib/placement.tcl
global_placement -density [placement_density $density_margin]

source flow/lib/scan.tcl
set chains [stitch_scan_chains $scan_chains scan_in scan_out DLLx1_ASAP7_75t_R]
file mkdir $build_dir/place
write_chain_order $chains $build_dir/place/scan_chains.tsv
puts "scan chains: [lmap chain $chains {llength $chain}]"

write_db $build_dir/place/3_scan.odb
