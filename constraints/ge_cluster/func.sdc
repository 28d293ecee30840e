# ge_cluster functional mode
set mode func

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ge_cluster/ge_cluster.sdc
