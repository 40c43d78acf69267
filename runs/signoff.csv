name,figure,value
chirp_lane,bench_merge_latency_cycles,570
chirp_lane,bench_rebuild_cycles,512
chirp_lane,bench_rebuild_latency_cycles,21
chirp_lane,cell_area_um2,5529.74
chirp_lane,core_area_um2,13686.4
chirp_lane,die_area_um2,13834.7
chirp_lane,excepted_endpoints,277
chirp_lane,exceptions,17
chirp_lane,hold_slack_ns,0.001913
chirp_lane,max_delays_ns,0.888889
chirp_lane,period_ns,0.888889
chirp_lane,power_mw,27.7196
chirp_lane,setup_slack_ns,0.017921
chirp_lane,synth_cells,33784
chirp_lane,timed_endpoints,24070
chirp_lane,wire_length_um,192042
chirp_merger,bench_merge_latency_cycles,570
chirp_merger,bench_rebuild_cycles,512
chirp_merger,bench_rebuild_latency_cycles,21
chirp_merger,cell_area_um2,2667
chirp_merger,core_area_um2,155197
chirp_merger,die_area_um2,158714
chirp_merger,excepted_endpoints,438
chirp_merger,exceptions,18
chirp_merger,hold_slack_ns,0.005686
chirp_merger,max_delays_ns,0.888889
chirp_merger,period_ns,0.888889
chirp_merger,power_mw,200.139
chirp_merger,setup_slack_ns,0.004517
chirp_merger,synth_cells,11325
chirp_merger,timed_endpoints,18776
chirp_merger,wire_length_um,421760
