Sixth pass: the routed ECO on run 58, and the lanes' global routes
==================================================================

Runs 60 to 65 of the run table.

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

The probe stage's 86 endpoints are its output registers. On run 61's wires
the worst path runs from one of them through 16 cells to a BUFx24 whose
net drives 77 loads (95.5 fF, 120.6 ps), OAI21 gates ahead of the output
registers' D pins, and the capture register's clock arrives 65.5 ps ahead
of the launch (45.4 ps of it given back as common path). The stage's skid
buffer loads its output registers on ``out_ready | ~out_valid``, with
``out_ready`` from the dispatch, which is the likely select on that net;
the path was not traced further. Sizing, which is all the ECO does to
setup, has little left to take there.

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
``-critical_nets_percentage 10`` changed nothing. The top's global route
now asks for it (run 63 below); the slice's does not.

Run 63: the resistance-aware global route through detailed routing
-------------------------------------------------------------------

Run 63 ran the global-route stage with the resistance-aware layer
assignment, and then detailed routing, on run 58's clock-tree database in a
scratch folder whose flow files were this commit's; its two databases were
then taken into the build folder with the stamps that those inputs give.
The stage's slew repair took about 70 minutes (148 misses at its 25%
margin, 256 buffers), its setup repair 76 endpoints and its hold repair 196
buffers:

.. code-block:: text

   SS: setup WNS -22.0 ps, hold WNS 0.0 ps
   FF: setup WNS 0.0 ps, hold WNS 0.0 ps
   worst of both corners: tns max -1379.31, tns min 0.00 (ps)
   worst setup slack at SS by class
     clk         -22.0 ps
     to_slice    -19.3 ps
     from_slice  0.0 ps
   (the input, output, apb_pclk, sram_read and sram_write classes, all met, left out)
   cells 48322 (taps and fill left out), cell area 6299.8 um2, SLVT 77 = 0.2%

against run 58's -134.9 ps (to_slice) and 49,070 cells. The clk class's
worst is again the probe stage's output registers. Detailed routing took 79
minutes and left 5 markers (run 58: 69), all of them M6 spacing or
end-of-line spacing to the strip beside slice 1's west edge (x = 161.94
to 162.00 um).

Run 64: run 63's ECO, the final database and make signoff
---------------------------------------------------------

.. code-block:: text

   eco: before, setup SS -77.1 ps, hold FF -8.7 ps, hold SS 11.7 ps, 19 slew misses
   eco: round 1, touched nets on placement estimates, setup SS -77.1 ps
   eco: slice pins 219.5 221.8 210.8 206.9 ps against 233.5 ps
   eco: slice pins 245.2 221.8 237.4 236.9 ps against 233.5 ps
   eco: round 1, slice branch: 3 delay buffers added, 0 taken out
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 34 nets.
   eco: round 1, 0 slew misses after repair_design
   [INFO RSZ-0051] Resized 190 instances: 116 up, 0 up match, 0 down, 74 VT
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco: round 1, 258 cells new, resized or moved
   eco: round 1, detailed route, 13 markers left
   eco: round1, setup SS -35.8 ps, hold FF 2.0 ps, hold SS 11.9 ps, 0 slew misses
   eco: misses left after 1 rounds
   (the repair's tables and the router's passes left out)

The extracted wires of run 63's route read -77.1 ps at SS, 55 ps worse than
its global route's estimate (-22.0 ps), so the gap between the global
route's estimate and the extraction is still there with the resistance-aware
assignment. After the ECO the worst classes in the flow's final timing are
the probe stage (-35.8 ps), a request lane into slice 2 (-20.6 ps, from
``u_dispatch.lane_rank[20]``) and slice 3's outputs into the window's done
flags (-12.1 ps); TNS is -3,893.8 ps against run 61's -1,592.9 ps, and no
pin is over the slew limit. The router's 13 markers are 4 M6 spacings to
the strip at slice 1's west edge and 9 M4 spacings and end-of-line rules at
the low sideband SRAM's pin edge (x = 274.6 um); none is a short.

