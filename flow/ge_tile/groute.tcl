# Tile global route, the first half of routing, with the routed timing at SS

source flow/ge_tile/setup.tcl
read_db $build_dir/place/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# The route is kept even where it overflows, so the congestion report and the
# timing below show where and by how much.
set groute_dir $build_dir/groute
file mkdir $groute_dir
global_route -congestion_report_file $groute_dir/congestion.rpt -allow_congestion -verbose

# routed timing with the flow's constraints
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $groute_dir/timing.rpt
report_wns > $groute_dir/summary.rpt
report_tns >> $groute_dir/summary.rpt
report_worst_slack -min >> $groute_dir/summary.rpt
report_wns
report_tns

write_db $groute_dir/5_groute.odb
