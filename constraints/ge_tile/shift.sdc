# ge_tile scan shift at 100 MHz
set mode shift

# Shift mode holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ge_tile/ge_tile.sdc
