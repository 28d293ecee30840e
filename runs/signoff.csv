name,figure,value
ge_tile,bench_drains_per_cycle,1
ge_tile,bench_events_per_cycle,1
ge_tile,bench_hot_vertex_events_per_cycle,1
ge_tile,cell_area_um2,6527.19
ge_tile,core_area_um2,20630.1
ge_tile,die_area_um2,21261.8
ge_tile,excepted_endpoints,0
ge_tile,exceptions,9
ge_tile,hold_slack_ns,0.007999
ge_tile,period_ns,1.25
ge_tile,power_mw,96.4744
ge_tile,setup_slack_ns,0.087175
ge_tile,synth_cells,35161
ge_tile,timed_endpoints,84678
ge_tile,wire_length_um,388075
