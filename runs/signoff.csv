name,figure,value
mle_lane,bench_lane_pixel_cycles,1792
mle_lane,bench_pixel_interval_cycles,407
mle_lane,bench_power_end_ns,18487
mle_lane,bench_power_start_ns,11987
mle_lane,cell_area_um2,3715.83
mle_lane,core_area_um2,9335.87
mle_lane,die_area_um2,9536.49
mle_lane,excepted_endpoints,0
mle_lane,exceptions,2
mle_lane,hold_slack_ns,0.008743
mle_lane,period_ns,1
mle_lane,power_mw,13.2697
mle_lane,setup_slack_ns,0.055069
mle_lane,synth_cells,22287
mle_lane,timed_endpoints,26189
mle_lane,wire_length_um,123007
mle_top,bench_lane_pixel_cycles,1792
mle_top,bench_pixel_interval_cycles,407
mle_top,bench_power_end_ns,18487
mle_top,bench_power_start_ns,11987
mle_top,cell_area_um2,3297.78
mle_top,core_area_um2,12779.5
mle_top,die_area_um2,53119.7
mle_top,excepted_endpoints,1712
mle_top,exceptions,10
mle_top,hold_slack_ns,0.006049
mle_top,max_delays_ns,13.5
mle_top,period_ns,1
mle_top,power_mw,61.9984
mle_top,setup_slack_ns,0.055168
mle_top,synth_cells,15978
mle_top,timed_endpoints,26379
mle_top,wire_length_um,184577
mle_top_eco,bench_lane_pixel_cycles,1792
mle_top_eco,bench_pixel_interval_cycles,407
mle_top_eco,bench_power_end_ns,18487
mle_top_eco,bench_power_start_ns,11987
mle_top_eco,cell_area_um2,3287.66
mle_top_eco,core_area_um2,12779.5
mle_top_eco,die_area_um2,53119.7
mle_top_eco,excepted_endpoints,1712
mle_top_eco,exceptions,10
mle_top_eco,hold_slack_ns,0.008552
mle_top_eco,max_delays_ns,13.5
mle_top_eco,period_ns,1
mle_top_eco,power_mw,61.7989
mle_top_eco,setup_slack_ns,0.0551
mle_top_eco,synth_cells,15748
mle_top_eco,timed_endpoints,26136
mle_top_eco,wire_length_um,177032
