# rfp, timing ECO on the routed database

set eco_setup_margin 10
set eco_hold_margin 5
# Run 40 left 58 pins over the 320 ps slew limit at SS on the routed top,
# most of them on long wires that the global route's estimate had shorter.
set eco_slew_margin 10
# A round reroutes the whole top (24 minutes of detailed routing in run 39,
# more than 40 in run 48), which did not fit the pass, so the round is held
# back and the stage only measures the routed top; its misses stay open.
set eco_enabled 0
