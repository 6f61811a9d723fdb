name,figure,value
dec_lane,bench_cycles,5787
dec_lane,bench_values_per_kcycle,7693
dec_lane,cell_area_um2,9778.47
dec_lane,core_area_um2,20787
dec_lane,die_area_um2,21170.2
dec_lane,excepted_endpoints,8
dec_lane,exceptions,4
dec_lane,hold_slack_ns,-0.003599
dec_lane,period_ns,0.943
dec_lane,power_mw,67.6013
dec_lane,setup_slack_ns,-0.031225
dec_lane,synth_cells,63549
dec_lane,timed_endpoints,43304
dec_lane,wire_length_um,492463
