# ge_cluster memory BIST at speed
set mode mbist

# Scan is off while the March test runs. The BIST multiplexers sit in the tiles, whose own mbist mode holds their select,
# so this level times like the functional mode with the sequencer running.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ge_cluster/ge_cluster.sdc
