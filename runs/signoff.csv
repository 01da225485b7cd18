name,figure,value
ogee_dfa,bench_peak_window_end_ns,78955.3
ogee_dfa,bench_peak_window_start_ns,43336.5
ogee_dfa,bench_random_bytes_per_lane_kcycle,630
ogee_dfa,cell_area_um2,976851
ogee_dfa,core_area_um2,2.94914e+06
ogee_dfa,die_area_um2,3.03006e+06
ogee_dfa,excepted_endpoints,7244
ogee_dfa,exceptions,27
ogee_dfa,hold_slack_ns,0.064873
ogee_dfa,max_delays_ns,58.695
ogee_dfa,period_ns,8.695
ogee_dfa,power_mw,53.7846
ogee_dfa,setup_slack_ns,0.15033
ogee_dfa,synth_cells,33935
ogee_dfa,timed_endpoints,57298
ogee_dfa,wire_length_um,2.91583e+06
ogee_dfa6,bench_peak_window_end_ns,85686
ogee_dfa6,bench_peak_window_start_ns,50067.2
ogee_dfa6,bench_random_bytes_per_lane_kcycle,623
ogee_dfa6,cell_area_um2,1.16693e+06
ogee_dfa6,core_area_um2,3.51482e+06
ogee_dfa6,die_area_um2,3.60282e+06
ogee_dfa6,excepted_endpoints,8588
ogee_dfa6,exceptions,27
ogee_dfa6,hold_slack_ns,0.060784
ogee_dfa6,max_delays_ns,58.695
ogee_dfa6,period_ns,8.695
ogee_dfa6,power_mw,67.0745
ogee_dfa6,setup_slack_ns,0.063196
ogee_dfa6,synth_cells,44091
ogee_dfa6,timed_endpoints,67594
ogee_dfa6,wire_length_um,3.6767e+06
