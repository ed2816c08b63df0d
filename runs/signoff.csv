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
tof_hist_2_1,bench_cycles,149427
tof_hist_2_1,bench_event_rate_permille,1000
tof_hist_2_1,bench_readout_cycles,4129
tof_hist_2_1,bench_window_cycles,70295
tof_hist_2_1,bench_window_end_ns,562921
tof_hist_2_1,bench_window_start_ns,61015
tof_hist_2_1,cell_area_um2,825859
tof_hist_2_1,core_area_um2,2.62763e+06
tof_hist_2_1,die_area_um2,2.69917e+06
tof_hist_2_1,excepted_endpoints,16054
tof_hist_2_1,exceptions,16
tof_hist_2_1,hold_slack_ns,0.073728
tof_hist_2_1,max_delays_ns,47.14
tof_hist_2_1,period_ns,7.14
tof_hist_2_1,power_mw,57.4227
tof_hist_2_1,setup_slack_ns,0.162151
tof_hist_2_1,synth_cells,33973
tof_hist_2_1,timed_endpoints,47009
tof_hist_2_1,wire_length_um,2.74175e+06
tof_hist_2_1_115,bench_cycles,148724
tof_hist_2_1_115,bench_event_rate_permille,1000
tof_hist_2_1_115,bench_readout_cycles,4129
tof_hist_2_1_115,bench_window_cycles,70295
tof_hist_2_1_115,bench_window_end_ns,680066
tof_hist_2_1_115,bench_window_start_ns,68499
tof_hist_2_1_115,cell_area_um2,825859
tof_hist_2_1_115,core_area_um2,2.62763e+06
tof_hist_2_1_115,die_area_um2,2.69917e+06
tof_hist_2_1_115,excepted_endpoints,16054
tof_hist_2_1_115,exceptions,16
tof_hist_2_1_115,hold_slack_ns,0.073728
tof_hist_2_1_115,max_delays_ns,48.7
tof_hist_2_1_115,period_ns,8.7
tof_hist_2_1_115,power_mw,47.4711
tof_hist_2_1_115,setup_slack_ns,1.72215
tof_hist_2_1_115,synth_cells,33973
tof_hist_2_1_115,timed_endpoints,47009
tof_hist_2_1_115,wire_length_um,2.74175e+06
