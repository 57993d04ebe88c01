# rfp_slice, clock tree to final database

# clock tree
set sram_master fakeram_256x64
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# The banks fill the middle of the slice, where the tree builder wants its
# trunk. Obstruction-aware, it moved the right-hand branch buffers into the
# left channel, and with 20 / 30 um clusters one branch drove 12 leaves
# across the banks at 380 ps of slew. Its own clustering serves better.
set clock_tree_args {-no_obstruction_aware}
set gate_trim_buffer BUFx4_ASAP7_75t_L
set gate_trim_margin 8
set hold_margin 10

# routing
set bottom_routing_layer M2
# The tree is built on M5 estimates. Routed on M2 to M6, its skew grew from
# 41 to 54 ps at SS, and kept to M5 and M6 it stayed at 44 ps.
set clock_routing_layers M5-M6
set layer_adjustment 0.25
# Setup repair inside the incremental global route ran past eight minutes
# without ending a pass while the tree was 150 ps wide (TNS -67 ns), so it
# works on the worst fifth of the endpoints only.
set grt_setup_repair 1
set grt_setup_args {-repair_tns 20}
set router_passes 20

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
