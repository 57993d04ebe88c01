# rfp_slice, the hardened filter slice

# synthesis
set top rfp_slice
set blackbox_modules {}

# constraints: inputs bounded by set_max_delay alone
set async_inputs {}

# floorplan
set aspect_ratio 1.4
set target_utilization 0.53
set core_margin 0.54
set bank_master fakeram_256x64
set bank_gap 0.54
set pin_layer M5
set top_routing_layer M6
set supply_pin_layer M6
set macro_boundary core
set macro_halo {2.0 1.08}
set tap_distance 40

# placement
set place_density 0.62
set repair_setup_at_place 1

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
