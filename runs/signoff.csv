name,figure,value
orc_cal,bench_fit_lanes,1
orc_cal,bench_frame_cycles,2048
orc_cal,bench_frames_end_ns,1.78638e+06
orc_cal,bench_frames_start_ns,1.42982e+06
orc_cal,bench_iso_end_ns,1.08977e+06
orc_cal,bench_iso_start_ns,947304
orc_cal,bench_move_latency_cycles,10
orc_cal,bench_refit_cycles,41021
orc_cal,cell_area_um2,209864
orc_cal,core_area_um2,1.47858e+06
orc_cal,die_area_um2,1.49971e+06
orc_cal,excepted_endpoints,886
orc_cal,exceptions,2
orc_cal,hold_slack_ns,0.114015
orc_cal,max_delays_ns,8.695
orc_cal,period_ns,8.695
orc_cal,power_mw,12.5085
orc_cal,setup_slack_ns,0.467586
orc_cal,synth_cells,8430
orc_cal,timed_endpoints,14958
orc_cal,wire_length_um,796474
orc_top,bench_fit_lanes,1
orc_top,bench_frame_cycles,2048
orc_top,bench_frames_end_ns,1.78638e+06
orc_top,bench_frames_start_ns,1.42982e+06
orc_top,bench_iso_end_ns,1.08977e+06
orc_top,bench_iso_start_ns,947304
orc_top,bench_move_latency_cycles,10
orc_top,bench_refit_cycles,41021
orc_top,cell_area_um2,652458
orc_top,core_area_um2,2.587e+06
orc_top,die_area_um2,4.1998e+06
orc_top,excepted_endpoints,5100
orc_top,exceptions,10
orc_top,fit_cycles_per_site,40.0596
orc_top,function_cells,35698
orc_top,hold_slack_ns,0.106313
orc_top,max_delays_ns,48.695
orc_top,period_ns,8.695
orc_top,power_mw,32.8251
orc_top,setup_slack_ns,0.229406
orc_top,synth_cells,24723
orc_top,timed_endpoints,55298
orc_top,wire_length_um,2.32616e+06
