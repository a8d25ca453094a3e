name,figure,value
ufr,bench_core_load_pct,88.6
ufr,bench_window_end_ns,12317
ufr,bench_window_start_ns,2317
ufr,cell_area_um2,14347.4
ufr,core_area_um2,51508.2
ufr,die_area_um2,53495.8
ufr,excepted_endpoints,546
ufr,exceptions,13
ufr,hold_slack_ns,0.004281
ufr,max_delays_ns,1.209
ufr,period_ns,0.709
ufr,power_mw,129.02
ufr,setup_slack_ns,0.019861
ufr,synth_cells,52915
ufr,timed_endpoints,104184
ufr,wire_length_um,814683
ufr_1500,bench_core_load_pct,83.2
ufr_1500,bench_window_end_ns,12268
ufr_1500,bench_window_start_ns,2268
ufr_1500,cell_area_um2,14876.6
ufr_1500,core_area_um2,51508.2
ufr_1500,die_area_um2,53495.8
ufr_1500,excepted_endpoints,544
ufr_1500,exceptions,13
ufr_1500,hold_slack_ns,0.006928
ufr_1500,max_delays_ns,1.166
ufr_1500,period_ns,0.666
ufr_1500,power_mw,131.435
ufr_1500,setup_slack_ns,0.020358
ufr_1500,synth_cells,52578
ufr_1500,timed_endpoints,104183
ufr_1500,wire_length_um,848227
