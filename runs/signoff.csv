name,figure,value
mru_lane,bench_decision_latency_cycles,44
mru_lane,bench_evals_per_64_cycles,64
mru_lane,bench_samples_dropped,0
mru_lane,cell_area_um2,3617.55
mru_lane,core_area_um2,5662.86
mru_lane,die_area_um2,6014.7
mru_lane,excepted_endpoints,264
mru_lane,exceptions,30
mru_lane,hold_slack_ns,0.009804
mru_lane,max_delays_ns,0.47
mru_lane,period_ns,0.941
mru_lane,power_mw,7.76139
mru_lane,setup_slack_ns,0.025722
mru_lane,synth_cells,22274
mru_lane,timed_endpoints,15358
mru_lane,wire_length_um,98202.5
mru_lane_1125,bench_decision_latency_cycles,44
mru_lane_1125,bench_evals_per_64_cycles,64
mru_lane_1125,bench_samples_dropped,0
mru_lane_1125,cell_area_um2,3683.39
mru_lane_1125,core_area_um2,5662.86
mru_lane_1125,die_area_um2,6014.7
mru_lane_1125,excepted_endpoints,264
mru_lane_1125,exceptions,30
mru_lane_1125,hold_slack_ns,0.010657
mru_lane_1125,max_delays_ns,0.47
mru_lane_1125,period_ns,0.888
mru_lane_1125,power_mw,8.35382
mru_lane_1125,setup_slack_ns,0.034679
mru_lane_1125,synth_cells,22551
mru_lane_1125,timed_endpoints,15358
mru_lane_1125,wire_length_um,98601.5
mru_lane_lp,bench_decision_latency_cycles,44
mru_lane_lp,bench_evals_per_64_cycles,64
mru_lane_lp,bench_samples_dropped,0
mru_lane_lp,cell_area_um2,3683.14
mru_lane_lp,core_area_um2,5662.86
mru_lane_lp,die_area_um2,6014.7
mru_lane_lp,excepted_endpoints,264
mru_lane_lp,exceptions,30
mru_lane_lp,hold_slack_ns,0.010327
mru_lane_lp,max_delays_ns,0.47
mru_lane_lp,period_ns,0.941
mru_lane_lp,power_mw,6.08463
mru_lane_lp,setup_slack_ns,0.020568
mru_lane_lp,synth_cells,22465
mru_lane_lp,timed_endpoints,15496
mru_lane_lp,wire_length_um,102041
mru_lane_spares,bench_decision_latency_cycles,44
mru_lane_spares,bench_evals_per_64_cycles,64
mru_lane_spares,bench_samples_dropped,0
mru_lane_spares,cell_area_um2,3716.38
mru_lane_spares,core_area_um2,5662.86
mru_lane_spares,die_area_um2,6014.7
mru_lane_spares,excepted_endpoints,264
mru_lane_spares,exceptions,30
mru_lane_spares,hold_slack_ns,0.010324
mru_lane_spares,max_delays_ns,0.47
mru_lane_spares,period_ns,0.941
mru_lane_spares,power_mw,6.0852
mru_lane_spares,setup_slack_ns,0.020565
mru_lane_spares,synth_cells,22465
mru_lane_spares,timed_endpoints,15496
mru_lane_spares,wire_length_um,102540
sheratan_mru,bench_decision_latency_cycles,44
sheratan_mru,bench_evals_per_64_cycles,64
sheratan_mru,bench_samples_dropped,0
sheratan_mru,cell_area_um2,3554.53
sheratan_mru,core_area_um2,123041
sheratan_mru,die_area_um2,126537
sheratan_mru,excepted_endpoints,456
sheratan_mru,exceptions,12
sheratan_mru,hold_slack_ns,0.012655
sheratan_mru,max_delays_ns,0.47
sheratan_mru,period_ns,0.941
sheratan_mru,power_mw,116.716
sheratan_mru,setup_slack_ns,0.023232
sheratan_mru,synth_cells,14193
sheratan_mru,timed_endpoints,19518
sheratan_mru,wire_length_um,376651
sheratan_mru_1125,bench_decision_latency_cycles,44
sheratan_mru_1125,bench_evals_per_64_cycles,64
sheratan_mru_1125,bench_samples_dropped,0
sheratan_mru_1125,cell_area_um2,3690.72
sheratan_mru_1125,core_area_um2,123041
sheratan_mru_1125,die_area_um2,126537
sheratan_mru_1125,excepted_endpoints,520
sheratan_mru_1125,exceptions,12
sheratan_mru_1125,hold_slack_ns,0.010028
sheratan_mru_1125,max_delays_ns,0.47
sheratan_mru_1125,period_ns,0.888
sheratan_mru_1125,power_mw,123.777
sheratan_mru_1125,setup_slack_ns,0.040836
sheratan_mru_1125,synth_cells,14787
sheratan_mru_1125,timed_endpoints,19854
sheratan_mru_1125,wire_length_um,403941
sheratan_mru_compact,bench_decision_latency_cycles,44
sheratan_mru_compact,bench_evals_per_64_cycles,64
sheratan_mru_compact,bench_samples_dropped,0
sheratan_mru_compact,cell_area_um2,3623.68
sheratan_mru_compact,core_area_um2,95842.6
sheratan_mru_compact,die_area_um2,99142.1
sheratan_mru_compact,excepted_endpoints,520
sheratan_mru_compact,exceptions,12
sheratan_mru_compact,hold_slack_ns,0.002627
sheratan_mru_compact,max_delays_ns,0.47
sheratan_mru_compact,period_ns,0.941
sheratan_mru_compact,power_mw,85.9097
sheratan_mru_compact,setup_slack_ns,0.029069
sheratan_mru_compact,synth_cells,14576
sheratan_mru_compact,timed_endpoints,18967
sheratan_mru_compact,wire_length_um,354920
sheratan_mru_error_cause,bench_decision_latency_cycles,44
sheratan_mru_error_cause,bench_evals_per_64_cycles,64
sheratan_mru_error_cause,bench_samples_dropped,0
sheratan_mru_error_cause,cell_area_um2,3604.18
sheratan_mru_error_cause,core_area_um2,123041
sheratan_mru_error_cause,die_area_um2,126537
sheratan_mru_error_cause,excepted_endpoints,520
sheratan_mru_error_cause,exceptions,12
sheratan_mru_error_cause,hold_slack_ns,0.010749
sheratan_mru_error_cause,max_delays_ns,0.47
sheratan_mru_error_cause,period_ns,0.941
sheratan_mru_error_cause,power_mw,116.847
sheratan_mru_error_cause,setup_slack_ns,0.023875
sheratan_mru_error_cause,synth_cells,14653
sheratan_mru_error_cause,timed_endpoints,19854
sheratan_mru_error_cause,wire_length_um,390014
sheratan_mru_hunt,bench_decision_latency_cycles,44
sheratan_mru_hunt,bench_evals_per_64_cycles,64
sheratan_mru_hunt,bench_samples_dropped,0
sheratan_mru_hunt,cell_area_um2,3718.15
sheratan_mru_hunt,core_area_um2,123041
sheratan_mru_hunt,die_area_um2,126537
sheratan_mru_hunt,excepted_endpoints,520
sheratan_mru_hunt,exceptions,12
sheratan_mru_hunt,hold_slack_ns,0.007412
sheratan_mru_hunt,max_delays_ns,0.47
sheratan_mru_hunt,period_ns,0.941
sheratan_mru_hunt,power_mw,84.3377
sheratan_mru_hunt,setup_slack_ns,0.039952
sheratan_mru_hunt,synth_cells,14564
sheratan_mru_hunt,timed_endpoints,18926
sheratan_mru_hunt,wire_length_um,386091
sheratan_mru_lp,bench_decision_latency_cycles,44
sheratan_mru_lp,bench_evals_per_64_cycles,64
sheratan_mru_lp,bench_samples_dropped,0
sheratan_mru_lp,cell_area_um2,3636.34
sheratan_mru_lp,core_area_um2,123041
sheratan_mru_lp,die_area_um2,126537
sheratan_mru_lp,excepted_endpoints,520
sheratan_mru_lp,exceptions,12
sheratan_mru_lp,hold_slack_ns,0.007424
sheratan_mru_lp,max_delays_ns,0.47
sheratan_mru_lp,period_ns,0.941
sheratan_mru_lp,power_mw,84.3305
sheratan_mru_lp,setup_slack_ns,0.039952
sheratan_mru_lp,synth_cells,14589
sheratan_mru_lp,timed_endpoints,18922
sheratan_mru_lp,wire_length_um,385238
sheratan_mru_memhold,bench_decision_latency_cycles,44
sheratan_mru_memhold,bench_evals_per_64_cycles,64
sheratan_mru_memhold,bench_samples_dropped,0
sheratan_mru_memhold,cell_area_um2,3718.15
sheratan_mru_memhold,core_area_um2,123041
sheratan_mru_memhold,die_area_um2,126537
sheratan_mru_memhold,excepted_endpoints,520
sheratan_mru_memhold,exceptions,12
sheratan_mru_memhold,hold_slack_ns,0.007412
sheratan_mru_memhold,max_delays_ns,0.47
sheratan_mru_memhold,period_ns,0.941
sheratan_mru_memhold,power_mw,84.3402
sheratan_mru_memhold,setup_slack_ns,0.039952
sheratan_mru_memhold,synth_cells,14546
sheratan_mru_memhold,timed_endpoints,18927
sheratan_mru_memhold,wire_length_um,386160
sheratan_mru_spares,bench_decision_latency_cycles,44
sheratan_mru_spares,bench_evals_per_64_cycles,64
sheratan_mru_spares,bench_samples_dropped,0
sheratan_mru_spares,cell_area_um2,3718.15
sheratan_mru_spares,core_area_um2,123041
sheratan_mru_spares,die_area_um2,126537
sheratan_mru_spares,excepted_endpoints,520
sheratan_mru_spares,exceptions,12
sheratan_mru_spares,hold_slack_ns,0.007412
sheratan_mru_spares,max_delays_ns,0.47
sheratan_mru_spares,period_ns,0.941
sheratan_mru_spares,power_mw,84.3353
sheratan_mru_spares,setup_slack_ns,0.039952
sheratan_mru_spares,synth_cells,14589
sheratan_mru_spares,timed_endpoints,18922
sheratan_mru_spares,wire_length_um,385684
