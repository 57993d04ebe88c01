# rfp, timing ECO on the routed database

# The touched nets are estimated, not extracted, and the global routes read
# the slice branch's clock about 30 ps apart from the extraction (run 53),
# so the repair aims 20 ps past zero.
set eco_setup_margin 20
set eco_hold_margin 6
# Run 40 left 58 pins over the 320 ps slew limit at SS on the routed top,
# most of them on long wires that the global route's estimate had shorter.
set eco_slew_margin 10
# One round reroutes the whole top. A round that routed again only the nets
# of the cells that it changed did not converge on run 48's database (run 51).
set eco_rounds 1
# The slice pins are balanced again against the top's tree on the routed
# wires (run 52), with one delay buffer as the step.
set eco_slice_tolerance 12.0
set eco_slice_delay_buffer BUFx4_ASAP7_75t_L
# The nets that the repair touches are estimated on their placement and the
# rest kept on the extracted wires (run 53's repair timed the touched ones
# on a wire-load model; on global-route estimates run 60's slew repair
# stopped on RSZ-0074).
set eco_touched_nets placement
# The last setup misses are mended by Vt swaps chosen on the rerouted wires,
# up to this margin (on run 64's final wires, 285 swaps took setup from
# -35.8 ps to 0.0 ps in a trial session, before any was taken back for hold).
set eco_vt_margin 10
# The clock nets keep their wires through the reroute unless their pins
# change: routed again, one trunk net of run 82's top read 22 ps slower at
# FF and 80 scan shifts under it missed hold by up to 13.0 ps after the hold
# repair had met them on the wires before.
set eco_keep_clock_wires 1
# A register that launches a missing path may be swapped too: on run 92's
# rerouted wires the swaps stopped at -1.4 ps, every cell of the worst lane
# (u_dispatch.req_bank[15] to u_slice3) in SLVT but its launching register,
# and flat timing read -1.3 ps on that lane.
set eco_vt_registers 1
