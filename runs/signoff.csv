name,figure,value
tof_hist,bench_cycles,147906
tof_hist,bench_event_rate_permille,1000
tof_hist,bench_readout_cycles,4125
tof_hist,bench_window_cycles,70295
tof_hist,bench_window_end_ns,673306
tof_hist,bench_window_start_ns,61740
tof_hist,cell_area_um2,790012
tof_hist,core_area_um2,2.62763e+06
tof_hist,die_area_um2,2.69917e+06
tof_hist,excepted_endpoints,15114
tof_hist,exceptions,16
tof_hist,hold_slack_ns,0.047744
tof_hist,max_delays_ns,48.7
tof_hist,period_ns,8.7
tof_hist,power_mw,48.9863
tof_hist,setup_slack_ns,1.21649
tof_hist,synth_cells,32802
tof_hist,timed_endpoints,43826
tof_hist,wire_length_um,2.65556e+06
