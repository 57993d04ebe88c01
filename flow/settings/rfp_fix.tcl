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
# No setup fix: fix_setup_margin is not set. Its one trial, at a 5 ps margin
# on run 114's route fix database (one miss, -5.6 ps at SS on
# u_dispatch.req_pos[170] into slice 3), sized 7 cells and read 0.0 ps on
# placement estimates; with their 13 nets routed again the final timing
# read -2.8 ps, on u_dispatch.req_pos[43], a lane that had +1.7 ps before:
# its sized cells gained 9.2 ps, and their rerouted nets lost 8.6 ps of wire
# delay and the larger inverter's load 3.0 ps on its register (run 115's
# trial). It has not run in the flow's own build, and no sign-off has read
# its result.
