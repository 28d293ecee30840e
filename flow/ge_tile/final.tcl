# Tile final files: database, DEF, netlist and parasitics of the routed tile, with its extracted timing

source flow/ge_tile/setup.tcl
read_db $build_dir/route/6_route.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set final_dir $build_dir/final
file mkdir $final_dir

# Layout files go out before extraction, which drops the router's patches.
write_db $final_dir/ge_tile.odb
write_def $final_dir/ge_tile.def
write_verilog -remove_cells $filler_masters $final_dir/ge_tile.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $final_dir/ge_tile_power.v

# The router's last markers include shorts, which the extraction names.
expect_messages extraction_markers

# The kit gives one set of extraction rules, so the slow and the fast corner
# read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $final_dir/ge_tile_slow.spef
file copy -force $final_dir/ge_tile_slow.spef $final_dir/ge_tile_fast.spef
read_spef $final_dir/ge_tile_slow.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $final_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $final_dir/hold.rpt
report_clock_skew > $final_dir/skew.rpt
report_wns > $final_dir/summary.rpt
report_tns >> $final_dir/summary.rpt
report_worst_slack -min >> $final_dir/summary.rpt
report_design_area >> $final_dir/summary.rpt
report_wns
report_tns
report_worst_slack -min
