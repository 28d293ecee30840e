# ge_tile constraints for synthesis and layout, with scan_en and test_mode free, and the body of the mode files
# Times in ps, capacitance in fF.

# A mode file sets mode and its case analysis before it reads this file. Synthesis and layout read it alone.
if {![info exists mode]} {
  set mode flow
}

# clk_core
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1250
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# spine-facing ports, half the period each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget [expr {0.5 * $core_period}]
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# The tester changes scan_en within 4 ns of a shift clock edge and then leaves it for at least one shift period before the
# next edge, which may be the launch pulse of a capture. The shift mode times it at that period from the tile's half of it,
# and the other modes hold it constant. Layout times its setup at the core period, which is stricter, and drops its hold
# checks, which the shift mode makes at FF with 10 ps to spare on the released layout. The timing views leave this false
# path out, so that they carry the hold arc for the cluster's shift mode.
if {$mode eq "flow"} {
  set_false_path -hold -from [get_ports scan_en]
}
