# ge_cluster at-speed capture
set mode capture

# Capture runs the functional paths at speed in test mode, with shift off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ge_cluster/ge_cluster.sdc
