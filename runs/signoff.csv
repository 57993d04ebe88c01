name,figure,value
rfp,bench_rows_per_kcycle,966.9
rfp,cell_area_um2,6503.79
rfp,core_area_um2,84431.3
rfp,die_area_um2,84431.3
rfp,excepted_endpoints,1330
rfp,exceptions,15
rfp,hold_slack_ns,-0.012731
rfp,max_delays_ns,0.888
rfp,period_ns,0.888
rfp,power_mw,263.382
rfp,setup_slack_ns,0
rfp,synth_cells,40296
rfp,timed_endpoints,42380
rfp,wire_length_um,610624
rfp_slice,bench_rows_per_kcycle,966.9
rfp_slice,cell_area_um2,3784.28
rfp_slice,core_area_um2,16370.4
rfp_slice,die_area_um2,16651.8
rfp_slice,excepted_endpoints,0
rfp_slice,exceptions,2
rfp_slice,hold_slack_ns,0.001894
rfp_slice,period_ns,0.888
rfp_slice,power_mw,55.6155
rfp_slice,setup_slack_ns,0.003937
rfp_slice,synth_cells,27958
rfp_slice,timed_endpoints,13281
rfp_slice,wire_length_um,255208
rfp_slice_eco,bench_rows_per_kcycle,966.9
rfp_slice_eco,cell_area_um2,3784.28
rfp_slice_eco,core_area_um2,16370.4
rfp_slice_eco,die_area_um2,16651.8
rfp_slice_eco,excepted_endpoints,0
rfp_slice_eco,exceptions,2
rfp_slice_eco,hold_slack_ns,0.001894
rfp_slice_eco,period_ns,0.888
rfp_slice_eco,power_mw,55.6155
rfp_slice_eco,setup_slack_ns,0.003937
rfp_slice_eco,synth_cells,27958
rfp_slice_eco,timed_endpoints,13281
rfp_slice_eco,wire_length_um,255208
