name,figure,value
kab_tile,bench_latency_cycles,24
kab_tile,cell_area_um2,7427.96
kab_tile,core_area_um2,10444.6
kab_tile,die_area_um2,10892.9
kab_tile,excepted_endpoints,0
kab_tile,exceptions,2
kab_tile,hold_slack_ns,0.007754
kab_tile,period_ns,0.9009
kab_tile,power_mw,13.6213
kab_tile,setup_slack_ns,0.030065
kab_tile,synth_cells,42074
kab_tile,timed_endpoints,39056
kab_tile,wire_length_um,187935
