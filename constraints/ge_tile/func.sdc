# ge_tile functional mode
set mode func

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ge_tile/ge_tile.sdc
