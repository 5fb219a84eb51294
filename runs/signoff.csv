name,figure,value
primdist,bench_broadcast_rate_pct,100
primdist,bench_cycles_per_retired,9
primdist,bench_retire_rate_pct,9.9
primdist,bench_rotation_cycles,9
primdist,bench_visible_cycles,7
primdist,bench_window_from_ns,699
primdist,bench_window_to_ns,3365
primdist,cell_area_um2,5453.05
primdist,core_area_um2,19254
primdist,die_area_um2,19895.3
primdist,excepted_endpoints,16
primdist,exceptions,4
primdist,hold_slack_ns,0.006896
primdist,max_delays_ns,0.5
primdist,period_ns,1.06666
primdist,power_mw,41.4294
primdist,setup_slack_ns,0.080888
primdist,synth_cells,26126
primdist,timed_endpoints,40260
primdist,wire_length_um,332598
