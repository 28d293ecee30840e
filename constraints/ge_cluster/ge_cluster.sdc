# ge_cluster constraints for synthesis and layout, and the body of the mode files
# Times in ps, capacitance in fF.

# A mode file sets mode and its case analysis before it reads this file. Synthesis and layout read it alone.
if {![info exists mode]} {
  set mode flow
}
set scan_shift [expr {$mode eq "shift"}]

# clocks
if {$scan_shift} {
  set core_period 10000
  set ctrl_period 10000
} else {
  set core_period 1250
  set ctrl_period 2500
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ctrl is clk_core divided by two outside the cluster, with rising edges on clk_core's, so core and ctrl paths are timed as
# synchronous.
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TAP crossings
# tck is asynchronous to clk_core. BIST control and status cross by request and acknowledge through two-flop synchronizers,
# and the data is held until acknowledged, so one core period bounds each crossing.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk_core]
# Hold is meaningless between the asynchronous clocks of the crossing above.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Acknowledge and status back to tck, synchronized and held like the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks tck]
# No hold check on the asynchronous return crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# asynchronous resets
# core_rst_n is asserted asynchronously and released through its synchronizer, and test mode bypasses the synchronizer, so a
# bound of one core period replaces a timed path. The pin also clears the column reset registers, and timing stops at their
# clear pins. The assertion then reaches the tiles' reset registers untimed, which they may take in any of the eight cycles
# that it lasts, while the release leaves the column registers on the clock and is timed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports core_rst_n]
# ctrl_rst_n works the same way on clk_ctrl.
set_max_delay -ignore_clock_latency $ctrl_period -from [get_ports ctrl_rst_n]
# No hold check on the asynchronous ctrl reset.
set_false_path -hold -from [get_ports ctrl_rst_n]
# trst_n clears the TAP asynchronously, also with tck stopped. One core period keeps its tree short.
set_max_delay -ignore_clock_latency $core_period -from [get_ports trst_n]
# No hold check on the asynchronous TAP reset.
set_false_path -hold -from [get_ports trst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]
set tap [at_mean_arrival tck]

proc set_port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# In shift the tester strobes every port but the TAP at 4 ns.
set shift_budget 4000

# pass-through, west and east
set_port_budget $core [expr {$scan_shift ? $shift_budget : 560}] \
  {pass_in_valid pass_in_data*} \
  {pass_out_valid pass_out_data*}

# AXI4 read master, south
set_port_budget $core [expr {$scan_shift ? $shift_budget : 690}] \
  {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast} \
  {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}

# event link, north
set_port_budget $core [expr {$scan_shift ? $shift_budget : 500}] \
  {link_in_valid link_in_data* link_out_ready} \
  {link_out_valid link_out_data* link_in_ready}

# AXI4-Lite slave and interrupt on clk_ctrl, north
set_port_budget $ctrl [expr {$scan_shift ? $shift_budget : 1125}] \
  {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready} \
  {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}

# TAP, north
set_port_budget $tap 16000 {tdi tms} {tdo}

# Asynchronous resets, north, on the clock of the logic that each one clears. The bounds above stay in force. They count
# from the pin, so the input delay names the clock alone: with the tree's reference pin, its latency would count on the
# launch side of a bound that ignores latency. In shift the tester strobes the resets like every other port.
set reset_budget [expr {$scan_shift ? $shift_budget : 0}]
set_port_budget [list -clock clk_core] $reset_budget core_rst_n {}
set_port_budget [list -clock clk_ctrl] $reset_budget ctrl_rst_n {}
set_port_budget [list -clock tck] $reset_budget trst_n {}

# Scan pins outside shift get a quarter of the period, because scan_in reaches the tile chains without a top register and the
# tile takes half the period behind its pin.
set_port_budget $core [expr {$scan_shift ? $shift_budget : 0.25 * $core_period}] \
  {scan_in* scan_en test_mode} \
  {scan_out*}

# Synthesis and layout hold test_mode low, since it only bypasses the reset synchronizers. test_mode is a constant in every
# mode file, so no mode times a path from it, and in shift and capture the raw reset pins that the bypass selects keep the
# reset bounds above.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# scan enable
# The tester changes scan_en within 4 ns of a shift clock edge and then leaves it for at least one shift period before the
# next edge, which may be the launch pulse of a capture. The shift mode times it at that period and strobe, and the other
# modes hold it constant. Layout has the functional clocks only, so it times the same paths over the core and control
# periods that make up one shift period, counted at the capturing clock, from the same strobe, with hold at the launch
# edge as in shift. The TAP's clock gates take scan_en too, under the shift period's bound in place of the core period's.
# Sign-off times all of these in the shift mode without the exceptions.
if {$mode eq "flow"} {
  set shift_period 10000
  set_input_delay {*}$core -max $shift_budget [get_ports scan_en]
  foreach {clock period} [list clk_core $core_period clk_ctrl $ctrl_period] {
    set shift_cycles [expr {$shift_period / $period}]
    set_multicycle_path -setup -end $shift_cycles -from [get_ports scan_en] -to [get_clocks $clock]
    set_multicycle_path -hold -end [expr {$shift_cycles - 1}] -from [get_ports scan_en] -to [get_clocks $clock]
  }
  set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to [get_clocks tck]
}
