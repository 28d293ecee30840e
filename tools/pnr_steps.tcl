# Steps of the layout scripts that laypnr has and OpenROAD lacks: its run
# checks, and the commands and options that the scripts reach through the
# procs below

# Messages that each step of the layout scripts expects. laypnr's end checks
# let them through, and every other message of a listed code still stops a
# run under --no-guess.
set expected_messages [dict create \
  corner_libraries {STA-1122:/XOR2 STA-1122:/XNOR2} \
  corner_scenes {STA-1556} \
  tile_view {STA-9716:edge_req_addr} \
  timing_model {LPN-0006} \
  extraction_markers {RCX-0572} \
  detailed_route {DRT-9890 ANT-9700} \
  tile_model_ties {STA-3793} \
  limits_constraints {STA-3451} \
  routed_repair {DRT-9890 RCX-0572 ANT-9700}]

proc expect_messages {step} {
  check_run -allow [dict get $::expected_messages $step]
}

# trial detailed route of the global routes, true when it closes
proc routable {args} {
  check_routability {*}$args
}

# timing repair on extracted wires, with the routing of the changed nets
proc repair_after_route {setup_margin hold_margin slew_margin route_seconds} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -droute_time_limit $route_seconds] -extract_args {-allow_connection_faults} \
    -design_args [list -slew_margin $slew_margin]
}

proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

proc clock_skew_options {skew} {
  list -max_skew $skew
}

proc route_time_options {seconds} {
  list -droute_time_limit $seconds
}

# Markers that the router leaves include shorts, which the extraction names
# and keeps instead of stopping.
proc extraction_options {} {
  list -allow_connection_faults
}

proc timing_extraction_options {} {
  list -for_timing -allow_connection_faults
}

# The run's end check of untimed ends counts inputs that nothing reads, which
# no constraint can time. It is noted as passed only when the untimed ends are
# exactly the given ports, and any other untimed end stops the stage.
proc accept_unread_inputs {ports report} {
  check_run -allow [list STA-9764:[lindex [lsort $ports] 0]]
  check_setup -unconstrained_endpoints -verbose > $report
  set untimed {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend untimed $name
    }
  }
  close $stream
  if {[lsort $untimed] ne [lsort $ports]} {
    error "untimed ends differ from the unread inputs: [lsort $untimed]"
  }
  check_run -note [list timed pass "[llength $ports] inputs that nothing reads: [lsort $ports]"]
}
