# Steps that the layout tool in use may have beyond OpenROAD

# The make include of the layout tool names a file that defines these procs
# (LAYOUT_TOOL_STEPS). Without it, messages are not screened, the extra options
# are left out, and the steps that have no OpenROAD equivalent stop the run.
if {[info exists ::env(LAYOUT_TOOL_STEPS)]} {
  source $::env(LAYOUT_TOOL_STEPS)
} else {
  proc expect_messages {step} {}
  proc clock_skew_options {skew} { list }
  proc route_time_options {seconds} { list }
  proc extraction_options {} { list }
  proc timing_extraction_options {} { list }
  proc use_extraction_rules {file} {}
  proc accept_unread_inputs {ports report} {}
  proc routable {args} { error "no trial detailed route in this layout tool" }
  proc repair_after_route {args} { error "no timing repair after routing in this layout tool" }
}
