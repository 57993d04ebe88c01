# rfp, timing ECO on the routed database

set eco_setup_margin 5
set eco_hold_margin 5
# A reroute of the whole top costs as much as its detailed route. This pass
# reports the top's misses and leaves them to the next.
set eco_enabled 0
