name,figure,value
csi_engine,bench_idle_end_ns,64969
csi_engine,bench_idle_start_ns,44869
csi_engine,bench_load_end_ns,44775
csi_engine,bench_load_start_ns,149
csi_engine,bench_mac_lanes,3
csi_engine,bench_report_cycles,47373
csi_engine,cell_area_um2,16895.9
csi_engine,core_area_um2,40918
csi_engine,die_area_um2,41037.8
csi_engine,excepted_endpoints,348
csi_engine,exceptions,18
csi_engine,hold_slack_ns,0.01302
csi_engine,max_delays_ns,4.941
csi_engine,period_ns,0.941
csi_engine,power_mw,46.095
csi_engine,report_lane_cycles,142119
csi_engine,setup_slack_ns,0.020553
csi_engine,synth_cells,100745
csi_engine,timed_endpoints,61110
csi_engine,wire_length_um,765142
