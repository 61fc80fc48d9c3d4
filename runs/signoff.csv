name,figure,value
calcite_rdr,bench_cycles,11967
calcite_rdr,bench_pixels_per_kcycle,16001
calcite_rdr,cell_area_um2,2485.69
calcite_rdr,core_area_um2,121324
calcite_rdr,die_area_um2,121324
calcite_rdr,excepted_endpoints,20
calcite_rdr,exceptions,6
calcite_rdr,hold_slack_ns,0.004496
calcite_rdr,max_delays_ns,0.943
calcite_rdr,period_ns,0.943
calcite_rdr,power_mw,255.266
calcite_rdr,setup_slack_ns,0.119324
calcite_rdr,synth_cells,12800
calcite_rdr,timed_endpoints,15626
calcite_rdr,wire_length_um,181458
calcite_rdr_eco,bench_cycles,11967
calcite_rdr_eco,bench_pixels_per_kcycle,16001
calcite_rdr_eco,cell_area_um2,2488.49
calcite_rdr_eco,core_area_um2,121324
calcite_rdr_eco,die_area_um2,121324
calcite_rdr_eco,excepted_endpoints,20
calcite_rdr_eco,exceptions,6
calcite_rdr_eco,hold_slack_ns,0.009237
calcite_rdr_eco,max_delays_ns,0.943
calcite_rdr_eco,period_ns,0.943
calcite_rdr_eco,power_mw,255.268
calcite_rdr_eco,setup_slack_ns,0.119324
calcite_rdr_eco,synth_cells,12800
calcite_rdr_eco,timed_endpoints,15626
calcite_rdr_eco,wire_length_um,181499
rdr_lane,bench_cycles,11967
rdr_lane,bench_pixels_per_kcycle,16001
rdr_lane,cell_area_um2,4895.45
rdr_lane,core_area_um2,25551.9
rdr_lane,die_area_um2,25568
rdr_lane,excepted_endpoints,0
rdr_lane,exceptions,4
rdr_lane,hold_slack_ns,0.0046
rdr_lane,logic_power_mw,7.72565
rdr_lane,period_ns,0.943
rdr_lane,power_mw,61.7549
rdr_lane,setup_slack_ns,0.017754
rdr_lane,synth_cells,23108
rdr_lane,timed_endpoints,34148
rdr_lane,wire_length_um,247319
