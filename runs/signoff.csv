name,figure,value
dpd_channel,bench_latency_cycles,20
dpd_channel,bench_samples_per_cycle,1
dpd_channel,bench_window_end_ns,21215.5
dpd_channel,bench_window_start_ns,13356.4
dpd_channel,cell_area_um2,5316.64
dpd_channel,core_area_um2,11234.4
dpd_channel,die_area_um2,11281.4
dpd_channel,excepted_endpoints,0
dpd_channel,exceptions,2
dpd_channel,hold_slack_ns,0.002369
dpd_channel,period_ns,0.8138
dpd_channel,power_mw,27.7576
dpd_channel,setup_slack_ns,0.012055
dpd_channel,synth_cells,32533
dpd_channel,timed_endpoints,22606
dpd_channel,wire_length_um,155840
dpd_top,bench_latency_cycles,20
dpd_top,bench_samples_per_cycle,1
dpd_top,bench_window_end_ns,21215.5
dpd_top,bench_window_start_ns,13356.4
dpd_top,cell_area_um2,2331.46
dpd_top,core_area_um2,121555
dpd_top,die_area_um2,122939
dpd_top,excepted_endpoints,368
dpd_top,exceptions,15
dpd_top,hold_slack_ns,0.003005
dpd_top,max_delays_ns,9.8138
dpd_top,period_ns,0.8138
dpd_top,power_mw,236.302
dpd_top,setup_slack_ns,0.007762
dpd_top,synth_cells,11580
dpd_top,timed_endpoints,11214
dpd_top,wire_length_um,259122
dpd_top_eco1,bench_latency_cycles,20
dpd_top_eco1,bench_samples_per_cycle,1
dpd_top_eco1,bench_window_end_ns,21215.5
dpd_top_eco1,bench_window_start_ns,13356.4
dpd_top_eco1,cell_area_um2,2342.63
dpd_top_eco1,core_area_um2,121555
dpd_top_eco1,die_area_um2,122939
dpd_top_eco1,excepted_endpoints,400
dpd_top_eco1,exceptions,15
dpd_top_eco1,hold_slack_ns,0.003078
dpd_top_eco1,max_delays_ns,9.8138
dpd_top_eco1,period_ns,0.8138
dpd_top_eco1,power_mw,236.325
dpd_top_eco1,setup_slack_ns,0.012736
dpd_top_eco1,synth_cells,11620
dpd_top_eco1,timed_endpoints,11310
dpd_top_eco1,wire_length_um,261296
