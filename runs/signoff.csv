name,figure,value
frp_port,bench_cycles,12687
frp_port,bench_decisions_per_kcycle,250
frp_port,bench_port_beats_per_kcycle,750
frp_port,bench_spine_beats_per_kcycle_east,996
frp_port,bench_spine_beats_per_kcycle_west,995
frp_port,bench_spine_lanes_per_kcycle_east,3994
frp_port,bench_spine_lanes_per_kcycle_west,3993
frp_port,cell_area_um2,7019.77
frp_port,core_area_um2,33273.9
frp_port,die_area_um2,33273.9
frp_port,excepted_endpoints,0
frp_port,exceptions,4
frp_port,hold_slack_ns,0.007961
frp_port,period_ns,0.941
frp_port,power_mw,67.2639
frp_port,setup_slack_ns,0.070167
frp_port,synth_cells,33002
frp_port,timed_endpoints,43344
frp_port,wire_length_um,704876
