# rfp_slice, timing ECO on the routed database

set eco_setup_margin 5
set eco_hold_margin 5
