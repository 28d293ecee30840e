# Cluster final outputs: database, DEF, netlist, parasitics and the extracted timing at SS and FF

set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/timing_reports.tcl
read_db $build_dir/eco/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set final_dir $build_dir/final
file mkdir $final_dir

# Layout files go out before extraction, which drops the router's patches.
write_db $final_dir/ge_cluster.odb
write_def $final_dir/ge_cluster.def
write_verilog -remove_cells $filler_masters $final_dir/ge_cluster.v

# The kit has one set of extraction rules, so the slow and the fast corner
# share the same parasitics.
# Markers that the router left include shorts, which the extraction names and
# keeps.
expect_messages extraction_markers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $final_dir/ge_cluster_slow.spef
file copy -force $final_dir/ge_cluster_slow.spef $final_dir/ge_cluster_fast.spef
read_spef $final_dir/ge_cluster_slow.spef

# extracted timing with the flow's constraints
report_corners $timing_corners $final_dir/corners.rpt
report_hold_buffers $final_dir/hold_buffers.rpt
report_clock_corners $timing_corners $final_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $final_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $final_dir/hold.rpt
report_design_area > $final_dir/area.rpt
puts [exec cat $final_dir/corners.rpt]

# The reserved link bits and rresp[0] are read by nothing, so they end no
# path. The stage passes only when they are the only untimed ends.
accept_unread_inputs {link_in_data[48] link_in_data[49] link_in_data[50] link_in_data[51] link_in_data[52]
  link_in_data[53] link_in_data[54] link_in_data[55] m_axi_rresp[0]} $final_dir/unconstrained.rpt
