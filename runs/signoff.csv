name,figure,value
otx,bench_lanes,4
otx,bench_latency_cycles,45
otx,bench_order_interval_cycles,7.237
otx,bench_power_from_ns,8089.31
otx,bench_power_to_ns,8801.95
otx,cell_area_um2,21337.9
otx,core_area_um2,56881.4
otx,die_area_um2,58915.1
otx,excepted_endpoints,1116
otx,exceptions,17
otx,hold_slack_ns,0.006651
otx,lane_cycles_per_order,28.948
otx,max_delays_ns,0.68
otx,period_ns,0.68
otx,power_mw,145.705
otx,setup_slack_ns,0.002732
otx,synth_cells,119043
otx,timed_endpoints,159216
otx,wire_length_um,1.19913e+06
