# rfp, route fix stage

# The last slew misses of the ECO's routed database get repeaters, halfway
# along their net (see the slew fix): run 71 left three pins over the 320 ps
# limit, on 108 to 192 um of wire. BUFx4f drives such a half in the slow
# corner well under the limit.
set fix_slew_buffer BUFx4f_ASAP7_75t_L
# A net's pins over the limit within 20 um of one another, chained, share a
# repeater: on run 112's ECO database the slew fix met seven slice pins of
# one request-tag net 9 to 10 um apart, and two gate inputs of one result
# lane 0.3 um apart, and gave each pin a repeater and a net of its own along
# the same span.
set fix_slew_group 20.0
# The setup fix sizes cells up on the paths left below this margin (ps) on
# the route fix's wires with the ECO's Vt swaps: run 114's final database
# missed by 5.6 ps on one request lane into slice 3, every cell of it SLVT.
# On run 114's route fix database the fix sized 7 cells; with their nets
# on the level's derated guides the final timing read the request lanes
# into the slices at +5.1 ps and no setup or hold miss (run 117's trial).
set fix_setup_margin 5
