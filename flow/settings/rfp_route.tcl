# rfp, clock tree to final database

# clock tree
set sram_master fakeregfile_64x64
set sink_cluster_size 20
set sink_cluster_diameter 30
# The builder groups the window's 72 clock gates four at a time over up to
# 305 um (18 leaf buffers, 131 um of wire a gate). Groups of at most six over
# at most 50 um brought their registers from 93 to 61 ps apart before the
# balance below, but the global route then stopped in its setup repair on
# GRT-0228, an edge's usage at 65535 (run 87), so the builder's own
# clustering stands.
set hold_margin 10
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set branch_delay_buffer BUFx4_ASAP7_75t_L
set branch_tolerance 10.0
# Run 48: the SRAM clock pins on the nearest leaf (88.7 ps of slew at SS),
# registers left on leaves up to 110 um away (151.8 ps), window entries'
# gated leaves over up to 124 um (103.4 ps) and 79 ps between the slice pins.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set leaf_reach 30.0
# Run 80's window leaves of up to 50 um wound round the sideband SRAMs and
# read 49 ps at SS, so they are split at 30 um.
set gated_leaf_span 30.0
set gated_leaf_buffer BUFx4_ASAP7_75t_L
set slice_pin_tolerance 10.0
# The window's gates against the free registers: a delay buffer ahead of a
# gate adds about 20 ps at SS, so a gate early by more than 12 ps gets one.
set gate_balance_buffer BUFx4_ASAP7_75t_L
set gate_balance_tolerance 12.0
# Routed, run 79's tree read 62.2 ps at TT at the pin that its placement
# estimate put at 54.9 ps at SS, so the tree must reach 50 ps at SS here.
set clock_slew_target 50.0
set leaf_slew_target 45.0
# slice branch repeaters, at most this far apart, and the height above the
# lower slices' pins of the one in their channel
set slice_branch_reach 80.0
set slice_branch_row_offset 5.0

# routing
set bottom_routing_layer M2
# The tree is built on M5 estimates. Routed on M2 to M7, the top's tree
# parted from the slice branch by about 40 ps and a window leaf took 141.7 ps
# of wire at FF, which made the unit's skew 138.4 ps and the window's hold
# miss (run 40). M4 has the pitch and resistance of M5, so the tree is kept
# to M4 to M7. So kept, the clock nets leave M2 to the signals, and global
# route ended 50 extra passes with 732 horizontal overflow (M2 114, M4 243,
# M6 343) at the window's east end (run 45). With M4 derated by 0.1, 94 were
# left (M6 69), all along the west edge of the western sideband SRAM, where
# its pins sit on M4 and the nets to the eastern one cross it (run 46), so
# M6 is not derated at all.
set clock_routing_layers M4-M7
set layer_adjustment 0.25
set layer_adjustments {M6 0.0 M4 0.1}
# The slices' M5 pins lie 6 nm under a gcell row edge. The row is moved
# 0.27 um past the lower slices' edge, which puts the upper slices' pins
# 24 nm inside theirs, so a new gcell size or slice height needs both checked.
set grid_ceiling 1
set gcell_size 0.57
set pin_row_reach 0.27
set grt_setup_repair 1
# On the fitted capacitance, global route still reads the top's registers
# about 10 ps and the slices' result lanes about 30 ps better than their
# extraction after detailed routing (run 79's databases), so repair aims past zero.
set grt_setup_margin 10
# The result lanes read about 20 ps more, so the slices' output arcs are
# derated 1.15 against sign-off's 1.05 for the setup repair, about 20 ps on
# their 200 ps from clock to output.
set grt_block_output_derate 1.15
# The request lanes' drivers over the upper slices (the lower slices' pins
# are the ones at the die's south edge); a lane driver of its own above
# each pin routed globally but left the detailed router six times run
# 79's violations (run 80).
set span_pin_pattern {^req_}
set span_driver_buffer BUFx12f_ASAP7_75t_SL
set span_driver_inverter INVx11_ASAP7_75t_SL
# a span driver farther than this across from its pins moves over them (um)
set span_driver_reach 10.0
# long nets onto the upper layers by their resistance (see the global route)
set grt_resistance_aware 1
# The slices' side strips outside their obstruction are shut on M6, where
# their straps end (run 53's short at slice 1's west edge).
set block_edge_layers {M6}
# The routed top of run 48 had 106 pins over the 320 ps slew limit at SS,
# up to 53% over, on nets that the global route's estimate held under it
# with the 10% margin of the slice.
set grt_slew_margin 25
set router_passes 20

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