``make signoff`` found every stage up to date but the top's clock-tree
stage, whose settings file had changed (it wrote the same database again,
so the global route's stamp still held), and the top's GDS; the slice's
``signoff run`` passed again (SIGNOFF PASS, 27 checks). The top's ended

.. code-block:: text

   SIGNOFF FAIL rfp (not signed off): 24 passed; failed: lvs, clocks, electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, faults, record

where each of the three failed checks failed only on its pending row
(``nothing fails under the pending row rfp:electrical: remove the row``, and
the same for ``rfp:lvs`` and ``rfp:clocks``): no pin is over the slew limit,
LVS finds no short, and every register clock pin is within 60 ps. Sign-off's
setup is -35.8 ps at SS on 258 of 13,920 endpoints (-3.894 ns in all), 247
of them the probe stage's output registers (-3.785 ns), then request pins
of slices 2 and 3 (to -20.6 ps), the counters' first register (-17.3 ps),
the window's done flags from slice 3 (to -12.1 ps) and the window-empty
register (-6.2 ps); hold is met (+2.0 ps). DRC passes on the 173 windows
that the deck ran, and IR drop is 1.71%. The project's own checks: clock
insertion 463.2 ps and skew 77.7 ps at SS (276.9 and 52.8 ps at FF), SLVT
0.31%, utilization 85.93%, both scan flushes and the four-state reset
pass; flat timing fails on setup, -64.8 ps at SS in func on a lane into
slice 2's queue entries (hold met, +2.0 ps at FF).

With the three rows removed, the five affected checks were run again on the
same databases (``signoff run signoff/rfp.toml --only
electrical,lvs,clocks,slack,routing``, in a folder of its own):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 239 s
   PASS  electrical   19 of 19 items passed, 271 s
   OPEN  slack        70 of 72 items passed, 272 s
   OPEN  routing      5 of 9 items passed, 368 s
   PASS  clocks       24 of 24 items passed, 545 s
   SIGNOFF PARTIAL rfp (not signed off): 3 passed; open: routing, slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

A whole ``signoff run`` of the top with the new pending list has not been
made; the checks left out of the partial run are those that passed in the
whole run before it.

Run 65: the global route's repair in rounds
-------------------------------------------

Run 65 ran the global-route stage on run 58's clock tree in a second scratch
folder, with the resistance-aware assignment and the repair in up to three
rounds, each judged on the routes estimated afresh after its incremental
reroute. Its first round equals run 63's stage; the second made the setup
worse, the third met it:

.. code-block:: text

   grt: round 1, setup SS -22.0 ps, hold 7.1 ps, 5 slew misses
   grt: round 2, setup SS -57.1 ps, hold 9.2 ps, 7 slew misses
   grt: round 3, setup SS 0.0 ps, hold 8.8 ps, 9 slew misses
   (each round's repair lines left out)
   worst of both corners: tns max 0.00, tns min 0.00 (ps)
   cells 48385 (taps and fill left out), cell area 6308.9 um2, SLVT 83 = 0.2%

The stage took about 112 minutes, most of it the first round's slew
repair. Detailed routing then took about 80 minutes and left 75 markers
(58 shorts), most of them on M6 in the vertical channel at slice 1's west
edge and at the low sideband SRAM's pin edge, against run 63's 5. Its
wires, extracted in a scratch session, read

.. code-block:: text

   extracted: setup SS -63.8 ps, hold FF -6.9 ps, hold SS 12.4 ps, 17 slew misses
   tns max -8277.9

so the rounds' 0.0 ps at global route lost 64 ps to the extraction, about
as much as run 63's single round (-22.0 to -77.1 ps). The gap lies between
the global route's estimate and the detailed route's wires, and the rounds
do not close it; they are not taken into the flow. Which nets lose the
time between the two was not traced.
