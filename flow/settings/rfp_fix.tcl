# rfp, route fix stage

# The last slew misses of the ECO's routed database get a repeater each,
# halfway along their net (see the slew fix): run 71 left three pins over
# the 320 ps limit, on 108 to 192 um of wire. BUFx4f drives such a half in
# the slow corner well under the limit.
set fix_slew_buffer BUFx4f_ASAP7_75t_L
