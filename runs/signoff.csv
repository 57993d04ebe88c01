name,figure,value
rfp,bench_rows_per_kcycle,966.9
rfp,cell_area_um2,6551.03
rfp,core_area_um2,84431.3
rfp,die_area_um2,84431.3
rfp,excepted_endpoints,19453
rfp,exceptions,16
rfp,hold_slack_ns,0.000941
rfp,max_delays_ns,0.888
rfp,period_ns,0.888
rfp,power_mw,263.47
rfp,setup_slack_ns,-0.005592
rfp,synth_cells,40411
rfp,timed_endpoints,48431
rfp,wire_length_um,623293
rfp_eco,bench_rows_per_kcycle,966.9
rfp_eco,cell_area_um2,6483.68
rfp_eco,core_area_um2,84431.3
rfp_eco,die_area_um2,84431.3
rfp_eco,excepted_endpoints,1330
rfp_eco,exceptions,15
rfp_eco,hold_slack_ns,-0.000365
rfp_eco,max_delays_ns,0.888
rfp_eco,period_ns,0.888
rfp_eco,power_mw,263.538
rfp_eco,setup_slack_ns,-0.0167
rfp_eco,synth_cells,40296
rfp_eco,timed_endpoints,42380
rfp_eco,wire_length_um,607106
rfp_slice,bench_rows_per_kcycle,966.9
rfp_slice,cell_area_um2,3774.85
rfp_slice,core_area_um2,16370.4
rfp_slice,die_area_um2,16651.8
rfp_slice,excepted_endpoints,0
rfp_slice,exceptions,1
rfp_slice,hold_slack_ns,0.001958
rfp_slice,period_ns,0.888
rfp_slice,power_mw,55.5657
rfp_slice,setup_slack_ns,0.012349
rfp_slice,synth_cells,27958
rfp_slice,timed_endpoints,15174
rfp_slice,wire_length_um,255129
rfp_slice_eco,bench_rows_per_kcycle,966.9
rfp_slice_eco,cell_area_um2,3774.85
rfp_slice_eco,core_area_um2,16370.4
rfp_slice_eco,die_area_um2,16651.8
rfp_slice_eco,excepted_endpoints,0
rfp_slice_eco,exceptions,1
rfp_slice_eco,hold_slack_ns,0.001958
rfp_slice_eco,period_ns,0.888
rfp_slice_eco,power_mw,55.5657
rfp_slice_eco,setup_slack_ns,0.012349
rfp_slice_eco,synth_cells,27958
rfp_slice_eco,timed_endpoints,15174
rfp_slice_eco,wire_length_um,255129
