name,figure,value
frp_port,bench_busy_port_beats_per_kcycle_empty_venues,750
frp_port,bench_busy_port_beats_per_kcycle_full_rings,750
frp_port,bench_busy_port_beats_per_kcycle_three_busy,750
frp_port,bench_cycles,12687
frp_port,bench_decisions_per_kcycle,250
frp_port,bench_empty_grants_per_kcycle_empty_venues,976
frp_port,bench_empty_grants_per_kcycle_three_busy,110
frp_port,bench_port_beats_per_kcycle,750
frp_port,bench_spine_beats_per_kcycle_east,993
frp_port,bench_spine_beats_per_kcycle_west,993
frp_port,bench_spine_beats_per_kcycle_west_empty_venues,628
frp_port,bench_spine_beats_per_kcycle_west_full_rings,253
frp_port,bench_spine_beats_per_kcycle_west_three_busy,960
frp_port,bench_spine_lanes_per_kcycle_east,3994
frp_port,bench_spine_lanes_per_kcycle_west,3994
frp_port,cell_area_um2,7150.25
frp_port,core_area_um2,33273.9
frp_port,die_area_um2,33273.9
frp_port,excepted_endpoints,0
frp_port,exceptions,4
frp_port,hold_slack_ns,0.00463
frp_port,period_ns,0.941
frp_port,power_mw,66.1691
frp_port,setup_slack_ns,0.038332
frp_port,synth_cells,33541
frp_port,timed_endpoints,42996
frp_port,wire_length_um,697336
frp_top,bench_busy_port_beats_per_kcycle_empty_venues,750
frp_top,bench_busy_port_beats_per_kcycle_full_rings,750
frp_top,bench_busy_port_beats_per_kcycle_three_busy,750
frp_top,bench_cycles,12687
frp_top,bench_decisions_per_kcycle,250
frp_top,bench_empty_grants_per_kcycle_empty_venues,976
frp_top,bench_empty_grants_per_kcycle_three_busy,115
frp_top,bench_port_beats_per_kcycle,750
frp_top,bench_spine_beats_per_kcycle_east,993
frp_top,bench_spine_beats_per_kcycle_west,993
frp_top,bench_spine_beats_per_kcycle_west_empty_venues,626
frp_top,bench_spine_beats_per_kcycle_west_full_rings,252
frp_top,bench_spine_beats_per_kcycle_west_three_busy,957
frp_top,bench_spine_lanes_per_kcycle_east,3994
frp_top,bench_spine_lanes_per_kcycle_west,3994
frp_top,cell_area_um2,11912.2
frp_top,core_area_um2,310315
frp_top,die_area_um2,313020
frp_top,excepted_endpoints,72
frp_top,exceptions,8
frp_top,hold_slack_ns,0.007281
frp_top,multicycles,3
frp_top,period_ns,0.941
frp_top,power_mw,611.82
frp_top,setup_slack_ns,0.009232
frp_top,synth_cells,38272
frp_top,timed_endpoints,83144
frp_top,wire_length_um,2.00721e+06
