# Cluster clock trees from the north pins, then setup and hold repair at both corners

# Setup is closed at SS and hold at both corners. The flow's constraints
# leave scan_en free, so they time the functional and the shift paths.
set timing_corners {SS FF}
source flow/ge_cluster/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/timing_reports.tcl

# Rising-edge arrival of a clock at a pin, midway between early and late, at
# one corner, in ps. In a session with several corners the timer's worst
# arrival mixes them, so the paths are picked by the corner in their tag.
proc clock_pin_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Insertion delay of a block's clock port from its Liberty view, midway
# between the shortest and the longest clock tree path of a rising edge, at
# the given slew. The view's times and slews are in ps.
proc view_insertion {liberty port slew} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "$liberty has no pin $port"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set table_pattern [string cat "timing_type : $kind;" {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $table_pattern $pin_text -> template values]} {
      error "$liberty has no $kind on $port"
    }
    set template_pattern [string cat "lu_table_template\\($template\\)" {\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $template_pattern $text -> index]} {
      error "$liberty has no template $template"
    }
    set slews [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set low [lindex $slews $i]
    set high [lindex $slews [expr {$i + 1}]]
    set share [expr {($slew - $low) / double($high - $low)}]
    lappend delays [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Delays the clock pin of every instance of a hardened block, one buffer at a
# time, until the mean arrival at its registers is within the tolerance below
# the mean arrival at the top's own registers, at the given corner. The
# block's mean is its pin's arrival plus the insertion delay of its view.
# Returns the final gap of each instance in ps.
proc balance_block_clock_pins {master port clock corner liberty delay_cell tolerance limit} {
  set target [mean_clock_arrival $clock $corner]
  set gaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    set added 0
    while {1} {
      estimate_parasitics -placement
      set pin [get_pins $name/$port]
      set slew [get_property $pin slew_max_rise]
      set arrival [expr {[clock_pin_arrival $name/$port $clock $corner] + [view_insertion $liberty $port $slew]}]
      set gap [expr {$target - $arrival}]
      puts [format "%s registers %.1f ps ahead of the top's after %d delay cells" $name $gap $added]
      if {$gap <= $tolerance} {
        break
      }
      if {$added == $limit} {
        error "$name is still [format %.1f $gap] ps ahead of the top's registers after $limit delay cells"
      }
      incr added
      insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell -buffer_name ${name}_clock_delay \
        -net_name ${name}_clock_delay
    }
    dict set gaps $name $gap
  }
  return $gaps
}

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
# Clock wires are estimated from the extraction rules. With one layer's
# values the long trunks to the outer tiles came out 20 to 50 ps faster once
# extracted, and the crossbar's short ones up to 10 ps slower.
use_extraction_rules $platform_dir/rcx_patterns.rules
clock_tree_synthesis {*}[clock_skew_options $clock_max_skew] -apply_ndr $clock_ndr
buffer_bare_clock_ports $clock_root_buffer
report_cts -out_file $cts_dir/cts.rpt

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tile clock pins
# The builder aims each tile's clock pin by the view's insertion delay, yet
# once routed the tiles' registers came out 17 ps ahead of the top's on
# average and the spread across the hierarchy passed 100 ps. Each tile pin is
# delayed until its registers meet the top's mean at SS, before clk_ctrl is
# matched to clk_core. A BUFx6f adds about 19 ps there, where a BUFx2 added
# 36 and a hold buffer 76.
set tile_clock_delay_cell BUFx6f_ASAP7_75t_R
set tile_clock_tolerance 8
set tile_clock_delay_limit 4
balance_block_clock_pins $tile_master clk_core clk_core SS $::env(TILE_LIBERTY_SS) $tile_clock_delay_cell \
  $tile_clock_tolerance $tile_clock_delay_limit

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

# The reserved link bits and rresp[0] are read by nothing, so they end no
# path. The stage passes only when they are the only untimed ends.
accept_unread_inputs {link_in_data[48] link_in_data[49] link_in_data[50] link_in_data[51] link_in_data[52]
  link_in_data[53] link_in_data[54] link_in_data[55] m_axi_rresp[0]} $cts_dir/unconstrained.rpt

write_db $cts_dir/5_cts.odb
