# Cluster clock trees from the north pins, then setup and hold repair at both corners

# Setup is closed at SS and hold at both corners. The flow's constraints
# leave scan_en free, so they time the functional and the shift paths.
set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/timing_reports.tcl
read_db $build_dir/place/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set cts_dir $build_dir/cts
file mkdir $cts_dir

# trees
# The tile clock pins are sinks of the clk_core tree. Their views carry the
# tile's own insertion delay as clock tree path arcs, which the builder
# counts, so it reaches the tile pins that much earlier than the top's
# registers.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr $clock_ndr
buffer_bare_clock_ports $clock_root_buffer
report_cts -out_file $cts_dir/cts.rpt

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_ctrl is clk_core divided by two outside the cluster and is timed as
# synchronous with it. Its own tree is far shorter, so its root is delayed
# until both reach their registers together, which keeps hold buffers off
# the crossings.
balance_clock_root clk_ctrl clk_core SS $clock_delay_cell $clock_balance_tolerance $clock_delay_limit
detailed_placement

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# timing with the trees
estimate_parasitics -placement
report_corners $timing_corners $cts_dir/corners.rpt
report_hold_buffers $cts_dir/hold_buffers.rpt
report_clock_corners $timing_corners $cts_dir
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $cts_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $cts_dir/hold.rpt
report_design_area > $cts_dir/area.rpt
puts [exec cat $cts_dir/corners.rpt]

write_db $cts_dir/5_cts.odb
