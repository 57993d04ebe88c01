Sixth pass: the routed ECO on run 58, and the lanes' global routes
==================================================================

Runs 60 to 63 of the run table.

The ECO's legalizer grid
------------------------

Run 58's ECO stopped on signal 8 inside ``insert_buffer``, in the
legalizer's macro check, while adding a delay buffer to the slice branch.
``insert_buffer`` legalizes each buffer that it adds, and in the ECO session
no detailed placement had run before it, so the legalizer had no grid. On
run 58's routed database, a detailed placement with every cell locked (1 s,
no cell moved) and then the same ``insert_buffer`` placed the buffer
without a crash. The ECO now does that before the slice branch's balance.

The ECO's estimates for the nets it touches
-------------------------------------------

Run 60 ran the fixed ECO on run 58's routed database. Its slew repair
stopped on

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_68771_/Y' and net '_34586_' at grid (145635, 252795): found route to 1 pins, expected 2

With the global routes estimated first (the fifth pass's change), the
resizer builds each net's tree from its global route, and in this session
the global router routes no net of the routed database. The ECO now
estimates the nets on their placement (Steiner trees and the layer
averages) and reads the extraction back over them, so an untouched net
keeps its extracted wire and a touched or new one is timed on its Steiner
tree.

The same run's slice-branch balance swung slice 1's pin between 241.5 and
268.4 ps against a target of 254.5 ps for all eight passes, since one delay
buffer (27 ps) is more than twice the 12 ps tolerance. A pin is now moved
back at most once: at its first change of side it takes the nearer of its
last two states and is left there.

Run 61: the ECO, the final database and make signoff
----------------------------------------------------

Run 61 ran the ECO again on run 58's routed database, then the final stage
and ``make signoff``. To keep that database the current commit's, the M6
strips beside the slices, which the fifth pass had taken out of global
route after run 58, are back in, as they were when run 58 was routed; they
neither cured the edge shorts nor are known to cause any.

.. code-block:: text

   eco: before, setup SS -102.6 ps, hold FF -5.8 ps, hold SS 12.5 ps, 43 slew misses
   eco: round 1, touched nets on placement estimates, setup SS -102.6 ps
   eco: slice pins 239.1 242.1 216.7 220.4 ps against 254.5 ps
   eco: eco_slice_delay_222543 taken out ahead of slice_clock_u_slice117151
   eco: slice pins 264.8 267.8 251.0 250.4 ps against 254.5 ps
   eco: slice pins 264.8 241.5 251.0 250.4 ps against 254.5 ps
   eco: round 1, slice branch: 4 delay buffers added, 1 taken out
   [INFO RSZ-0034] Found 51 slew violations.
   [INFO RSZ-0038] Inserted 41 buffers in 51 nets.
   eco: round 1, 5 slew misses after repair_design
   [INFO RSZ-0051] Resized 310 instances: 209 up, 2 up match, 0 down, 99 VT
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: round 1, 328 cells new, resized or moved
   eco: round 1, detailed route, 15 markers left
   eco: round1, setup SS -39.1 ps, hold FF 4.6 ps, hold SS 16.3 ps, 11 slew misses
   eco: misses left after 1 rounds
   (the repair's tables and the router's passes left out)

``make signoff`` found every stage up to date but the top's GDS, streamed from the
new final database, and its placement picture; it passed
the slice's ``signoff run`` again (SIGNOFF PASS, 27 checks) and ended the
top's with

.. code-block:: text

   SIGNOFF OPEN rfp (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's setup is -39.1 ps at SS on 113 of 13,920 endpoints (-1.593 ns
in all), worst on the request lane ``u_dispatch.req_row[49]`` into slice 2,
where the ECO's slew repair had put two wire repeaters (BUFx16f and
BUFx12f) at slice 0's east edge; hold is met (+4.6 ps). By sign-off's own
endpoint listing (its ``sta.tsv`` at SS in func), 86 of the 113 are
probe-stage registers (to -35.2 ps, -1.237 ns of the total), 13 are
request pins of slices 2 and 3, 9 the window's done flags from slice 3
(to -26.0 ps), and the counters' first registers read -28.2 and -4.8 ps. Of the other open
checks, 11 pins at SS are over the slew limit (worst 414.0 ps at
``u_slice1/req_pos[155]``), 10 of 6,015 register clock pins over 60 ps at
TT (worst 63.8 ps; run 53 had 55, worst 123.9 ps, before the gated-leaf
split worked), and the router's 15 markers: most of them at slice 0's east
edge on those two repeaters' nets, against the slice's obstruction and
straps and the strip beside it, and 3 shorts for LVS. DRC passes on the 173
windows that the deck ran. The project's own checks: clock insertion
491.7 ps and skew 87.2 ps at SS (295.1 and 63.2 ps at FF), SLVT 0.37%,
utilization 85.93%, both scan flushes and the four-state reset pass; flat
timing fails on setup, -104.3 ps at SS in func on the lanes into slices 2
and 3 (hold met, +4.5 ps at FF), 65 ps worse than sign-off's view-based
figure, as in run 53. ``make signoff`` ended with 15 steps passed and 1
failed (flat timing); the top's ``signoff run`` step passed, since each of
its open checks has its row in the pending list.

