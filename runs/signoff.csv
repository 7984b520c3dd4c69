name,figure,value
lichinga_sjm,bench_capture_cycles,256
lichinga_sjm,bench_dropped_residuals,0
lichinga_sjm,bench_latency_lane_0_cycles,4
lichinga_sjm,bench_latency_lane_10_cycles,4
lichinga_sjm,bench_latency_lane_11_cycles,4
lichinga_sjm,bench_latency_lane_12_cycles,4
lichinga_sjm,bench_latency_lane_13_cycles,4
lichinga_sjm,bench_latency_lane_14_cycles,4
lichinga_sjm,bench_latency_lane_15_cycles,4
lichinga_sjm,bench_latency_lane_1_cycles,4
lichinga_sjm,bench_latency_lane_2_cycles,4
lichinga_sjm,bench_latency_lane_3_cycles,4
lichinga_sjm,bench_latency_lane_4_cycles,4
lichinga_sjm,bench_latency_lane_5_cycles,4
lichinga_sjm,bench_latency_lane_6_cycles,4
lichinga_sjm,bench_latency_lane_7_cycles,4
lichinga_sjm,bench_latency_lane_8_cycles,4
lichinga_sjm,bench_latency_lane_9_cycles,4
lichinga_sjm,bench_latency_max_cycles,4
lichinga_sjm,bench_latency_min_cycles,4
lichinga_sjm,bench_mac_lanes,1
lichinga_sjm,bench_transform_cycles,131083
lichinga_sjm,cell_area_um2,1.18905e+06
lichinga_sjm,core_area_um2,3.03877e+06
lichinga_sjm,die_area_um2,3.19011e+06
lichinga_sjm,excepted_endpoints,858
lichinga_sjm,exceptions,15
lichinga_sjm,hold_slack_ns,0.057346
lichinga_sjm,latency_spread_cycles,0
lichinga_sjm,max_delays_ns,7
lichinga_sjm,period_ns,7.142
lichinga_sjm,power_mw,70.5906
lichinga_sjm,setup_slack_ns,1.23882
lichinga_sjm,synth_cells,50973
lichinga_sjm,timed_endpoints,46585
lichinga_sjm,transform_lane_cycles,131083
lichinga_sjm,wire_length_um,3.421e+06
lichinga_sjm_160,bench_capture_cycles,256
lichinga_sjm_160,bench_dropped_residuals,0
lichinga_sjm_160,bench_latency_lane_0_cycles,4
lichinga_sjm_160,bench_latency_lane_10_cycles,4
lichinga_sjm_160,bench_latency_lane_11_cycles,4
lichinga_sjm_160,bench_latency_lane_12_cycles,4
lichinga_sjm_160,bench_latency_lane_13_cycles,4
lichinga_sjm_160,bench_latency_lane_14_cycles,4
lichinga_sjm_160,bench_latency_lane_15_cycles,4
lichinga_sjm_160,bench_latency_lane_1_cycles,4
lichinga_sjm_160,bench_latency_lane_2_cycles,4
lichinga_sjm_160,bench_latency_lane_3_cycles,4
lichinga_sjm_160,bench_latency_lane_4_cycles,4
lichinga_sjm_160,bench_latency_lane_5_cycles,4
lichinga_sjm_160,bench_latency_lane_6_cycles,4
lichinga_sjm_160,bench_latency_lane_7_cycles,4
lichinga_sjm_160,bench_latency_lane_8_cycles,4
lichinga_sjm_160,bench_latency_lane_9_cycles,4
lichinga_sjm_160,bench_latency_max_cycles,4
lichinga_sjm_160,bench_latency_min_cycles,4
lichinga_sjm_160,bench_mac_lanes,1
lichinga_sjm_160,bench_transform_cycles,131083
lichinga_sjm_160,cell_area_um2,1.18905e+06
lichinga_sjm_160,core_area_um2,3.03877e+06
lichinga_sjm_160,die_area_um2,3.19011e+06
lichinga_sjm_160,excepted_endpoints,858
lichinga_sjm_160,exceptions,15
lichinga_sjm_160,hold_slack_ns,0.057346
lichinga_sjm_160,latency_spread_cycles,0
lichinga_sjm_160,max_delays_ns,6
lichinga_sjm_160,period_ns,6.25
lichinga_sjm_160,power_mw,80.6241
lichinga_sjm_160,setup_slack_ns,0.346815
lichinga_sjm_160,synth_cells,50973
lichinga_sjm_160,timed_endpoints,46585
lichinga_sjm_160,transform_lane_cycles,131083
lichinga_sjm_160,wire_length_um,3.421e+06
lichinga_sjm_compact,bench_capture_cycles,256
lichinga_sjm_compact,bench_dropped_residuals,0
lichinga_sjm_compact,bench_latency_lane_0_cycles,4
lichinga_sjm_compact,bench_latency_lane_10_cycles,4
lichinga_sjm_compact,bench_latency_lane_11_cycles,4
lichinga_sjm_compact,bench_latency_lane_12_cycles,4
lichinga_sjm_compact,bench_latency_lane_13_cycles,4
lichinga_sjm_compact,bench_latency_lane_14_cycles,4
lichinga_sjm_compact,bench_latency_lane_15_cycles,4
lichinga_sjm_compact,bench_latency_lane_1_cycles,4
lichinga_sjm_compact,bench_latency_lane_2_cycles,4
lichinga_sjm_compact,bench_latency_lane_3_cycles,4
lichinga_sjm_compact,bench_latency_lane_4_cycles,4
lichinga_sjm_compact,bench_latency_lane_5_cycles,4
lichinga_sjm_compact,bench_latency_lane_6_cycles,4
lichinga_sjm_compact,bench_latency_lane_7_cycles,4
lichinga_sjm_compact,bench_latency_lane_8_cycles,4
lichinga_sjm_compact,bench_latency_lane_9_cycles,4
lichinga_sjm_compact,bench_latency_max_cycles,4
lichinga_sjm_compact,bench_latency_min_cycles,4
lichinga_sjm_compact,bench_mac_lanes,1
lichinga_sjm_compact,bench_transform_cycles,131083
lichinga_sjm_compact,cell_area_um2,1.16858e+06
lichinga_sjm_compact,core_area_um2,2.48822e+06
lichinga_sjm_compact,die_area_um2,2.62535e+06
lichinga_sjm_compact,excepted_endpoints,858
lichinga_sjm_compact,exceptions,15
lichinga_sjm_compact,hold_slack_ns,0.028227
lichinga_sjm_compact,latency_spread_cycles,0
lichinga_sjm_compact,max_delays_ns,7
lichinga_sjm_compact,period_ns,7.142
lichinga_sjm_compact,power_mw,70.6373
lichinga_sjm_compact,setup_slack_ns,1.18537
lichinga_sjm_compact,synth_cells,50973
lichinga_sjm_compact,timed_endpoints,46585
lichinga_sjm_compact,transform_lane_cycles,131083
lichinga_sjm_compact,wire_length_um,3.28287e+06
lichinga_sjm_compact_160,bench_capture_cycles,256
lichinga_sjm_compact_160,bench_dropped_residuals,0
lichinga_sjm_compact_160,bench_latency_lane_0_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_10_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_11_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_12_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_13_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_14_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_15_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_1_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_2_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_3_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_4_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_5_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_6_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_7_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_8_cycles,4
lichinga_sjm_compact_160,bench_latency_lane_9_cycles,4
lichinga_sjm_compact_160,bench_latency_max_cycles,4
lichinga_sjm_compact_160,bench_latency_min_cycles,4
lichinga_sjm_compact_160,bench_mac_lanes,1
lichinga_sjm_compact_160,bench_transform_cycles,131083
lichinga_sjm_compact_160,cell_area_um2,1.16858e+06
lichinga_sjm_compact_160,core_area_um2,2.48822e+06
lichinga_sjm_compact_160,die_area_um2,2.62535e+06
lichinga_sjm_compact_160,excepted_endpoints,858
lichinga_sjm_compact_160,exceptions,15
lichinga_sjm_compact_160,hold_slack_ns,0.028227
lichinga_sjm_compact_160,latency_spread_cycles,0
lichinga_sjm_compact_160,max_delays_ns,6
lichinga_sjm_compact_160,period_ns,6.25
lichinga_sjm_compact_160,power_mw,80.6727
lichinga_sjm_compact_160,setup_slack_ns,0.293372
lichinga_sjm_compact_160,synth_cells,50973
lichinga_sjm_compact_160,timed_endpoints,46585
lichinga_sjm_compact_160,transform_lane_cycles,131083
lichinga_sjm_compact_160,wire_length_um,3.28287e+06
