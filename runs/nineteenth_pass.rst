Nineteenth pass: the flow on a faster machine, and the window's gates copied
=============================================================================

Runs 107 to 109 of the run table, on a machine of the same kind (15 cores)
that came with no earlier build folder, at the flow's 8 threads. Run 107
is ``make all`` from an empty build folder, run 108 a trial of the top's
clock tree stage on run 107's placement, run 109 the flow of the tree that
the top's settings keep, on a copy of run 107's build folder.

Run 107: the slice from an empty build folder
---------------------------------------------

``make all`` in a fresh clone of aaa3239, from 23:37, into which the tree
stage's hook for a level's own steps and the copying step of run 108 were
put before the slice reached its tree stage (their content is 3314b25's;
the slice's settings name no step), then ``make signoff`` from the slice's
views on.
The stage stamps give: slice synthesis 23:37, placement 23:41, clock tree
23:45, global route 23:49, detailed route 00:00 (10 min 51 s, no marker
left), ECO and route fix 00:15, final database and GDS 00:17, the three
corners' timing views 00:32. The old machine took about 1 h 53 min to the
views (run 105); this one took 55 min.

``signoff run signoff/rfp_slice.toml -j 6 --record`` on it gave **SIGNOFF
PASS rfp_slice, 28 checks**, with run 99's figures: setup +12.3 ps, hold
+1.96 ps, 30,569 cells, 55.6 mW. The slice's scripts (floorplan, SLVT
share, utilization, clock tree, scan flush) pass. The slice therefore
builds as before with the hook in place.

Run 108: the window's gates copied over their registers (trial)
---------------------------------------------------------------

The top's settings named ``flow/gate_clone.tcl`` before the tree: a gate
whose registers span more than 30 um is copied, one copy per group of its
registers no wider than 30 um, each copy on the gate's own clock, enable
and test enable nets, at its group's centre. All 64 entry gates were
copied (24 registers each, over 69 to 85 um), 297 copies in all; the eight
descriptor gates span less and stayed whole. Against the tree stage that
the flow keeps (run 109, the same placement):

.. list-table::
   :header-rows: 1

   * - figure
     - run 109 (flow)
     - run 108 (copies)
   * - gates after the tree builder
     - 72
     - 369
   * - free registers' mean clock arrival at SS (gate balance)
     - 316.1 ps
     - 381.8 ps
   * - gates' registers, before the balance
     - 260.1 to 343.1 ps
     - 314.1 to 411.9 ps
   * - gate balance delay buffers
     - 26
     - 174
   * - gated leaves split
     - 112 nets, 219 buffers
     - 0
   * - hold buffers
     - 3,788
     - 4,030
   * - setup at SS / hold at FF
     - -5.1 ps / 0.0 ps
     - -13.8 ps / 0.0 ps
   * - cells, cell area
     - 48,557, 6,334.4 um2
     - 50,159, 6,667.1 um2
   * - clock nets (global route)
     - 841
     - 2,052

Clock nets counted on each tree database, in windows of 20 x 22 um at
y = 240 to 262 um (nets with a pin on a cell whose origin is in the
window):

.. list-table::
   :header-rows: 1

   * - window x (um)
     - run 109: clock nets / gates / clock buffers
     - run 108: clock nets / gates / clock buffers
   * - 175-195
     - 76 / 0 / 29
     - 158 / 22 / 100
   * - 195-215
     - 152 / 0 / 66
     - 303 / 58 / 183
   * - 215-235 (the patch)
     - 251 / 45 / 105
     - 342 / 60 / 201
   * - 235-255
     - 197 / 16 / 95
     - 334 / 64 / 215
   * - 255-275
     - 124 / 1 / 61
     - 343 / 55 / 240
   * - 150-170
     - 37 / 0 / 18
     - 44 / 0 / 21
   * - 100-120
     - 20 / 0 / 6
     - 22 / 0 / 7

The copies left the patch no emptier and filled the band round it. Each
copy's registers lie among other entries' registers, so the copies stand
as densely as the registers do, each with a clock net of its own. With
369 gates on the tree that the builder gives the gates, the free registers
came out 65.7 ps later; the trees' depths were not compared.
The first global route cleared its overflow in 7 extra passes, as the
flow's does; the second, after 82 span drivers had moved, was still
running at its 34th of 50 extra passes, where the flow's needs 12, and was
stopped there. The trial was not routed. The top's settings do not name
the step; it stays in the tree as a step that a level may name.

Run 109: the top
----------------

``make all`` on a copy of run 107's build folder, with the slice and the
top's placement up to date and the top's settings naming no step before
the tree. The tree stage (7 min) and the global route (33 min, after a
first try that was stopped by hand when the trial beside it was stopped)
came out as runs 99 and 101: tree -5.1 ps at SS with 3,788 hold buffers,
841 clock nets; global route with 12 extra passes after the moves, 80 lane
drivers moved, -50.1 ps at SS, 0.0 ps at FF, 49,180 cells, 6,524.9 um2.

The detailed route started at 01:52 and ended at 04:30, after 2 h 37 min,
with 34 markers (``detailed route: 34 markers left``), 31 of them in the
patch (x 215 to 240 um, y 240 to 265 um). Each pass's count was runs 100
and 102's (31,954 after the first, 327 after the 12th, 148 after the 15th,
57 after the 20th). Elapsed time by pass, from the router's log (passes 10
to 12 shared the machine with a landing check and the slice's sign-off
runs):

.. list-table::
   :header-rows: 1

   * - passes
     - markers after the last
     - elapsed
   * - 1 to 12
     - 327
     - 63 min
   * - 13, 14
     - 173
     - 15 min 38 s
   * - 15, 16
     - 140
     - 27 min 39 s
   * - 17, 18
     - 130
     - 33 min 16 s
   * - 19 to the end
     - 34 (57 after the 20th)
     - 16 min 46 s

The first passes ran on all eight threads and faster than on the old
machine (run 102's route took 3 h 22 min); the passes from the 13th,
which work on the patch's last markers, took 93 min of the 2 h 37 min.

The ECO stage started at 04:30 and read, on the extracted wires before its
repair, ``eco: before, setup SS -117.0 ps, hold FF -3.3 ps, hold SS 15.4
ps, 108 slew misses``, run 102's line. Its first round repeated run 102's
(``RSZ-0038 Inserted 68 buffers in 76 nets``, 16 slew misses left on
estimates, 114 cells resized, 7 pin swaps, 69 hold buffers, ``241 cells
new, resized or moved``, ``838 clock nets keep their wires``), and its
whole reroute had just started when this record was written; the round's
result and the stages after it are not recorded here.

The slice's sign-off on this build folder: ``signoff run
signoff/rfp_slice.toml -j 6 --record`` gave **SIGNOFF PASS rfp_slice, 28
checks**, and ``signoff run signoff/rfp_slice_eco.toml -j 6 --record``
**SIGNOFF PASS rfp_slice_eco, 29 checks**, both with run 99's figures; the
recorded figures left ``runs/signoff.csv`` unchanged. The slice's scripts
and the revision's change count pass.
