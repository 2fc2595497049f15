name,figure,value
shp,bench_lanes,8
shp,bench_latency_max_cycles,520
shp,bench_latency_min_cycles,520
shp,bench_user_bits_per_cycle,120
shp,cell_area_um2,6214.81
shp,core_area_um2,26724.6
shp,die_area_um2,27445.4
shp,excepted_endpoints,1726
shp,exceptions,16
shp,hold_slack_ns,0.009021
shp,latency_spread_cycles,0
shp,max_delays_ns,1.409
shp,period_ns,1
shp,power_mw,60.5645
shp,setup_slack_ns,0.103846
shp,synth_cells,43390
shp,timed_endpoints,22441
shp,user_bits_per_lane_cycle,15
shp,wire_length_um,343765
shp_1100,bench_lanes,8
shp_1100,bench_latency_max_cycles,520
shp_1100,bench_latency_min_cycles,520
shp_1100,bench_user_bits_per_cycle,120
shp_1100,cell_area_um2,6214.81
shp_1100,core_area_um2,26724.6
shp_1100,die_area_um2,27445.4
shp_1100,excepted_endpoints,1726
shp_1100,exceptions,16
shp_1100,hold_slack_ns,0.009021
shp_1100,latency_spread_cycles,0
shp_1100,max_delays_ns,1.409
shp_1100,period_ns,0.909
shp_1100,power_mw,66.495
shp_1100,setup_slack_ns,0.012847
shp_1100,synth_cells,43390
shp_1100,timed_endpoints,22441
shp_1100,user_bits_per_lane_cycle,15
shp_1100,wire_length_um,343765
