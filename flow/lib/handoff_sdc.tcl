# Stand-alone SDC of one mode for the hand-off, written by the timer from the final layout

set design $::env(DESIGN)
set mode $::env(MODE)
set output $::env(OUTPUT)
if {$::env(CORNER) ne "SS"} {
  error "the hand-off SDC is written at SS, not $::env(CORNER)"
}

# The session holds the slow corner alone. With the fast corner loaded too,
# the SRAM derates would also name the fast copy of the SRAM library, which
# exists only under this flow's own name.
source flow/$design/setup.tcl
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/${design}_slow.spef

# In the cluster the mode's case analysis ties scan_en at the tile pins, and
# the timer warns that the tile's timing model can't see what the tie does
# inside it. That is the model's limit and doesn't change what is written.
expect_messages tile_model_ties

# The mode file measures the mean clock arrival on the routed trees, as
# sign-off does, and the timer writes its constraints back out with every
# port delay tied to the reference pin that it chose.
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $output.body

set stream [open $output.body]
set body [read $stream]
close $stream
file delete $output.body
if {[regexp -line {^\s*source\M} $body]} {
  error "$output sources another file"
}
set stream [open $output w]
puts $stream "# $design $mode constraints of the routed layout, port delays against the SS mean clock arrival, written by flow/lib/handoff_sdc.tcl"
puts -nonewline $stream $body
close $stream
