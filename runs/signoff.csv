name,figure,value
pru_lane,bench_cycles,7190
pru_lane,bench_first_point_worst_cycles,27
pru_lane,bench_gap_points_per_cycle,5.931
pru_lane,bench_lanes,6
pru_lane,bench_latency_bound_checks,6
pru_lane,bench_points_per_cycle,5.953
pru_lane,bench_steady_window_cycles,4128
pru_lane,cell_area_um2,5113.91
pru_lane,core_area_um2,12357.4
pru_lane,die_area_um2,12851.9
pru_lane,excepted_endpoints,0
pru_lane,exceptions,2
pru_lane,hold_slack_ns,0.00501
pru_lane,period_ns,1
pru_lane,power_mw,45.5584
pru_lane,setup_slack_ns,0.022874
pru_lane,synth_cells,26955
pru_lane,timed_endpoints,26030
pru_lane,wire_length_um,215817
pru_lane_eco,bench_cycles,7190
pru_lane_eco,bench_first_point_worst_cycles,27
pru_lane_eco,bench_gap_points_per_cycle,5.931
pru_lane_eco,bench_lanes,6
pru_lane_eco,bench_latency_bound_checks,6
pru_lane_eco,bench_points_per_cycle,5.953
pru_lane_eco,bench_steady_window_cycles,4128
pru_lane_eco,cell_area_um2,5184.33
pru_lane_eco,core_area_um2,12357.4
pru_lane_eco,die_area_um2,12851.9
pru_lane_eco,excepted_endpoints,0
pru_lane_eco,exceptions,2
pru_lane_eco,hold_slack_ns,0.003817
pru_lane_eco,period_ns,1
pru_lane_eco,power_mw,45.7094
pru_lane_eco,setup_slack_ns,0.027152
pru_lane_eco,synth_cells,26955
pru_lane_eco,timed_endpoints,26030
pru_lane_eco,wire_length_um,217226
pru_top,bench_cycles,7190
pru_top,bench_first_point_worst_cycles,27
pru_top,bench_gap_points_per_cycle,5.931
pru_top,bench_lanes,6
pru_top,bench_latency_bound_checks,6
pru_top,bench_points_per_cycle,5.953
pru_top,bench_steady_window_cycles,4128
pru_top,cell_area_um2,8217.64
pru_top,core_area_um2,90051.2
pru_top,die_area_um2,91442.7
pru_top,excepted_endpoints,2384
pru_top,exceptions,16
pru_top,hold_slack_ns,0.009461
pru_top,max_delays_ns,1
pru_top,period_ns,1
pru_top,points_per_lane_cycle,0.992167
pru_top,power_mw,291.941
pru_top,setup_slack_ns,-0.002177
pru_top,synth_cells,35940
pru_top,timed_endpoints,50232
pru_top,wire_length_um,1.12334e+06
pru_top_eco,bench_cycles,7190
pru_top_eco,bench_first_point_worst_cycles,27
pru_top_eco,bench_gap_points_per_cycle,5.931
pru_top_eco,bench_lanes,6
pru_top_eco,bench_latency_bound_checks,6
pru_top_eco,bench_points_per_cycle,5.953
pru_top_eco,bench_steady_window_cycles,4128
pru_top_eco,cell_area_um2,8192.68
pru_top_eco,core_area_um2,90051.2
pru_top_eco,die_area_um2,91442.7
pru_top_eco,excepted_endpoints,2384
pru_top_eco,exceptions,16
pru_top_eco,hold_slack_ns,0.003424
pru_top_eco,max_delays_ns,1
pru_top_eco,period_ns,1
pru_top_eco,points_per_lane_cycle,0.992167
pru_top_eco,power_mw,293.167
pru_top_eco,setup_slack_ns,-0.068548
pru_top_eco,synth_cells,35931
pru_top_eco,timed_endpoints,50192
pru_top_eco,wire_length_um,1.13763e+06
