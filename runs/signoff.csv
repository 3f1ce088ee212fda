name,figure,value
mru_lane,bench_decision_latency_cycles,44
mru_lane,bench_evals_per_64_cycles,64
mru_lane,bench_samples_dropped,0
mru_lane,cell_area_um2,3620.87
mru_lane,core_area_um2,5662.86
mru_lane,die_area_um2,6014.7
mru_lane,excepted_endpoints,208
mru_lane,exceptions,28
mru_lane,hold_slack_ns,0.009804
mru_lane,max_delays_ns,0.47
mru_lane,period_ns,0.941
mru_lane,power_mw,7.76753
mru_lane,setup_slack_ns,0.025722
mru_lane,synth_cells,22274
mru_lane,timed_endpoints,15358
mru_lane,wire_length_um,98234.6
