# rfp, the top level with four slices

# synthesis
set top rfp
set blackbox_modules {rfp_slice}

# constraints: inputs bounded by set_max_delay alone
set async_inputs {rst_n apb_presetn}

# wires
# The platform's per-layer capacitance reads 12 to 17% low on the nets of the
# top's worst paths (M6 by 46%, M4 by 17%), so the top's estimates take the
# capacitance fitted to its own extraction (run 79).
set layer_rc_file flow/settings/rfp_layer_rc.tcl

# floorplan
set band_height 40.0
set slice_channel 10.0
set side_master fakeregfile_64x64
set side_gap 8.0
set result_column 15.0
set row_pin_stride 10
set top_routing_layer M7
set supply_pin_layer M7
set macro_boundary die
set macro_halo {2.0 1.08}
set tap_distance 40
set dispatch_width 48.0
set dispatch_depth 6.48

# placement
set place_density 0.55
# The retire window, the sideband SRAMs and the result registers crowd the
# east end of the band, where global route overflowed by about 3,000 after
# ten passes. Routability-driven placement spreads them (457 left).
set place_args {-routability_driven}
set repair_setup_at_place 1

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
