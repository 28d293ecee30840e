# ge_tile scan shift at 100 MHz
set mode shift

# Shift mode holds test mode high and times scan enable as an input.
set_case_analysis 1 [get_ports test_mode]

source constraints/ge_tile/ge_tile.sdc
