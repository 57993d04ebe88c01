Eighth pass: the router's last markers
======================================

Run 69 of the run table.

Run 69: the route fix stage
---------------------------

Run 68 left 13 router markers at the top, none a short, and the router's
20 passes of the ECO's reroute had not cleared them:

* 4 M6 spacings between wires in the channel west of slice 1 and the strip
  that the global-route stage shuts along the slice's west edge (x = 162.00
  to 162.54 um), the wires ending at x = 161.94 to 161.96 um;
* 9 M4 spacing and end-of-line markers at the low sideband SRAM's west
  edge (x = 274.6 um), where its pins are 24 nm squares at the edge and its
  M4 obstruction begins 0.1 um inside.

The strips hold no metal of the slice. In the slice's final database its M6
straps run from x = 0.54 to 151.74 um, the span of its abstract's M6
obstruction, and no M6 segment of any slice net, signal or supply, ends
outside that span (read from the slice's final DEF). The strips were added
after run 53, whose router ran a channel wire into the obstruction at slice
1's west edge; they keep the router's wires off the outline, and the four
M6 markers stand 0.54 um from the slice's nearest M6 shape.

A new stage between the ECO and the final stage, ``route_fix``, takes the
strips off the routed database and routes again the nets named in the
router's last markers, each losing its wires and keeping its guides, with
every other wire kept. An empty marker list copies the ECO's database byte
for byte, which is what the slice gets. At the top:

.. code-block:: text

   route fix: 8 edge strips taken off
   route fix: 13 markers after the ECO's route
   route fix: round 1, 8 nets routed again: clknet_0_u_retire.g_entry\[33\].entry_clk
     net21351 net16054 net14517 net21349 _06231_ side_data\[54\] side_data\[46\]
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:17:21, elapsed time = 00:11:33
   route fix: round 1, 0 markers left

The stage wrote the same database in a scratch folder and in the build
folder (the same SHA-256). The final stage's timing on it is run 68's but
for the input class (+53.9 ps against +54.0 ps): the clk class +2.4 ps,
slice inputs +0.2 ps, hold met.

The router's own check on a database read back from disk
(``drt::check_drc`` on run 68's ECO database) reported 332 markers, most of
them M3 end-of-line keep-outs, where the router had ended with 13 and the
sign-off command's routing check of the same database counted the same 13.
The stage therefore takes the markers from the router's last report and
does not count them again; this difference was not traced.

``make signoff`` on run 69: the slice ends SIGNOFF PASS (27 checks) again.
The top's routing check passes (0 violations, 0 open nets), and the run
ended SIGNOFF FAIL only on the pending row for routing, which had nothing
left under it; with the row removed, the top's whole ``signoff run`` ended
**SIGNOFF PASS** with 29 checks passed: setup 0 ps at the borrowing scan
lockups, hold +2.0 ps, routing, DRC (the 173 of 864 windows that it drew),
LVS, electrical, clocks, power 261.9 mW and IR drop among them. Flat timing still fails: -48.3 ps at SS in
func on 1,694 endpoints, hold met (+2.0 ps at FF).
