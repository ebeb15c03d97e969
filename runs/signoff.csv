name,figure,value
head_tile,bench_bank_latency_cycles,6
head_tile,bench_layer_cycles,88764
head_tile,cell_area_um2,3620.75
head_tile,core_area_um2,17503.3
head_tile,die_area_um2,18114.8
head_tile,excepted_endpoints,0
head_tile,exceptions,2
head_tile,hold_slack_ns,0.009467
head_tile,period_ns,0.909
head_tile,power_mw,54.8471
head_tile,setup_slack_ns,0.024227
head_tile,synth_cells,19911
head_tile,timed_endpoints,21284
head_tile,wire_length_um,176895
