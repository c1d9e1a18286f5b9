name,figure,value
csi_engine,bench_idle_end_ns,64987
csi_engine,bench_idle_start_ns,44887
csi_engine,bench_load_end_ns,44793
csi_engine,bench_load_start_ns,167
csi_engine,bench_mac_lanes,3
csi_engine,bench_report_cycles,47373
csi_engine,cell_area_um2,16893.4
csi_engine,core_area_um2,41067.7
csi_engine,die_area_um2,41187.7
csi_engine,excepted_endpoints,348
csi_engine,exceptions,18
csi_engine,hold_slack_ns,0.012582
csi_engine,max_delays_ns,4.941
csi_engine,period_ns,0.941
csi_engine,power_mw,43.015
csi_engine,report_lane_cycles,142119
csi_engine,setup_slack_ns,0.021462
csi_engine,synth_cells,99371
csi_engine,timed_endpoints,61118
csi_engine,wire_length_um,763973
