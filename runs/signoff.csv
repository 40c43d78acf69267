name,figure,value
chirp_lane,bench_merge_latency_cycles,570
chirp_lane,bench_rebuild_cycles,512
chirp_lane,bench_rebuild_latency_cycles,21
chirp_lane,cell_area_um2,5574.56
chirp_lane,core_area_um2,13692.9
chirp_lane,die_area_um2,13841
chirp_lane,excepted_endpoints,277
chirp_lane,exceptions,17
chirp_lane,hold_slack_ns,0.001887
chirp_lane,max_delays_ns,0.888889
chirp_lane,period_ns,0.888889
chirp_lane,power_mw,27.844
chirp_lane,setup_slack_ns,0.029132
chirp_lane,synth_cells,33762
chirp_lane,timed_endpoints,24062
chirp_lane,wire_length_um,189597
chirp_merger,bench_merge_latency_cycles,570
chirp_merger,bench_rebuild_cycles,512
chirp_merger,bench_rebuild_latency_cycles,21
chirp_merger,cell_area_um2,2509.47
chirp_merger,core_area_um2,155197
chirp_merger,die_area_um2,158714
chirp_merger,excepted_endpoints,440
chirp_merger,exceptions,18
chirp_merger,hold_slack_ns,0.005079
chirp_merger,max_delays_ns,0.888889
chirp_merger,period_ns,0.888889
chirp_merger,power_mw,200.04
chirp_merger,setup_slack_ns,0.007257
chirp_merger,synth_cells,11256
chirp_merger,timed_endpoints,18776
chirp_merger,wire_length_um,306141
