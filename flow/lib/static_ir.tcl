# Static IR drop of one level under one activity setting, for scripts/static_ir.py

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# Liberty at the typical corner, after the design, since the platform's don't-use list needs one
set ::env(CORNER) TT
source flow/lib/platform.tcl
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(IR_SDC)

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
foreach {layer resistance} $::env(IR_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
source $platform_dir/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Macros take the power that the specification gives for IR analysis (and a
# tile its own run's), which the drop analysis adds to the Liberty power. The
# clock pins of those macros are cut in this session, so that the Liberty
# view's clock-driven internal power is not counted twice.
set block [ord::get_db_block]
set macro_power $::env(IR_MACRO_POWER_MW)
set powered {}
set added_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(IR_MACRO_CLOCK_PINS)} {
      $iterm disconnect
    }
  }
  lappend powered [$inst getName] [expr {[dict get $macro_power $master] * 1e-3}]
  set added_power [expr {$added_power + [dict get $macro_power $master]}]
}
puts [format "macro power %.4f mW on %d instances" $added_power [expr {[llength $powered] / 2}]]

# activity per period of the fastest clock, on every net that is not a clock
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power -digits 6 > $::env(IR_OUT)/power.rpt
foreach {name power} $powered {
  set_pdnsim_inst_power -inst $name -power $power
}

foreach {net_name voltage source_file} $::env(IR_NETS) {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
