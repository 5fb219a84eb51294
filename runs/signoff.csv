name,figure,value
primdist,bench_broadcast_rate_pct,100
primdist,bench_cycles_per_retired,9
primdist,bench_cycles_per_retired_random_owner,9
primdist,bench_retire_rate_pct,9.9
primdist,bench_rotation_cycles,9
primdist,bench_visible_cycles,7
primdist,bench_window_from_ns,699
primdist,bench_window_to_ns,3365
primdist,cell_area_um2,5501.35
primdist,core_area_um2,19254
primdist,die_area_um2,19895.3
primdist,excepted_endpoints,16
primdist,exceptions,4
primdist,hold_slack_ns,0.004256
primdist,max_delays_ns,0.5
primdist,period_ns,1.06666
primdist,power_mw,41.4161
primdist,setup_slack_ns,0.082826
primdist,synth_cells,26373
primdist,timed_endpoints,40264
primdist,wire_length_um,320164
primdist-compact,bench_broadcast_rate_pct,100
primdist-compact,bench_cycles_per_retired,4.5
primdist-compact,bench_cycles_per_retired_random_owner,7.8
primdist-compact,bench_retire_rate_pct,9.9
primdist-compact,bench_rotation_cycles,9
primdist-compact,bench_visible_cycles,7
primdist-compact,bench_window_from_ns,699
primdist-compact,bench_window_to_ns,3365
primdist-compact,cell_area_um2,5494.25
primdist-compact,core_area_um2,14197.4
primdist-compact,die_area_um2,14728.1
primdist-compact,excepted_endpoints,16
primdist-compact,exceptions,4
primdist-compact,hold_slack_ns,0.007776
primdist-compact,max_delays_ns,0.5
primdist-compact,period_ns,1.06666
primdist-compact,power_mw,41.2343
primdist-compact,setup_slack_ns,0.077525
primdist-compact,synth_cells,26115
primdist-compact,timed_endpoints,40500
primdist-compact,wire_length_um,292363
primdist-compact-fast,bench_broadcast_rate_pct,100
primdist-compact-fast,bench_cycles_per_retired,4.5
primdist-compact-fast,bench_cycles_per_retired_random_owner,7.8
primdist-compact-fast,bench_retire_rate_pct,9.9
primdist-compact-fast,bench_rotation_cycles,9
primdist-compact-fast,bench_visible_cycles,7
primdist-compact-fast,bench_window_from_ns,582
primdist-compact-fast,bench_window_to_ns,2804
primdist-compact-fast,cell_area_um2,5754.33
primdist-compact-fast,core_area_um2,14197.4
primdist-compact-fast,die_area_um2,14728.1
primdist-compact-fast,excepted_endpoints,16
primdist-compact-fast,exceptions,4
primdist-compact-fast,hold_slack_ns,0.006718
primdist-compact-fast,max_delays_ns,0.5
primdist-compact-fast,period_ns,0.888885
primdist-compact-fast,power_mw,49.499
primdist-compact-fast,setup_slack_ns,0.023003
primdist-compact-fast,synth_cells,26128
primdist-compact-fast,timed_endpoints,40500
primdist-compact-fast,wire_length_um,289975
primdist-compact-lp,bench_broadcast_rate_pct,100
primdist-compact-lp,bench_cycles_per_retired,4.5
primdist-compact-lp,bench_cycles_per_retired_random_owner,7.8
primdist-compact-lp,bench_retire_rate_pct,9.9
primdist-compact-lp,bench_rotation_cycles,9
primdist-compact-lp,bench_visible_cycles,7
primdist-compact-lp,bench_window_from_ns,699
primdist-compact-lp,bench_window_to_ns,3365
primdist-compact-lp,cell_area_um2,5583.03
primdist-compact-lp,core_area_um2,14197.4
primdist-compact-lp,die_area_um2,14728.1
primdist-compact-lp,excepted_endpoints,16
primdist-compact-lp,exceptions,4
primdist-compact-lp,hold_slack_ns,0.010117
primdist-compact-lp,max_delays_ns,0.5
primdist-compact-lp,period_ns,1.06666
primdist-compact-lp,power_mw,39.469
primdist-compact-lp,setup_slack_ns,0.026531
primdist-compact-lp,synth_cells,26265
primdist-compact-lp,timed_endpoints,40576
primdist-compact-lp,wire_length_um,286235
primdist-eco,bench_broadcast_rate_pct,100
primdist-eco,bench_cycles_per_retired,4.5
primdist-eco,bench_cycles_per_retired_random_owner,7.8
primdist-eco,bench_retire_rate_pct,9.9
primdist-eco,bench_rotation_cycles,9
primdist-eco,bench_visible_cycles,7
primdist-eco,bench_window_from_ns,699
primdist-eco,bench_window_to_ns,3365
primdist-eco,cell_area_um2,5523.05
primdist-eco,core_area_um2,19254
primdist-eco,die_area_um2,19895.3
primdist-eco,eco_changed_pct,0
primdist-eco,excepted_endpoints,16
primdist-eco,exceptions,4
primdist-eco,hold_slack_ns,0.004565
primdist-eco,max_delays_ns,0.5
primdist-eco,period_ns,1.06666
primdist-eco,power_mw,41.4577
primdist-eco,setup_slack_ns,0.018713
primdist-eco,synth_cells,26532
primdist-eco,timed_endpoints,40308
primdist-eco,wire_length_um,325072
primdist-fast,bench_broadcast_rate_pct,100
primdist-fast,bench_cycles_per_retired,4.5
primdist-fast,bench_cycles_per_retired_random_owner,7.8
primdist-fast,bench_retire_rate_pct,9.9
primdist-fast,bench_rotation_cycles,9
primdist-fast,bench_visible_cycles,7
primdist-fast,bench_window_from_ns,582
primdist-fast,bench_window_to_ns,2804
primdist-fast,cell_area_um2,5744.86
primdist-fast,core_area_um2,19254
primdist-fast,die_area_um2,19895.3
primdist-fast,excepted_endpoints,16
primdist-fast,exceptions,4
primdist-fast,hold_slack_ns,0.006751
primdist-fast,max_delays_ns,0.5
primdist-fast,period_ns,0.888885
primdist-fast,power_mw,49.658
primdist-fast,setup_slack_ns,0.030925
primdist-fast,synth_cells,26128
primdist-fast,timed_endpoints,40500
primdist-fast,wire_length_um,320243
primdist-fast-eco,bench_broadcast_rate_pct,100
primdist-fast-eco,bench_cycles_per_retired,4.4
primdist-fast-eco,bench_cycles_per_retired_random_owner,7.9
primdist-fast-eco,bench_retire_rate_pct,9.9
primdist-fast-eco,bench_rotation_cycles,9
primdist-fast-eco,bench_visible_cycles,7
primdist-fast-eco,bench_window_from_ns,582
primdist-fast-eco,bench_window_to_ns,2804
primdist-fast-eco,cell_area_um2,5744.86
primdist-fast-eco,core_area_um2,19254
primdist-fast-eco,die_area_um2,19895.3
primdist-fast-eco,excepted_endpoints,16
primdist-fast-eco,exceptions,4
primdist-fast-eco,hold_slack_ns,0.006751
primdist-fast-eco,max_delays_ns,0.5
primdist-fast-eco,period_ns,0.888885
primdist-fast-eco,power_mw,49.658
primdist-fast-eco,setup_slack_ns,0.030925
primdist-fast-eco,synth_cells,26130
primdist-fast-eco,timed_endpoints,40500
primdist-fast-eco,wire_length_um,320282
