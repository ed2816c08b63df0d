name,figure,value
tof_hist,bench_cycles,148710
tof_hist,bench_event_rate_permille,1000
tof_hist,bench_readout_cycles,4129
tof_hist,bench_window_cycles,70295
tof_hist,bench_window_end_ns,680066
tof_hist,bench_window_start_ns,68499
tof_hist,cell_area_um2,828441
tof_hist,core_area_um2,2.62763e+06
tof_hist,die_area_um2,2.69917e+06
tof_hist,excepted_endpoints,15742
tof_hist,exceptions,17
tof_hist,hold_slack_ns,0.11107
tof_hist,max_delays_ns,48.7
tof_hist,period_ns,8.7
tof_hist,power_mw,44.9514
tof_hist,setup_slack_ns,1.70208
tof_hist,synth_cells,33796
tof_hist,timed_endpoints,46166
tof_hist,wire_length_um,2.53811e+06
tof_hist_140,bench_cycles,149416
tof_hist_140,bench_event_rate_permille,1000
tof_hist_140,bench_readout_cycles,4129
tof_hist_140,bench_window_cycles,70295
tof_hist_140,bench_window_end_ns,562921
tof_hist_140,bench_window_start_ns,61015
tof_hist_140,cell_area_um2,828441
tof_hist_140,core_area_um2,2.62763e+06
tof_hist_140,die_area_um2,2.69917e+06
tof_hist_140,excepted_endpoints,15742
tof_hist_140,exceptions,17
tof_hist_140,hold_slack_ns,0.11107
tof_hist_140,max_delays_ns,47.14
tof_hist_140,period_ns,7.14
tof_hist_140,power_mw,54.3682
tof_hist_140,setup_slack_ns,0.14208
tof_hist_140,synth_cells,33796
tof_hist_140,timed_endpoints,46166
tof_hist_140,wire_length_um,2.53811e+06
tof_hist_1k,bench_cycles,83041
tof_hist_1k,bench_event_rate_permille,1000
tof_hist_1k,bench_readout_cycles,8225
tof_hist_1k,bench_window_cycles,74391
tof_hist_1k,bench_window_end_ns,719982
tof_hist_1k,bench_window_start_ns,72780
tof_hist_1k,cell_area_um2,824286
tof_hist_1k,core_area_um2,3.73106e+06
tof_hist_1k,die_area_um2,3.81623e+06
tof_hist_1k,excepted_endpoints,15900
tof_hist_1k,exceptions,17
tof_hist_1k,hold_slack_ns,0.075791
tof_hist_1k,max_delays_ns,48.7
tof_hist_1k,period_ns,8.7
tof_hist_1k,power_mw,48.8823
tof_hist_1k,setup_slack_ns,1.04539
tof_hist_1k,synth_cells,34010
tof_hist_1k,timed_endpoints,46623
tof_hist_1k,wire_length_um,2.60151e+06
tof_hist_1k_125,bench_cycles,83041
tof_hist_1k_125,bench_event_rate_permille,1000
tof_hist_1k_125,bench_readout_cycles,8225
tof_hist_1k_125,bench_window_cycles,74391
tof_hist_1k_125,bench_window_end_ns,719982
tof_hist_1k_125,bench_window_start_ns,72780
tof_hist_1k_125,cell_area_um2,824286
tof_hist_1k_125,core_area_um2,3.73106e+06
tof_hist_1k_125,die_area_um2,3.81623e+06
tof_hist_1k_125,excepted_endpoints,15900
tof_hist_1k_125,exceptions,17
tof_hist_1k_125,hold_slack_ns,0.075791
tof_hist_1k_125,max_delays_ns,48
tof_hist_1k_125,period_ns,8
tof_hist_1k_125,power_mw,53.3302
tof_hist_1k_125,setup_slack_ns,0.34539
tof_hist_1k_125,synth_cells,34010
tof_hist_1k_125,timed_endpoints,46623
tof_hist_1k_125,wire_length_um,2.60151e+06
