name,figure,value
otx,bench_lanes,4
otx,bench_latency_cycles,45
otx,bench_order_interval_cycles,7.251
otx,bench_power_from_ns,8090.67
otx,bench_power_to_ns,8744.83
otx,cell_area_um2,22344.1
otx,core_area_um2,56881.4
otx,die_area_um2,58915.1
otx,excepted_endpoints,60664
otx,exceptions,19
otx,hold_slack_ns,0.001638
otx,lane_cycles_per_order,29.004
otx,max_delays_ns,0.68
otx,period_ns,0.68
otx,power_mw,147.185
otx,setup_slack_ns,0.010958
otx,synth_cells,124500
otx,timed_endpoints,196580
otx,wire_length_um,1.23756e+06
