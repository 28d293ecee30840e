# gatesyn script: one level at the slow corner
# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE ...
lassign $argv top out_dir sdc
set files [lrange $argv 3 end]

set_thread_count $env(SYNTH_THREADS)

# libraries
# The SRAM views are in ns and pF, so they are read last and the cells' ps and fF stay the units.
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBERTY) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEF)

# DFFHQx4 has no scan twin, so every flop must come as DFFHQN for the scan swap.
set_dont_use $env(SYNTH_DONT_USE)

# sources
set read_options [list -top $top]
foreach module $env(SYNTH_BLACK_BOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options -ignore_assertions {*}$files

# design rules
# Registers keep their names and polarity and stay even when constant or equal after reset, because the sign-off netlist
# comparison pairs them with the RTL's register by register.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# clock gates
# Banks that share an enable get an integrated clock gate, small ones keep their multiplexer. The gate's test enable is
# tied low here and taken to scan_en when the scan flops go in.
set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS)

# constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

# build
# Aim 150 ps inside the 1250 ps period, for what placement, scan and the clock tree will take.
set_layout_estimate -figures {aim 0.88}
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt

# netlist
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# Equivalence needs the hints on the gated registers beside the stages.
write_hints $out_dir/hints
