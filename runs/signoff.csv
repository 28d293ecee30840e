name,figure,value
ge_cluster,bench_edges_per_cycle,7.986
ge_cluster,bench_events_per_cycle,7.986
ge_cluster,bench_long_trip_edges_per_cycle,6.622
ge_cluster,bench_long_trip_events_per_cycle,6.626
ge_cluster,bench_random_edges_per_cycle,7.032
ge_cluster,bench_random_events_per_cycle,7.015
ge_cluster,cell_area_um2,10514.1
ge_cluster,core_area_um2,53332.5
ge_cluster,die_area_um2,236100
ge_cluster,excepted_endpoints,6848
ge_cluster,exceptions,17
ge_cluster,hold_slack_ns,0.009987
ge_cluster,max_delays_ns,13.75
ge_cluster,period_ns,1.25
ge_cluster,power_mw,802.655
ge_cluster,setup_slack_ns,0.042272
ge_cluster,synth_cells,34169
ge_cluster,timed_endpoints,109002
ge_cluster,wire_length_um,2.02611e+06
ge_tile,bench_drains_per_cycle,1
ge_tile,bench_events_per_cycle,1
ge_tile,bench_hot_vertex_events_per_cycle,1
ge_tile,cell_area_um2,6512.61
ge_tile,core_area_um2,20630.1
ge_tile,die_area_um2,21261.8
ge_tile,excepted_endpoints,0
ge_tile,exceptions,8
ge_tile,hold_slack_ns,0.004122
ge_tile,period_ns,1.25
ge_tile,power_mw,96.1862
ge_tile,setup_slack_ns,0.062406
ge_tile,synth_cells,35419
ge_tile,timed_endpoints,95056
ge_tile,wire_length_um,400415
