# Read-back of a hand-off SDC in a clean timer session, or with no EXPECTED list, the mode file's own endpoints

set design $::env(DESIGN)
set sdc $::env(SDC)
set report $::env(REPORT)

# The kit's libraries put timing groups on some output pins, which the timer
# passes over with a warning each.
suppress_msg 1212

# The clock gate's CLK to GCLK arcs carry a when condition on the latched
# enable, which case analysis leaves unknown, so in shift every register behind
# a gate lost its clock. A run-time copy of each sequential library drops the
# condition, so that the clock passes every gate as it does in layout.
set copy_dir $::env(LIBERTY_COPY_DIR)
file mkdir $copy_dir
foreach liberty $::env(LIBERTY) {
  if {[file extension $liberty] eq ".lib"} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
      set liberty $copy_dir/[file tail $liberty]
      set stream [open $liberty w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design

# A hand-off file must stand alone, so it may source nothing.
if {$::env(EXPECTED) ne ""} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^[^#]*\msource\s.*$} $text line]} {
    error "$sdc sources another file: $line"
  }
}

# Any warning while the file is read counts as a failure, because a
# constraint whose object is not found is dropped with a warning only.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  error "$sdc does not read: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  error "$sdc reads with a complaint: $line"
}

# The endpoints left unconstrained here must all be unconstrained under the
# mode file too, read by this timer on this netlist in a session of its own.
proc unconstrained_endpoints {file} {
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set pins {}
  set count 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      continue
    } elseif {[regexp {^  (\S+)$} $line -> pin]} {
      dict set pins $pin 1
    } else {
      error "$file: unparsed line '$line'"
    }
  }
  if {$count != [dict size $pins]} {
    error "$file counts $count unconstrained endpoints and lists [dict size $pins]"
  }
  return $pins
}

set here [file rootname $report].unconstrained
check_setup -verbose -unconstrained_endpoints > $here
set found [unconstrained_endpoints $here]
if {$::env(EXPECTED) eq ""} {
  puts "[dict size $found] unconstrained endpoints of [sta::endpoint_count] under $sdc"
} else {
  set expected [unconstrained_endpoints $::env(EXPECTED)]
  set lost {}
  foreach pin [dict keys $found] {
    if {![dict exists $expected $pin]} {
      lappend lost $pin
    }
  }

  set stream [open $report w]
  puts $stream "sdc                       $sdc"
  puts $stream "clocks                    [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  puts $stream "endpoints                 [sta::endpoint_count]"
  puts $stream "unconstrained             [dict size $found]"
  puts $stream "unconstrained, mode files [dict size $expected]"
  puts $stream "lost from the mode files  [llength $lost]"
  foreach pin [lrange [lsort $lost] 0 19] {
    puts $stream "  $pin"
  }
  close $stream
  puts [exec cat $report]
  if {[llength $lost]} {
    error "[llength $lost] endpoints that the mode file constrains are unconstrained under $sdc"
  }
}
