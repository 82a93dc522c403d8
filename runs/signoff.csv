name,figure,value
stc_cluster,bench_pairs,12
stc_cluster,bench_tile_cycles,2838
stc_cluster,cell_area_um2,4733.72
stc_cluster,core_area_um2,26033.7
stc_cluster,die_area_um2,316402
stc_cluster,excepted_endpoints,250
stc_cluster,exceptions,3
stc_cluster,hold_slack_ns,0.005994
stc_cluster,period_ns,0.909
stc_cluster,power_mw,516.059
stc_cluster,setup_slack_ns,0.044053
stc_cluster,synth_cells,18604
stc_cluster,tile_pair_cycles,34056
stc_cluster,timed_endpoints,32676
stc_cluster,wire_length_um,532256
stc_lane,bench_pairs,12
stc_lane,bench_tile_cycles,2838
stc_lane,cell_area_um2,15980.6
stc_lane,core_area_um2,31933.7
stc_lane,die_area_um2,32757.2
stc_lane,excepted_endpoints,0
stc_lane,exceptions,1
stc_lane,hold_slack_ns,0.009484
stc_lane,period_ns,0.909
stc_lane,power_mw,62.4542
stc_lane,setup_slack_ns,0.049871
stc_lane,synth_cells,71536
stc_lane,timed_endpoints,93390
stc_lane,wire_length_um,716198
stc_lane_k5,bench_pairs,12
stc_lane_k5,bench_tile_cycles,2838
stc_lane_k5,cell_area_um2,15986.9
stc_lane_k5,core_area_um2,31933.7
stc_lane_k5,die_area_um2,32757.2
stc_lane_k5,excepted_endpoints,0
stc_lane_k5,exceptions,1
stc_lane_k5,hold_slack_ns,0.009533
stc_lane_k5,period_ns,0.909
stc_lane_k5,power_mw,62.4612
stc_lane_k5,setup_slack_ns,0.04987
stc_lane_k5,synth_cells,71208
stc_lane_k5,timed_endpoints,93398
stc_lane_k5,wire_length_um,717612
