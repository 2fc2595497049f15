name,figure,value
shp,bench_lanes,8
shp,bench_latency_max_cycles,520
shp,bench_latency_min_cycles,520
shp,bench_user_bits_per_cycle,120
shp,cell_area_um2,6199.66
shp,core_area_um2,26724.6
shp,die_area_um2,27445.4
shp,excepted_endpoints,1720
shp,exceptions,14
shp,hold_slack_ns,0.009119
shp,latency_spread_cycles,0
shp,max_delays_ns,0.909
shp,period_ns,1
shp,power_mw,60.3396
shp,setup_slack_ns,0.098265
shp,synth_cells,43349
shp,timed_endpoints,22431
shp,user_bits_per_lane_cycle,15
shp,wire_length_um,341960
shp_1100,bench_lanes,8
shp_1100,bench_latency_max_cycles,520
shp_1100,bench_latency_min_cycles,520
shp_1100,bench_user_bits_per_cycle,120
shp_1100,cell_area_um2,6199.66
shp_1100,core_area_um2,26724.6
shp_1100,die_area_um2,27445.4
shp_1100,excepted_endpoints,1720
shp_1100,exceptions,14
shp_1100,hold_slack_ns,0.009119
shp_1100,latency_spread_cycles,0
shp_1100,max_delays_ns,0.909
shp_1100,period_ns,0.909
shp_1100,power_mw,66.2477
shp_1100,setup_slack_ns,0.007265
shp_1100,synth_cells,43349
shp_1100,timed_endpoints,22431
shp_1100,user_bits_per_lane_cycle,15
shp_1100,wire_length_um,341960
