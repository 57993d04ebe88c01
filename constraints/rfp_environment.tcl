# Port drivers, loads and OCV derates, common to every level and mode

# drivers and loads, clock ports included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