What run 58's routed paths showed
---------------------------------

Timed on run 58's extracted wires (``report_checks`` in a session on its
routed database), the worst request lane runs from
``u_dispatch.req_bank[21]`` through an INVx3 onto 61.3 fF (616.6 ps of slew
and 200.0 ps of wire delay at the next buffer), then a BUFx3 at the band's
edge above slice 1 onto 121.8 um of M7 across slice 1 to slice 3's pin. The
INVx3's net joins the dispatch (x = 144 um) to the two lane buffers at
x = 104.9 and 266.4 um, 162 um apart, and ``report_wire_length`` gives it
300.7 um of detailed route: 80.1 um on M2, 72.8 on M3, 62.5 on M4, 35.4 on
M5, 22.9 on M6 and 27.1 on M7. Its global route in run 58's database (the
guides) is 259 boxes, most of them on M2 and M3, so the global router had
already taken it through the band's lower layers.

The same database routed globally again from scratch read the same lane at
+67.1 ps (32.8 fF on that net), and its worst endpoint at -412.6 ps: a
request tag into slice 3 whose repeater net, from a BUFx12f that the
global route's slew repair had placed, took 71.8 fF and 323.1 ps of wire
delay (968.2 ps of slew). Where a long net's global route lands thus
changes its delay by hundreds of ps from one global route to the next.

The counters' first register (-76.5 ps) is launched from the head select
at 505.5 ps of clock arrival, on a leaf fed over 36.3 ps of wire by a
BUFx12f with 63.9 fF on it, and captured at 397.9 ps, so 107.6 ps of the
two registers' arrivals (30.4 ps of it given back as common path) stand
against it; the data path runs through x1 gates (the head select's SDFHx1
onto 14.0 fF, 141.0 ps, then a NOR2x1 onto 18.5 fF, 127.3 ps, and an
OR4x1, 137.6 ps).

The global route's repair and its own estimates
-----------------------------------------------

The fifth pass left open why the global-route stage's setup repair ended
at 0.0 ps by its own count while the stage's report after it read
-134.9 ps. Run 62 ran the stage's steps again on run 58's clock-tree
database in a scratch session and timed the design after each step:

.. code-block:: text

   EXP 11:57:43 routed: setup SS -173.1 u_slice3/req_pos[105], hold FF -30.8 u_retire.g_entry[8].pending[3]$_DFF_P_/SI, slew 114
   EXP 13:34:10 after repair_design: setup SS -99.1 u_probe_gen.u_probe_stage.out_data[294]$_DFFE_PP_/D, hold FF -30.8 u_retire.g_entry[8].pending[3]$_DFF_P_/SI, slew 0
   EXP 13:35:48 after repair_timing: setup SS 0.0 scan_lockup_2_5/D, hold FF -30.8 u_retire.g_entry[8].pending[3]$_DFF_P_/SI, slew 7
   EXP 13:45:49 after hold: setup SS 0.0 scan_lockup_2_5/D, hold FF 9.3 u_retire.g_entry[12].mask[7]$_DFFE_PP_/SI, slew 7
   EXP 13:45:50 after detailed_placement: setup SS 0.0 scan_lockup_2_5/D, hold FF 9.3 u_retire.g_entry[12].mask[7]$_DFFE_PP_/SI, slew 7
   EXP 13:46:40 after end_incremental: setup SS 0.0 scan_lockup_2_5/D, hold FF 9.3 u_retire.g_entry[12].mask[7]$_DFFE_PP_/SI, slew 7
   EXP 13:46:46 after estimate: setup SS -91.8 u_slice3/req_row[40], hold FF 5.5 u_row_in.port_data[375]$_DFF_P_/D, slew 36

The slew repair took 97 minutes. Up to the incremental reroute's end the
design is timed on the estimates that the resizer made while it repaired;
only the routes estimated afresh after the reroute show the misses, so the
gap lies in the incremental reroute, which routes the repaired nets once
more, and not in the repair or the legalization. A repair that ends on one
such round cannot see what the reroute did.

Resistance-aware layer assignment
---------------------------------

Run 62 routed run 58's clock-tree database globally in scratch sessions and
estimated the routes, without any repair:

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS
     - hold at FF
     - slew misses
   * - as in the flow (run 58's settings)
     - -173.1 ps (``u_slice3/req_pos[105]``)
     - -30.8 ps
     - 114
   * - with ``-resistance_aware``
     - -23.4 ps (a probe-stage register)
     - -1.6 ps
     - 47

The router's resistance-aware layer assignment puts the long nets on the
upper layers, and the request lanes left the worst paths (95 setup
endpoints missed; the count without the setting was not taken, and run
58's stage found 388 after its slew repair). Adding
``-critical_nets_percentage 10`` changed nothing. The setting is for the
next pass's global route of the top; it has not yet been through detailed
routing.
