# Cluster ECO on the routed database: the last setup, hold and slew misses in every mode that sign-off times, on
# wires extracted as sign-off extracts them

set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/timing_reports.tcl
read_db $build_dir/route/6_route.odb
set eco_dir $build_dir/eco
file mkdir $eco_dir

# libraries of each corner
# The SRAMs have one view, which the first corner reads under its own name
# and the other corners as a renamed copy.
foreach timing_corner $timing_corners {
  set corner_libraries($timing_corner) {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    set sram_view [expr {$timing_corner eq $corner && [file dirname $file] eq "$platform_dir/lib/NLDM"
      && [file rootname [file tail $file]] in $srams}]
    if {[string match *_${timing_corner}_* [file tail $file]] || [file tail [file dirname $file]] eq $timing_corner
        || $file eq $::env(TILE_LIBERTY_$timing_corner) || $sram_view} {
      lappend corner_libraries($timing_corner) [get_name $library]
    }
  }
}

# wire values for the estimates of new wires, until they are extracted
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extraction as sign-off's: OpenRCX on the DEF with the kit's rules and via
# resistances. The kit has one set of rules, so every scene reads the same
# file, once for all of them. setRC.tcl gives the vias in kOhm for estimates, and the cut layers
# take the same values in ohm. V9 has no value there and takes V8's.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set extraction_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend extraction_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  lappend extraction_lefs $platform_dir/lef/$sram.lef
}
lappend extraction_lefs $tile_lef

# The first mode keeps the corners' own scenes, SS and FF, and every other
# mode gets a scene for each corner.
proc scene_name {mode timing_corner} {
  global modes
  expr {$mode eq [lindex $modes 0] ? $timing_corner : "${mode}_$timing_corner"}
}

proc extract_wires {name} {
  global eco_dir extraction_lefs cut_resistance platform_dir modes timing_corners
  write_def $eco_dir/$name.def
  set ::env(EXTRACT_LEFS) $extraction_lefs
  set ::env(EXTRACT_DEF) $eco_dir/$name.def
  set ::env(EXTRACT_SPEF) $eco_dir/$name.spef
  set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
  set ::env(EXTRACT_CUT_RESISTANCE) $cut_resistance
  exec openroad -no_splash -exit flow/lib/extract_rc.tcl > $eco_dir/$name.extract.log 2>@1
  file delete $eco_dir/$name.def
  read_spef $eco_dir/$name.spef
}

# Limits on every net
# Every mode file holds test_mode, and scan_en with it, so the timer gives
# their buffer trees no transition and finds no limit there, while sign-off
# checks slew and capacitance on those nets too. The limits are repaired first
# under the level's constraints read with no mode, which hold neither pin.
set ::clock_tree_built 1
set mode limits
read_sdc constraints/ge_cluster/ge_cluster.sdc
unset mode

# The mode files hold scan_en, which reaches the tiles' views through a pin
# that no arc of theirs reads, and the timer says so. The limits are repaired
# under the level's constraints before the mode files are read, and the first
# mode then drops them on purpose. The extraction keeps the router's markers.
expect_messages tile_model_ties
expect_messages limits_constraints
expect_messages routed_repair

# The fill goes out so that new buffers find room, and comes back after.
remove_fillers
extract_wires routed
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  {*}[route_time_options $eco_route_time_limit]
extract_wires limits

# modes
# The four mode files are the ones that sign-off reads. The flow's own
# constraints leave scan_en free and time paths that no mode has, so the
# repair reads none of them. Every mode has its scenes before its file is
# read, since the timer refuses constraints of a mode that it does not time.
set modes {func shift capture mbist}
foreach mode $modes {
  set_mode $mode
}
foreach mode [lrange $modes 1 end] {
  foreach timing_corner $timing_corners {
    define_scene [scene_name $mode $timing_corner] -mode $mode -liberty $corner_libraries($timing_corner)
  }
}
foreach mode $modes {
  read_sdc -mode $mode constraints/ge_cluster/$mode.sdc
}
set_mode [lindex $modes 0]
read_spef $eco_dir/limits.spef

# Worst setup and hold slack and the failing ends of each scene, and the
# pins over a slew or capacitance limit
proc report_scenes {file} {
  global modes timing_corners
  set stream [open $file w]
  puts $stream [format "%-8s %-6s %10s %8s %10s %8s %7s" mode corner setup_ps failing hold_ps failing limits]
  foreach mode $modes {
    foreach timing_corner $timing_corners {
      set scene [scene_name $mode $timing_corner]
      set values {}
      foreach side {max min} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
        set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        lappend values $worst [llength $failing]
      }
      set limits_file [file rootname $file]_$scene.limits
      report_check_types -max_slew -max_capacitance -violators -scenes $scene > $limits_file
      set limits [regexp -all {VIOLATED} [exec cat $limits_file]]
      puts $stream [format "%-8s %-6s %10.1f %8d %10.1f %8d %7d" $mode $timing_corner {*}$values $limits]
    }
  }
  close $stream
  puts [exec cat $file]
}

report_scenes $eco_dir/scenes_limits.rpt

# Input ports whose net reaches anything but one buffer, and output ports
# not driven by a buffer alone, get a buffer at the port. Unread inputs are
# left bare.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set bare [expr {[llength $iterms] != 1}]
    foreach iterm $iterms {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set port_name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell
    } else {
      insert_buffer -load_pins [list [get_ports $port_name]] -buffer_cell $buffer_cell
    }
    lappend buffered $port_name
  }
  puts "ports given a buffer: [llength $buffered] [lrange $buffered 0 9]"
}

# Repair rounds on the extracted wires. Every net whose pins change or move
# loses its wires and is routed again, and the next extraction covers it.
# Setup repair may take a port's buffer away, so the bare ports get one back
# and a second setup pass, which leaves buffers in place, follows.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  buffer_bare_ports $port_buffer_cell
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    {*}[route_time_options $eco_route_time_limit]

  extract_wires round$round
  report_scenes $eco_dir/scenes_round$round.rpt
}

filler_placement $filler_masters
global_connect
check_placement
file copy -force $eco_dir/scenes_round2.rpt $eco_dir/scenes.rpt

# The reserved link bits and rresp[0] are read by nothing, so they end no
# path. The stage passes only when they are the only untimed ends.
accept_unread_inputs {link_in_data[48] link_in_data[49] link_in_data[50] link_in_data[51] link_in_data[52]
  link_in_data[53] link_in_data[54] link_in_data[55] m_axi_rresp[0]} $eco_dir/unconstrained.rpt

report_corners $timing_corners $eco_dir/corners.rpt
report_hold_buffers $eco_dir/hold_buffers.rpt
puts [exec cat $eco_dir/corners.rpt]

# The database goes out and the rules are checked before any later
# extraction drops the router's patches.
write_db $eco_dir/6_eco.odb
drt::check_drc -output_file $eco_dir/drc.rpt
