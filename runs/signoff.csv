name,figure,value
doorway_pa,bench_bist_cycles,10280
doorway_pa,bench_cycles,174062
doorway_pa,bench_merge_run_cycles,2.964
doorway_pa,bench_run_cycles,2
doorway_pa,bench_window_end_ns,518053
doorway_pa,bench_window_start_ns,23132
doorway_pa,cell_area_um2,1.27681e+06
doorway_pa,core_area_um2,4.06306e+06
doorway_pa,die_area_um2,7.51075e+06
doorway_pa,excepted_endpoints,1128
doorway_pa,exceptions,47
doorway_pa,hold_slack_ns,0.07439
doorway_pa,max_delays_ns,8
doorway_pa,merge_run_rate_mps,38.8018
doorway_pa,period_ns,8.695
doorway_pa,power_mw,101.636
doorway_pa,run_rate_mps,57.5043
doorway_pa,setup_slack_ns,0.340403
doorway_pa,synth_cells,106452
doorway_pa,timed_endpoints,101244
doorway_pa,wire_length_um,4.50792e+06
doorway_pa_d16,bench_bist_cycles,10280
doorway_pa_d16,bench_cycles,177308
doorway_pa_d16,bench_merge_run_cycles,2.964
doorway_pa_d16,bench_run_cycles,2
doorway_pa_d16,bench_window_end_ns,518053
doorway_pa_d16,bench_window_start_ns,23132
doorway_pa_d16,cell_area_um2,1.50514e+06
doorway_pa_d16,core_area_um2,4.84359e+06
doorway_pa_d16,die_area_um2,8.48289e+06
doorway_pa_d16,excepted_endpoints,1100
doorway_pa_d16,exceptions,47
doorway_pa_d16,hold_slack_ns,0.02837
doorway_pa_d16,max_delays_ns,8
doorway_pa_d16,merge_run_rate_mps,38.8018
doorway_pa_d16,period_ns,8.695
doorway_pa_d16,power_mw,119.292
doorway_pa_d16,run_rate_mps,57.5043
doorway_pa_d16,setup_slack_ns,0.302008
doorway_pa_d16,synth_cells,126909
doorway_pa_d16,timed_endpoints,116842
doorway_pa_d16,wire_length_um,5.30814e+06
