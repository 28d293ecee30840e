# Static IR drop of one level under one activity setting, for scripts/static_ir.py

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# Liberty at the typical corner, after the design, since the platform's don't-use list needs one
set ::env(CORNER) TT
source flow/lib/platform.tcl
source flow/lib/grid_plan.tcl
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
if {$::env(IR_SDC) ne ""} {
  read_sdc $::env(IR_SDC)
} else {
  # a virtual clock, which zero activity needs
  create_clock -name idle -period 1e6
}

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

# The sign-off workload's power of every instance, where given, stands in for
# the activity's. The analysis adds a given power to the Liberty power, so
# such a session runs without clocks and at no activity, and the table holds
# each instance's power less its leakage. It names instances without escapes.
if {$::env(IR_INSTANCE_POWER) ne ""} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set workload_power 0.0
  set workload_count 0
  set stream [open $::env(IR_INSTANCE_POWER)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "unparsed line in $::env(IR_INSTANCE_POWER): $line"
    }
    lassign $line name power
    if {![dict exists $names $name]} {
      error "$name of $::env(IR_INSTANCE_POWER) is not in the design"
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $power
    set workload_power [expr {$workload_power + $power * 1e3}]
    incr workload_count
  }
  close $stream
  puts [format "workload power %.4f mW on %d instances" $workload_power $workload_count]
}

# A hardened block draws its current at the via stacks that feed its own
# analysis, one equal share at each. Its supply pins leave the grid, so the
# drop along its own straps stays in its own figure and is not counted here.
if {$::env(IR_SINK_FILE) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set sink_points {}
  set stream [open $::env(IR_SINK_FILE)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
      error "unparsed line in $::env(IR_SINK_FILE): $line"
    }
    lappend sink_points $line
  }
  close $stream

  set sink_size [[[ord::get_db] findMaster ir_sink_VDD] getWidth]
  set sink_count [dict create]
  foreach point $sink_points {
    dict incr sink_count "[lindex $point 0] [lindex $point 1]"
  }

  set sunk {}
  foreach {name power} $powered {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set index 0
    foreach point $sink_points {
      lassign $point master_name net_name x y
      if {$master_name ne [$master getName]} {
        continue
      }
      # A strap line within half an M8 width of the block's edge gets its
      # stack only where the strap overlaps the block, so the sink moves to
      # the middle of that overlap.
      set half [expr {$::m8_width / 2.0}]
      set edge [expr {$height / double($dbu)}]
      if {$y - $half < 0} {
        set y [expr {($y + $half) / 2.0}]
      } elseif {$y + $half > $edge} {
        set y [expr {($y - $half + $edge) / 2.0}]
      }
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      switch [$inst getOrient] {
        R0 { set x [expr {[$box xMin] + $x}]; set y [expr {[$box yMin] + $y}] }
        MX { set x [expr {[$box xMin] + $x}]; set y [expr {[$box yMin] + $height - $y}] }
        MY { set x [expr {[$box xMin] + $width - $x}]; set y [expr {[$box yMin] + $y}] }
        R180 { set x [expr {[$box xMin] + $width - $x}]; set y [expr {[$box yMin] + $height - $y}] }
        default { error "$name: orientation [$inst getOrient] not handled" }
      }
      set sink [odb::dbInst_create $block [[ord::get_db] findMaster ir_sink_$net_name] ${name}_sink_$index]
      $sink setLocation [expr {$x - $sink_size / 2}] [expr {$y - $sink_size / 2}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect [$block findNet $net_name]
      lappend sunk [$sink getName] [expr {$power / [dict get $sink_count "$master_name $net_name"]}]
      incr index
    }
    if {$index == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
    puts [format "%s draws %.4f mW at %d via stacks" $name [expr {$power * 1e3}] $index]
  }
  foreach {name power} $sunk {
    set_pdnsim_inst_power -inst $name -power $power
  }
}

foreach {net_name voltage source_file} $::env(IR_NETS) {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
