name,figure,value
stc_lane,bench_pairs,12
stc_lane,bench_tile_cycles,2838
stc_lane,cell_area_um2,15799.6
stc_lane,core_area_um2,31933.7
stc_lane,die_area_um2,32757.2
stc_lane,excepted_endpoints,0
stc_lane,exceptions,1
stc_lane,hold_slack_ns,0.009096
stc_lane,period_ns,0.909
stc_lane,power_mw,60.1457
stc_lane,setup_slack_ns,0.050274
stc_lane,synth_cells,71536
stc_lane,timed_endpoints,93390
stc_lane,wire_length_um,709172
