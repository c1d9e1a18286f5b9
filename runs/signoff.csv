name,figure,value
csi_engine,bench_idle_end_ns,59852
csi_engine,bench_idle_start_ns,39753
csi_engine,bench_load_end_ns,39669
csi_engine,bench_load_start_ns,159
csi_engine,bench_mac_lanes,3
csi_engine,bench_report_cycles,47373
csi_engine,cell_area_um2,17495.4
csi_engine,core_area_um2,41067.7
csi_engine,die_area_um2,41187.7
csi_engine,excepted_endpoints,348
csi_engine,exceptions,18
csi_engine,hold_slack_ns,0.013737
csi_engine,max_delays_ns,5.774
csi_engine,period_ns,0.833
csi_engine,power_mw,28.8483
csi_engine,report_lane_cycles,142119
csi_engine,setup_slack_ns,0.022391
csi_engine,synth_cells,102926
csi_engine,timed_endpoints,63094
csi_engine,wire_length_um,765800
csi_engine_eco,bench_idle_end_ns,59852
csi_engine_eco,bench_idle_start_ns,39753
csi_engine_eco,bench_load_end_ns,39669
csi_engine_eco,bench_load_start_ns,159
csi_engine_eco,bench_mac_lanes,3
csi_engine_eco,bench_report_cycles,47373
csi_engine_eco,cell_area_um2,17476.8
csi_engine_eco,core_area_um2,41067.7
csi_engine_eco,die_area_um2,41187.7
csi_engine_eco,excepted_endpoints,348
csi_engine_eco,exceptions,18
csi_engine_eco,hold_slack_ns,0.013225
csi_engine_eco,max_delays_ns,5.774
csi_engine_eco,period_ns,0.833
csi_engine_eco,power_mw,28.9368
csi_engine_eco,report_lane_cycles,142119
csi_engine_eco,setup_slack_ns,0.019513
csi_engine_eco,synth_cells,102376
csi_engine_eco,timed_endpoints,63086
csi_engine_eco,wire_length_um,780878
