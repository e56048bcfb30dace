name,figure,value
kab_tile,bench_latency_cycles,24
kab_tile,cell_area_um2,7287.96
kab_tile,core_area_um2,10444.6
kab_tile,die_area_um2,10892.9
kab_tile,excepted_endpoints,0
kab_tile,exceptions,2
kab_tile,hold_slack_ns,0.010392
kab_tile,period_ns,0.9009
kab_tile,power_mw,13.2609
kab_tile,setup_slack_ns,0.016671
kab_tile,synth_cells,42074
kab_tile,timed_endpoints,39056
kab_tile,wire_length_um,197694
kab_tile_eco,bench_latency_cycles,24
kab_tile_eco,cell_area_um2,7314.35
kab_tile_eco,core_area_um2,10444.6
kab_tile_eco,die_area_um2,10892.9
kab_tile_eco,excepted_endpoints,0
kab_tile_eco,exceptions,2
kab_tile_eco,hold_slack_ns,0.010392
kab_tile_eco,period_ns,0.9009
kab_tile_eco,power_mw,13.2685
kab_tile_eco,setup_slack_ns,0.016671
kab_tile_eco,synth_cells,42103
kab_tile_eco,timed_endpoints,39236
kab_tile_eco,wire_length_um,200635
kamsack_abe,bench_pair_rate_milli,1000
kamsack_abe,bench_pair_rate_two_groups_milli,1001
kamsack_abe,cell_area_um2,6775.56
kamsack_abe,core_area_um2,233905
kamsack_abe,die_area_um2,278252
kamsack_abe,excepted_endpoints,88
kamsack_abe,exceptions,18
kamsack_abe,hold_slack_ns,0.003617
kamsack_abe,max_delays_ns,0.9
kamsack_abe,period_ns,0.9009
kamsack_abe,power_mw,172.39
kamsack_abe,setup_slack_ns,0.017075
kamsack_abe,synth_cells,19745
kamsack_abe,timed_endpoints,46458
kamsack_abe,wire_length_um,896560
kamsack_abe_13,bench_pair_rate_milli,1000
kamsack_abe_13,bench_pair_rate_two_groups_milli,1001
kamsack_abe_13,cell_area_um2,6025.3
kamsack_abe_13,core_area_um2,233905
kamsack_abe_13,die_area_um2,278252
kamsack_abe_13,excepted_endpoints,88
kamsack_abe_13,exceptions,18
kamsack_abe_13,hold_slack_ns,0.007688
kamsack_abe_13,max_delays_ns,0.9
kamsack_abe_13,period_ns,0.9009
kamsack_abe_13,power_mw,167.784
kamsack_abe_13,setup_slack_ns,0.027061
kamsack_abe_13,synth_cells,19746
kamsack_abe_13,timed_endpoints,46578
kamsack_abe_13,wire_length_um,891142
kamsack_abe_eco,bench_pair_rate_milli,1000
kamsack_abe_eco,bench_pair_rate_two_groups_milli,1001
kamsack_abe_eco,cell_area_um2,6807.91
kamsack_abe_eco,core_area_um2,233905
kamsack_abe_eco,die_area_um2,278252
kamsack_abe_eco,excepted_endpoints,88
kamsack_abe_eco,exceptions,18
kamsack_abe_eco,hold_slack_ns,0.003616
kamsack_abe_eco,max_delays_ns,0.9
kamsack_abe_eco,period_ns,0.9009
kamsack_abe_eco,power_mw,170.981
kamsack_abe_eco,setup_slack_ns,0.017286
kamsack_abe_eco,synth_cells,19746
kamsack_abe_eco,timed_endpoints,46578
kamsack_abe_eco,wire_length_um,904245
