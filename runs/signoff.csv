name,figure,value
shp,bench_lanes,8
shp,bench_latency_max_cycles,520
shp,bench_latency_min_cycles,520
shp,bench_user_bits_per_cycle,120
shp,cell_area_um2,6895.84
shp,core_area_um2,26724.6
shp,die_area_um2,27445.4
shp,excepted_endpoints,1718
shp,exceptions,14
shp,hold_slack_ns,0.008751
shp,latency_spread_cycles,0
shp,max_delays_ns,1
shp,period_ns,1
shp,power_mw,63.5368
shp,setup_slack_ns,0.026242
shp,synth_cells,49400
shp,timed_endpoints,23192
shp,user_bits_per_lane_cycle,15
shp,wire_length_um,370354
