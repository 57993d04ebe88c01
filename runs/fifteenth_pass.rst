Fifteenth pass: the lane drivers over their columns, and the last picosecond
============================================================================

Runs 91 to 97 of the run table. Runs 91 and 92 are ``make signoff`` in fresh
clones with empty build folders, cloned beside the locked limits so that the
lock check compares them. Runs 93 to 96 are trials in scratch clones on run
89's clock tree database, at 7 threads (4 for run 96) where the flow pins 8.
Run 97 is ``make signoff`` at the next commit on a copy of run 92's build
folder, so that only the stages whose inputs changed ran again.

Run 91: the previous commit, stopped
------------------------------------

``make signoff`` at 8cd8302. ``rfp_slice``: ``SIGNOFF PASS rfp_slice: 28
passed`` (setup +3.9 ps, hold +1.9 ps), and every slice script passes; its
final database is the same file as runs 44, 81 and 89. It was stopped at
the top's global route, once run 93's global route had shown the lane
driver fix below, so that run 92 could start from the commit that carries
it. Nothing of its top is used.

Run 93: the lane drivers over their columns
-------------------------------------------

Diagnosis, on run 89's databases. Run 89's worst path after its ECO was
``u_slice3/req_bank[19]`` at -88.9 ps. Its span net runs from a BUFx16f to
``u_slice1/req_bank[19]`` at (257.7, 228.6) um and on over slice 1 to
``u_slice3/req_bank[19]`` at (257.7, 109.3) um, but the driver stood at
(141.2, 234.2) um, 116.5 um west of the pins' column. The net's wires, by
layer (um), and the extracted resistance from the driver to slice 3's pin:

.. list-table::
   :header-rows: 1

   * - database
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - vias
     - to slice 3
   * - run 89 route
     - 6.3
     - 8.1
     - 71.5
     - 20.4
     - 54.7
     - 131.0
     - 138
     - 6.30 kOhm
   * - run 89 ECO
     - 13.6
     - 27.1
     - 88.8
     - 23.1
     - 23.9
     - 138.2
     - 156
     - 7.38 kOhm
   * - run 93 route (driver moved)
     - 0.1
     - 2.4
     - 2.6
     - 5.0
     - 13.4
     - 118.8
     - 16
     - -

Across the 626 spans that run 89's global route kept from repair, 97
drivers stood more than 10 um across from their pins' column and 28 more
than 40 um; the rest stood over it.

Fix (``flow/grt.tcl``, f8e81ab). After the span drivers are sized, a driver
more than ``span_driver_reach`` (10 um) across from its pins' column is
moved over the column at its own height, unless its pins stand in more
than one column or the new place is on a block; the setup repair that
follows may then buffer the driver's input net as well. The global route
stage of f8e81ab on run 89's tree database (run 93, 7 threads) wrote the
same ``grt.odb`` as run 92's at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run 89 (615bf09)
     - run 93 (f8e81ab)
   * - global route
     - ``span drivers: 626 sized up, 706 spans kept from repair``; setup
       0.0 ps, to_slice 12.1 ps, no overflow
     - the same, and ``span drivers: 73 moved over their pins' column``;
       setup 0.0 ps, to_slice 18.9 ps, no overflow
   * - detailed route
     - 0 markers
     - 1 marker
   * - ECO, before
     - ``setup SS -30.2 ps``, 15 slew misses; worst on the lanes
     - ``setup SS -18.0 ps``, 7 slew misses; worst
       ``u_retire.entry_done[5]$_SDFF_PN0_/D``, then registers of
       ``u_probe_gen``; the worst request pin
       ``u_slice2/req_valid[4]`` at +8.8 ps
   * - ECO, round 1
     - ``setup SS -88.9 ps``
     - ``setup SS -14.9 ps, hold FF 0.1 ps``, on
       ``u_slice3/req_bank[15]`` (-7.2 ps on ``req_bank[16]``)
   * - ECO, Vt swaps
     - 3 cells, -88.9 ps
     - ``15 cells to SLVT (0 taken back for hold), setup SS -1.4 ps``

Correlation of the global route's estimates with the extraction after
detailed routing, at SS, on the 1,412 slice request pins of run 93 (slack
at global route less slack on the extracted wires): median -0.2 ps, 90th
percentile 35.0 ps, largest 130.8 ps (``u_slice3/req_valid[1]``: 142.2 ps
at global route, 11.4 ps extracted). By slice, the largest gaps are 42.1
ps (slice 0), 112.7 (1), 115.5 (2) and 130.8 (3): the lanes into the lower
slices carry the gap, and most lanes none.

