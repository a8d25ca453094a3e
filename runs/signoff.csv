name,figure,value
ufr,bench_core_load_pct,88.6
ufr,bench_window_end_ns,12317
ufr,bench_window_start_ns,2317
ufr,cell_area_um2,14663.7
ufr,core_area_um2,51508.2
ufr,die_area_um2,53495.8
ufr,excepted_endpoints,534
ufr,exceptions,13
ufr,hold_slack_ns,0.007055
ufr,max_delays_ns,1.209
ufr,period_ns,0.709
ufr,power_mw,129.459
ufr,setup_slack_ns,0.044786
ufr,synth_cells,52467
ufr,timed_endpoints,104178
ufr,wire_length_um,843137
ufr_1500,bench_core_load_pct,83.2
ufr_1500,bench_window_end_ns,12268
ufr_1500,bench_window_start_ns,2268
ufr_1500,cell_area_um2,14788.6
ufr_1500,core_area_um2,51508.2
ufr_1500,die_area_um2,53495.8
ufr_1500,excepted_endpoints,534
ufr_1500,exceptions,13
ufr_1500,hold_slack_ns,0.005142
ufr_1500,max_delays_ns,1.166
ufr_1500,period_ns,0.666
ufr_1500,power_mw,131.98
ufr_1500,setup_slack_ns,0.021133
ufr_1500,synth_cells,52363
ufr_1500,timed_endpoints,104178
ufr_1500,wire_length_um,823412
