# ge_tile memory BIST at speed
set mode mbist

# Scan is off while the March test runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The March test owns the SRAM pins in this mode. The select register keeps its value inverted on QN, so QN is held at 0.
set_case_analysis 0 [get_pins {u_bist.bist_select*/QN}]

source constraints/ge_tile/ge_tile.sdc
