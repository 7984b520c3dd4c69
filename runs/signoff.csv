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
lichinga_sjm,cell_area_um2,1.17461e+06
lichinga_sjm,core_area_um2,3.03877e+06
lichinga_sjm,die_area_um2,3.19011e+06
lichinga_sjm,excepted_endpoints,850
lichinga_sjm,exceptions,15
lichinga_sjm,hold_slack_ns,0.024467
lichinga_sjm,latency_spread_cycles,0
lichinga_sjm,max_delays_ns,7
lichinga_sjm,period_ns,7.142
lichinga_sjm,power_mw,71.1549
lichinga_sjm,setup_slack_ns,0.62363
lichinga_sjm,synth_cells,49101
lichinga_sjm,timed_endpoints,45594
lichinga_sjm,transform_lane_cycles,131083
lichinga_sjm,wire_length_um,3.37963e+06
