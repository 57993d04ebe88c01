name,figure,value
rfp_slice,bench_rows_per_kcycle,966.9
rfp_slice,cell_area_um2,3216.35
rfp_slice,core_area_um2,15426.8
rfp_slice,die_area_um2,15700
rfp_slice,excepted_endpoints,0
rfp_slice,exceptions,2
rfp_slice,hold_slack_ns,0.003536
rfp_slice,period_ns,0.888
rfp_slice,power_mw,51.2242
rfp_slice,setup_slack_ns,-0.087144
rfp_slice,synth_cells,22888
rfp_slice,timed_endpoints,13281
rfp_slice,wire_length_um,226496
