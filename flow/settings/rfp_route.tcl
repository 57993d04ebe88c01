# rfp, clock tree to final database

# clock tree
set sram_master fakeregfile_64x64
set sink_cluster_size 20
set sink_cluster_diameter 30
set hold_margin 10
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set branch_delay_buffer BUFx4_ASAP7_75t_L
set branch_tolerance 10.0

# routing
set bottom_routing_layer M2
set layer_adjustment 0.25
# Over the sideband SRAMs, whose obstructions reach M4, M6 is the only
# horizontal layer, and the east end of the band overflowed there.
set layer_adjustments {M6 0.1}
# The slices' M5 pins lie 6 nm under a gcell row edge. The row is moved
# 0.27 um past the lower slices' edge, which puts the upper slices' pins
# 24 nm inside theirs, so a new gcell size or slice height needs both checked.
set grid_ceiling 1
set gcell_size 0.57
set pin_row_reach 0.27
set grt_setup_repair 1
set router_passes 20

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
