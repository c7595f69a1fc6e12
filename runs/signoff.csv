name,figure,value
orc_cal,bench_fit_lanes,1
orc_cal,bench_frame_cycles,2048
orc_cal,bench_frames_end_ns,1.78638e+06
orc_cal,bench_frames_start_ns,1.42982e+06
orc_cal,bench_iso_end_ns,1.08963e+06
orc_cal,bench_iso_start_ns,947164
orc_cal,bench_move_latency_cycles,10
orc_cal,bench_refit_cycles,41021
orc_cal,cell_area_um2,209743
orc_cal,core_area_um2,1.47858e+06
orc_cal,die_area_um2,1.49971e+06
orc_cal,excepted_endpoints,0
orc_cal,exceptions,1
orc_cal,hold_slack_ns,0.128929
orc_cal,period_ns,8.695
orc_cal,power_mw,12.4615
orc_cal,setup_slack_ns,0.610641
orc_cal,synth_cells,8456
orc_cal,timed_endpoints,14958
orc_cal,wire_length_um,781580
orc_top,bench_fit_lanes,1
orc_top,bench_frame_cycles,2048
orc_top,bench_frames_end_ns,1.78638e+06
orc_top,bench_frames_start_ns,1.42982e+06
orc_top,bench_iso_end_ns,1.08963e+06
orc_top,bench_iso_start_ns,947164
orc_top,bench_move_latency_cycles,10
orc_top,bench_refit_cycles,41021
orc_top,cell_area_um2,654443
orc_top,core_area_um2,2.587e+06
orc_top,die_area_um2,4.1998e+06
orc_top,excepted_endpoints,5072
orc_top,exceptions,9
orc_top,fit_cycles_per_site,40.0596
orc_top,hold_slack_ns,0.107803
orc_top,max_delays_ns,48.695
orc_top,period_ns,8.695
orc_top,power_mw,32.8988
orc_top,setup_slack_ns,0.188865
orc_top,synth_cells,24599
orc_top,timed_endpoints,55269
orc_top,wire_length_um,2.3925e+06
orc_top_r13,bench_fit_lanes,1
orc_top_r13,bench_frame_cycles,2048
orc_top_r13,bench_frames_end_ns,1.78638e+06
orc_top_r13,bench_frames_start_ns,1.42982e+06
orc_top_r13,bench_iso_end_ns,1.08963e+06
orc_top_r13,bench_iso_start_ns,947164
orc_top_r13,bench_move_latency_cycles,10
orc_top_r13,bench_refit_cycles,41021
orc_top_r13,cell_area_um2,654443
orc_top_r13,core_area_um2,2.587e+06
orc_top_r13,die_area_um2,4.1998e+06
orc_top_r13,excepted_endpoints,5072
orc_top_r13,exceptions,9
orc_top_r13,fit_cycles_per_site,40.0596
orc_top_r13,function_cells,35948
orc_top_r13,hold_slack_ns,0.105049
orc_top_r13,max_delays_ns,48.695
orc_top_r13,period_ns,8.695
orc_top_r13,power_mw,32.9133
orc_top_r13,setup_slack_ns,0.188863
orc_top_r13,synth_cells,24978
orc_top_r13,timed_endpoints,55273
orc_top_r13,wire_length_um,2.39394e+06
