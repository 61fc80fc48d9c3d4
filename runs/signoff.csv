name,figure,value
calcite_rdr,bench_cycles,11967
calcite_rdr,bench_pixels_per_kcycle,16001
calcite_rdr,cell_area_um2,2576.58
calcite_rdr,core_area_um2,121324
calcite_rdr,die_area_um2,121324
calcite_rdr,excepted_endpoints,20
calcite_rdr,exceptions,6
calcite_rdr,hold_slack_ns,0.007397
calcite_rdr,max_delays_ns,0.943
calcite_rdr,period_ns,0.943
calcite_rdr,power_mw,255.663
calcite_rdr,setup_slack_ns,0.129702
calcite_rdr,synth_cells,12754
calcite_rdr,timed_endpoints,15626
calcite_rdr,wire_length_um,192969
calcite_rdr_1200,bench_cycles,11967
calcite_rdr_1200,bench_pixels_per_kcycle,16001
calcite_rdr_1200,cell_area_um2,2532.08
calcite_rdr_1200,core_area_um2,121324
calcite_rdr_1200,die_area_um2,121324
calcite_rdr_1200,excepted_endpoints,20
calcite_rdr_1200,exceptions,6
calcite_rdr_1200,hold_slack_ns,0.008653
calcite_rdr_1200,max_delays_ns,0.833
calcite_rdr_1200,period_ns,0.833
calcite_rdr_1200,power_mw,288.429
calcite_rdr_1200,setup_slack_ns,0.058387
calcite_rdr_1200,synth_cells,12733
calcite_rdr_1200,timed_endpoints,15626
calcite_rdr_1200,wire_length_um,173896
calcite_rdr_1200_eco,bench_cycles,11967
calcite_rdr_1200_eco,bench_pixels_per_kcycle,16001
calcite_rdr_1200_eco,cell_area_um2,2558.03
calcite_rdr_1200_eco,core_area_um2,121324
calcite_rdr_1200_eco,die_area_um2,121324
calcite_rdr_1200_eco,excepted_endpoints,20
calcite_rdr_1200_eco,exceptions,6
calcite_rdr_1200_eco,hold_slack_ns,0.008653
calcite_rdr_1200_eco,max_delays_ns,0.833
calcite_rdr_1200_eco,period_ns,0.833
calcite_rdr_1200_eco,power_mw,288.495
calcite_rdr_1200_eco,setup_slack_ns,0.053066
calcite_rdr_1200_eco,synth_cells,12733
calcite_rdr_1200_eco,timed_endpoints,15626
calcite_rdr_1200_eco,wire_length_um,174428
calcite_rdr_change,bench_cycles,11967
calcite_rdr_change,bench_pixels_per_kcycle,16001
calcite_rdr_change,cell_area_um2,2592.38
calcite_rdr_change,core_area_um2,121324
calcite_rdr_change,die_area_um2,121324
calcite_rdr_change,excepted_endpoints,20
calcite_rdr_change,exceptions,6
calcite_rdr_change,hold_slack_ns,0.009962
calcite_rdr_change,max_delays_ns,0.943
calcite_rdr_change,period_ns,0.943
calcite_rdr_change,power_mw,255.677
calcite_rdr_change,setup_slack_ns,0.131367
calcite_rdr_change,synth_cells,12754
calcite_rdr_change,timed_endpoints,15626
calcite_rdr_change,wire_length_um,193362
calcite_rdr_eco,bench_cycles,11967
calcite_rdr_eco,bench_pixels_per_kcycle,16001
calcite_rdr_eco,cell_area_um2,2592.38
calcite_rdr_eco,core_area_um2,121324
calcite_rdr_eco,die_area_um2,121324
calcite_rdr_eco,excepted_endpoints,20
calcite_rdr_eco,exceptions,6
calcite_rdr_eco,hold_slack_ns,0.009962
calcite_rdr_eco,max_delays_ns,0.943
calcite_rdr_eco,period_ns,0.943
calcite_rdr_eco,power_mw,255.673
calcite_rdr_eco,setup_slack_ns,0.131367
calcite_rdr_eco,synth_cells,12754
calcite_rdr_eco,timed_endpoints,15626
calcite_rdr_eco,wire_length_um,193362
rdr_lane,bench_cycles,11967
rdr_lane,bench_pixels_per_kcycle,16001
rdr_lane,cell_area_um2,4987.5
rdr_lane,core_area_um2,25551.9
rdr_lane,die_area_um2,25568
rdr_lane,excepted_endpoints,0
rdr_lane,exceptions,4
rdr_lane,hold_slack_ns,0.007116
rdr_lane,logic_power_mw,7.738
rdr_lane,period_ns,0.943
rdr_lane,power_mw,61.7582
rdr_lane,setup_slack_ns,0.019026
rdr_lane,synth_cells,23127
rdr_lane,timed_endpoints,34148
rdr_lane,wire_length_um,251702
rdr_lane_1200,bench_cycles,11967
rdr_lane_1200,bench_pixels_per_kcycle,16001
rdr_lane_1200,cell_area_um2,5031.66
rdr_lane_1200,core_area_um2,25551.9
rdr_lane_1200,die_area_um2,25568
rdr_lane_1200,excepted_endpoints,0
rdr_lane_1200,exceptions,4
rdr_lane_1200,hold_slack_ns,0.006573
rdr_lane_1200,period_ns,0.833
rdr_lane_1200,power_mw,69.7875
rdr_lane_1200,setup_slack_ns,0.010228
rdr_lane_1200,synth_cells,23689
rdr_lane_1200,timed_endpoints,34148
rdr_lane_1200,wire_length_um,250529
rdr_lane_change,bench_cycles,11967
rdr_lane_change,bench_pixels_per_kcycle,16001
rdr_lane_change,cell_area_um2,4987.5
rdr_lane_change,core_area_um2,25551.9
rdr_lane_change,die_area_um2,25568
rdr_lane_change,excepted_endpoints,0
rdr_lane_change,exceptions,4
rdr_lane_change,hold_slack_ns,0.007108
rdr_lane_change,logic_power_mw,7.73863
rdr_lane_change,period_ns,0.943
rdr_lane_change,power_mw,61.7592
rdr_lane_change,setup_slack_ns,0.019128
rdr_lane_change,synth_cells,23304
rdr_lane_change,timed_endpoints,34148
rdr_lane_change,wire_length_um,252498
