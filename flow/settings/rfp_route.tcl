# rfp, clock tree to final database

# clock tree
set sram_master fakeregfile_64x64
set sink_cluster_size 20
set sink_cluster_diameter 30
set hold_margin 10

# routing
set bottom_routing_layer M2
set layer_adjustment 0.25
set grt_setup_repair 1
set router_passes 20

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
