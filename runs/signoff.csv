name,figure,value
frp_port,bench_busy_port_beats_per_kcycle_empty_venues,750
frp_port,bench_busy_port_beats_per_kcycle_full_rings,750
frp_port,bench_busy_port_beats_per_kcycle_three_busy,750
frp_port,bench_cycles,12687
frp_port,bench_decisions_per_kcycle,250
frp_port,bench_empty_grants_per_kcycle_empty_venues,976
frp_port,bench_empty_grants_per_kcycle_three_busy,130
frp_port,bench_port_beats_per_kcycle,750
frp_port,bench_spine_beats_per_kcycle_east,996
frp_port,bench_spine_beats_per_kcycle_west,995
frp_port,bench_spine_beats_per_kcycle_west_empty_venues,652
frp_port,bench_spine_beats_per_kcycle_west_full_rings,252
frp_port,bench_spine_beats_per_kcycle_west_three_busy,986
frp_port,bench_spine_lanes_per_kcycle_east,3994
frp_port,bench_spine_lanes_per_kcycle_west,3993
frp_port,cell_area_um2,7056.59
frp_port,core_area_um2,33273.9
frp_port,die_area_um2,33273.9
frp_port,excepted_endpoints,0
frp_port,exceptions,4
frp_port,hold_slack_ns,0.010207
frp_port,period_ns,0.941
frp_port,power_mw,67.7962
frp_port,setup_slack_ns,0.057571
frp_port,synth_cells,33002
frp_port,timed_endpoints,43404
frp_port,wire_length_um,694030
