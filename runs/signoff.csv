name,figure,value
head_tile,bench_bank_latency_cycles,6
head_tile,bench_layer_cycles,88764
head_tile,cell_area_um2,3631.62
head_tile,core_area_um2,17503.3
head_tile,die_area_um2,18114.8
head_tile,excepted_endpoints,0
head_tile,exceptions,1
head_tile,hold_slack_ns,0.008442
head_tile,period_ns,0.909
head_tile,power_mw,54.9177
head_tile,setup_slack_ns,0.025413
head_tile,synth_cells,19447
head_tile,timed_endpoints,26277
head_tile,wire_length_um,176090
head_tile-eco-head_tile_age,bench_bank_latency_cycles,6
head_tile-eco-head_tile_age,bench_layer_cycles,88764
head_tile-eco-head_tile_age,cell_area_um2,3631.62
head_tile-eco-head_tile_age,core_area_um2,17503.3
head_tile-eco-head_tile_age,die_area_um2,18114.8
head_tile-eco-head_tile_age,excepted_endpoints,0
head_tile-eco-head_tile_age,exceptions,2
head_tile-eco-head_tile_age,hold_slack_ns,0.008442
head_tile-eco-head_tile_age,period_ns,0.909
head_tile-eco-head_tile_age,power_mw,54.9178
head_tile-eco-head_tile_age,setup_slack_ns,0.025413
head_tile-eco-head_tile_age,synth_cells,19449
head_tile-eco-head_tile_age,timed_endpoints,21368
head_tile-eco-head_tile_age,wire_length_um,176125
head_tile-eco-head_tile_trial,bench_bank_latency_cycles,6
head_tile-eco-head_tile_trial,bench_layer_cycles,88764
head_tile-eco-head_tile_trial,cell_area_um2,3629.37
head_tile-eco-head_tile_trial,core_area_um2,17503.3
head_tile-eco-head_tile_trial,die_area_um2,18114.8
head_tile-eco-head_tile_trial,excepted_endpoints,0
head_tile-eco-head_tile_trial,exceptions,2
head_tile-eco-head_tile_trial,hold_slack_ns,0.008196
head_tile-eco-head_tile_trial,period_ns,0.909
head_tile-eco-head_tile_trial,power_mw,54.8693
head_tile-eco-head_tile_trial,setup_slack_ns,0.026505
head_tile-eco-head_tile_trial,synth_cells,19860
head_tile-eco-head_tile_trial,timed_endpoints,21370
head_tile-eco-head_tile_trial,wire_length_um,176764
kriens_attn,bench_bank_latency_cycles,6
kriens_attn,bench_layer_cycles,88764
kriens_attn,cell_area_um2,6234.86
kriens_attn,core_area_um2,168037
kriens_attn,die_area_um2,169838
kriens_attn,excepted_endpoints,19492
kriens_attn,exceptions,11
kriens_attn,hold_slack_ns,0.009737
kriens_attn,max_delays_ns,10.909
kriens_attn,period_ns,0.909
kriens_attn,power_mw,296.554
kriens_attn,setup_slack_ns,0.050004
kriens_attn,synth_cells,24629
kriens_attn,timed_endpoints,49947
kriens_attn,wire_length_um,1.05914e+06
kriens_attn-eco-kriens_attn_trial,bench_bank_latency_cycles,6
kriens_attn-eco-kriens_attn_trial,bench_layer_cycles,88764
kriens_attn-eco-kriens_attn_trial,cell_area_um2,6243.13
kriens_attn-eco-kriens_attn_trial,core_area_um2,198652
kriens_attn-eco-kriens_attn_trial,die_area_um2,200610
kriens_attn-eco-kriens_attn_trial,excepted_endpoints,1586
kriens_attn-eco-kriens_attn_trial,exceptions,12
kriens_attn-eco-kriens_attn_trial,hold_slack_ns,0.007462
kriens_attn-eco-kriens_attn_trial,max_delays_ns,10.909
kriens_attn-eco-kriens_attn_trial,period_ns,0.909
kriens_attn-eco-kriens_attn_trial,power_mw,76.8319
kriens_attn-eco-kriens_attn_trial,setup_slack_ns,0.097157
kriens_attn-eco-kriens_attn_trial,synth_cells,25095
kriens_attn-eco-kriens_attn_trial,timed_endpoints,41019
kriens_attn-eco-kriens_attn_trial,wire_length_um,1.03429e+06
kriens_attn-tile-eco-head_tile_age,bench_bank_latency_cycles,6
kriens_attn-tile-eco-head_tile_age,bench_layer_cycles,88764
kriens_attn-tile-eco-head_tile_age,cell_area_um2,6249.27
kriens_attn-tile-eco-head_tile_age,core_area_um2,198652
kriens_attn-tile-eco-head_tile_age,die_area_um2,200610
kriens_attn-tile-eco-head_tile_age,excepted_endpoints,1586
kriens_attn-tile-eco-head_tile_age,exceptions,12
kriens_attn-tile-eco-head_tile_age,hold_slack_ns,0.007868
kriens_attn-tile-eco-head_tile_age,max_delays_ns,10.909
kriens_attn-tile-eco-head_tile_age,period_ns,0.909
kriens_attn-tile-eco-head_tile_age,power_mw,296.517
kriens_attn-tile-eco-head_tile_age,setup_slack_ns,0.089059
kriens_attn-tile-eco-head_tile_age,synth_cells,24640
kriens_attn-tile-eco-head_tile_age,timed_endpoints,41015
kriens_attn-tile-eco-head_tile_age,wire_length_um,1.03817e+06
