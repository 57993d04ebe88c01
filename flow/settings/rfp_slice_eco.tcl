# rfp_slice, timing ECO on the routed database

# The whole reroute after the repair moves slack by tens of ps on the long
# request nets: repaired to +5 ps, run 30 came out at -23.3 ps in the flow's
# timing (-0.37 ps in sign-off's, run 41), and repaired to +15.1 ps with this
# margin, run 42 came out at -26.7 ps (-3.6 ps in sign-off's).
set eco_setup_margin 25
set eco_hold_margin 5
# Run 41 left 17 pins over the 320 ps slew limit on extracted wires, which
# the placement-stage estimates did not show; repair aims 10% under it.
set eco_slew_margin 10
# A second round of repair and reroute on run 42 came out at -32.6 ps, so
# the last misses are mended by Vt swaps chosen on the final wires instead,
# up to this margin.
set eco_vt_margin 10
