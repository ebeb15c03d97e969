name,figure,value
head_tile,bench_bank_latency_cycles,6
head_tile,bench_layer_cycles,88764
head_tile,cell_area_um2,3615.04
head_tile,core_area_um2,17503.3
head_tile,die_area_um2,18114.8
head_tile,excepted_endpoints,0
head_tile,exceptions,2
head_tile,hold_slack_ns,0.008205
head_tile,period_ns,0.909
head_tile,power_mw,54.8587
head_tile,setup_slack_ns,0.025867
head_tile,synth_cells,19447
head_tile,timed_endpoints,21284
head_tile,wire_length_um,174997
kriens_attn,bench_bank_latency_cycles,6
kriens_attn,bench_layer_cycles,88764
kriens_attn,cell_area_um2,5920.72
kriens_attn,core_area_um2,198652
kriens_attn,die_area_um2,200610
kriens_attn,excepted_endpoints,1586
kriens_attn,exceptions,12
kriens_attn,hold_slack_ns,0.011433
kriens_attn,max_delays_ns,10.909
kriens_attn,period_ns,0.909
kriens_attn,power_mw,295.621
kriens_attn,setup_slack_ns,0.03463
kriens_attn,synth_cells,25179
kriens_attn,timed_endpoints,40797
kriens_attn,wire_length_um,1.05158e+06