What is left. The ECO's slew repair found ``place13371/A``, the moved
driver of ``req_bank[15]``, at 355.8 ps against the 320 ps limit: its
input net runs 160 um from an INVx3 at x = 131 um to both columns. The
repair put its buffer (``wire21826``) beside the inverter, and the whole
reroute took the remaining 100 um through M2 to M5 with 166 vias (6.50
kOhm), so that lane read 11.9 ps routed and -14.9 ps after the ECO:

.. code-block:: text

   u_dispatch.req_bank[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       79.7  512.3
   _39976_/Y (INVx3_ASAP7_75t_L)                 16.4 fF        37.2  549.5
   wire21826/Y (BUFx12f_ASAP7_75t_L)             37.4 fF        37.0  586.5
   place13371/Y (BUFx12f_ASAP7_75t_SL)           14.5 fF       157.0  743.5
   u_slice3/req_bank[15] (rfp_slice)                            16.9  760.3
   slack                                                              -14.9

Run 94: the slew repair again after the moves, rejected
-------------------------------------------------------

Trial: ``repair_design`` with the global route's 25% margin once more after
the moves, on run 89's tree database. ``Found 14 slew violations``,
``Inserted 18 buffers in 14 nets``, and the global route's setup fell to
-26.5 ps, to_slice, on ``u_dispatch.req_valid[31]`` to
``u_slice3/req_valid[7]``: a BUFx5 drives 36.3 fF of wire into an INVx1
(147.0 ps), which the sizing repair after it did not mend. Rejected at
global route; not routed.

Run 95: a repeater halfway along a moved driver's input, not finished
---------------------------------------------------------------------

Trial: after the moves, every cell but the moved drivers locked and
legalized once, then a BUFx6f halfway along each moved driver's input net
that is longer than 60 um. The moves and the legalization ran (73 cells,
at most 4.1 um displaced); the first ``insert_buffer`` had not returned
after 25 minutes, and the trial was stopped. No result; not in the flow.

Run 92: the clean run at f8e81ab
--------------------------------

``make signoff`` at f8e81ab, in a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - step
     - result (the tool's and the scripts' own lines)
   * - ``rfp_slice``
     - ``PASS build_rfp_slice 2545 s``; ``SIGNOFF PASS rfp_slice: 28
       passed``; floorplan, SLVT share, utilization, scan flush and clock
       tree pass; final database the same file as run 91's
   * - top, global route to ECO
     - the same databases as run 93 (``grt.odb`` and ``route.odb`` byte
       for byte), ECO ``setup SS -1.4 ps`` after 15 Vt swaps
   * - top, fix and final
     - ``slew fix: place14096/A at 336.9 ps on net req_pos\[171\]``, one
       repeater; ``route fix: 0 markers left``; ``vt swap: 15 cells
       swapped``; final ``SS: setup WNS -1.4 ps``, to_slice -1.4 ps, 48,704
       cells, 6,483.7 um2, SLVT 792 = 1.6%, router markers 0;
       ``PASS build_rfp 7702 s``
   * - ``rfp``
     - ``SIGNOFF OPEN rfp (not signed off): 28 passed; open: slack``:
       ``fail setup/func/SS: -0.001435 ns (at least 0),
       u_dispatch.req_bank[15]$_DFF_P_/QN to u_slice3/req_bank[15]; 1 of
       13920 endpoints miss``, the same in func_eco; hold +0.09 ps
   * - project scripts
     - floorplan, SLVT share, utilization, reset four-state, scan flush
       pass; clock tree passes: insertion 464.3 ps and skew 85.6 ps at SS,
       274.1 ps and 51.6 ps at FF (run 84's tree: 118.3 ps of skew at SS);
       ``FAIL flat_timing``: ``func SS setup: WNS -1.3 ps, TNS -3.6 ps, 4 of
       29952 endpoints negative``, on the same lane into
       ``u_slice3/g_bank[5].u_queue.g_entry[2].stored[16]``
   * - ECO revision, slice
     - ``PASS signoff_rfp_slice_eco 846 s``: the slice's revision signs off,
       its frozen check starting from the base's final DEF
   * - ECO revision, top
     - ``revision: 0 cells added, 0 resized, 261 moved; 342 nets to route
       again``, two pins without an access point routed again whole, 1
       marker; ``revision: 2 Vt swaps (0 taken back for hold), setup SS
       -16.7 ps, hold FF -0.4 ps``; port paths +133.5 ps (setup) and +15.4
       ps (hold, FF); ``SIGNOFF FAIL rfp_eco (not signed off): 29 passed;
       failed: slack``: setup -16.7 ps on ``u_dispatch.req_bank[15]`` to
       ``u_slice3/req_bank[15]`` (2 endpoints), hold -0.4 ps at FF on the
       scan shift ``u_probe_gen.u_hash_stage.out_data[76]`` to
       ``out_data[39]/SI``, the base's thinnest hold path (+0.1 ps there);
       frozen passes; flat timing fails (-16.5 ps at SS, -0.4 ps hold at FF)

The unit's skew is met for the first time on a top built from a clean
checkout: the window's gate balance (run 87) holds through routing. Every
check of the top but setup passes; the one miss is the lane of run 93's
diagnosis, and the Vt swaps stopped on it because every cell of the path
but its launching register was already SLVT, and registers were never
swapped (they sit on clock nets).

Run 96: register swaps in a trial ECO, stopped
----------------------------------------------

The ECO of run 93 again at 4 threads with registers allowed among the Vt
swaps. Stopped in its round's detailed route, since run 97 makes the same
change on run 92's own databases. No result.

Run 97: the ECO's register swaps
--------------------------------

Fix (``flow/eco_common.tcl``, ``flow/settings/rfp_eco.tcl``, cd05969). A
register or latch whose only clock net is at its clock input is a sink of
the tree, not part of it; where the settings allow it (the top's ECO), the
Vt swaps may take it. Clock buffers and clock gates are never swapped.

``make signoff`` at cd05969 in a clone beside the locked limits, on a copy
of run 92's build folder. The slice's ECO ran again (its inputs changed),
wrote the same database, and nothing after it in the slice ran; the top's
ECO wrote ``eco: vt swap, 26 cells to SLVT (0 taken back for hold), setup
SS 0.0 ps, hold FF 0.1 ps``: the two launching registers of
``req_bank[15]`` and ``req_bank[16]``, ``u_retire.entry_done[40]``, the
eight scan lockup latches of chain position 5, and the 15 cells of run 92.
Its final stage then stopped: ``vt swap: no u_dispatch.req_bank[15]$_DFF_P_
or no SDFHx1_ASAP7_75t_SL``. The swap file holds the database's name,
``u_dispatch.req_bank\[15\]$_DFF_P_``, and the final stage read each line
as a Tcl list, which took the backslashes out; no swapped cell before had
a bracket in its name. Fix (``flow/final.tcl``, a00a089): each line is read
as words. ``make signoff`` at a00a089 in the same clone then ran the
slice's final stage and its views again (the same database; the SPEF's
date changes the views' inputs) and the top's final stage on:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``rfp_slice``
     - ``PASS build_rfp_slice 778 s``; ``PASS signoff_rfp_slice 703 s``;
       every slice script passes
   * - top final
     - ``vt swap: 26 cells swapped``; ``SS: setup WNS 0.0 ps, hold WNS 0.0
       ps``, to_slice +14.0 ps, 48,704 cells, 6,483.7 um2, SLVT 803 =
       1.6%, router markers 0 (the route fix as in run 92: one slew
       repeater, 0 markers)
   * - project scripts
     - floorplan, SLVT share (1.65%), utilization, reset four-state, scan
       flush, clock tree (skew 85.6 ps, insertion 464.3 ps at SS) pass;
       ``PASS flat_timing``: setup 0.0 ps at SS, hold +0.1 ps at FF
   * - ``rfp``
     - ``SIGNOFF FAIL rfp (not signed off): 28 passed; failed: slack``, on
       one item: ``fail pending/*: nothing fails under the pending row
       rfp:slack: remove the row``; the other 72 slack items pass (setup 0
       ps, hold +0.09 ps at FF)

The pending row is removed at 905e067, and the sign-off command was run
again on run 97's build with that commit's pending file, in a folder of
its own:
``SIGNOFF PASS rfp: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (lock included; ``PASS  slack        72 of 72 items passed``; setup 0 ps, hold +0.09 ps at FF).

Run 97 is not a clean run: its build folder was run 92's. The slice's
databases it rebuilt are the same files, and the top's stages before the
ECO were not run again.
