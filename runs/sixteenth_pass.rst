Sixteenth pass: scan_en timed in shift, the STATUS read, and one layout for both
================================================================================

Runs 98 to 101 of the run table. Runs 98 and 99 are ``make signoff`` in
fresh clones with empty build folders, cloned beside the locked limits so
that the lock check compares them. Run 100 is a trial in a scratch clone on
run 99's clock tree database, at the flow's 8 threads. Run 101 is ``make
all`` at a later commit on a copy of run 99's build folder.

Two repairs went into one layout: ``STATUS.ins_busy`` reads 1 when an
install was in flight at any time since the previous ``STATUS`` read was
sampled (``rtl/rfp_regs.sv``, f5787f7), and ``scan_en`` is no longer held by
case analysis in ``shift``, so its paths to every SE pin and clock-gate test
enable are timed there (5dd2dfb). The layout stages free ``scan_en`` in
``func`` too, with its setup cut, so that its paths get hold repair.

Run 98: the base before the repairs, and scan_en on its slice
-------------------------------------------------------------

``make signoff`` at 8a1eedd, stopped once the slice's clock tree database
had been written. On that database, with ``scan_en`` free and the shift
constraints, ``scan_en`` missed hold by 31.6 ps at FF on the flow's
parasitics (43 ps at SS) on 10 of its 1,893 endpoints, the SE pins of
``install_row[2]`` to ``install_row[4]`` and
``g_bank[4].u_queue.g_entry[3].stored[29]``: nothing had repaired them,
since every stage held the pin at 0. Its functional setup read -404 ps
through a chain of 35 buffers (1.1 ns at SS), which the 4 ns budget of
``shift`` covers; the layout stages therefore cut its setup and repair its
hold.

A trial in a scratch clone, with the flow's ``free_scan_enable`` read after
the constraints in the tree, global-route, ECO and final stages, built the
slice again: at its tree stage ``scan_en`` hold read +27.8 ps at FF, and its
global route database was byte for byte the one that run 99 later wrote.
On its final database the sign-off command's timing group passed (setup
+12.3 ps, hold +1.96 ps), and ``scan_en`` read +32.1 ps of hold at FF and
+80.9 ps at SS on the extracted wires, none of its 1,893 endpoints negative,
and +4,633 ps of setup at SS in ``shift``.

Run 99: both repairs laid out
-----------------------------

``make signoff`` at 5dd2dfb. ``rfp_slice``: built in 4,017 s, ``SIGNOFF
PASS rfp_slice: 28 passed`` (setup +12.3 ps, hold +1.96 ps, cell area
3,774.8 um2, 55.566 mW), and the floorplan, SLVT share, utilization, scan
flush and clock tree scripts pass. At 9665101, on the same build folder
(every stage's inputs unchanged, so nothing was built again), the sign-off
command gives ``SIGNOFF PASS rfp_slice: 28 passed`` and ``SIGNOFF PASS
rfp_slice_eco: 29 passed`` with the same figures, and the slice's ECO
change count passes (0 of 30,569 cells changed).

The top, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 3,788 hold buffers; setup -5.1 ps at SS, hold 0.0 ps at FF
   * - global route
     - 631 span drivers sized up, 80 moved over their pins' column; setup
       -375.7 ps at SS (to_slice), -76.1 ps at FF, hold -34.2 ps at FF; 962
       GRT-0304 warnings (a moved driver's pin not covered by its net's
       guides)
   * - detailed route
     - 138 markers after 20 passes, in 3 h 07 min; the markers stand in the
       north band between x = 210 and 230 um, y = 230 and 260 um
   * - ECO, before
     - setup -378.9 ps at SS, hold -2.3 ps at FF, 131 slew misses
   * - ECO, round 1
     - repair on placement estimates: 359 cells resized, 11 pin swaps, -27.3
       ps by its own count; the whole reroute was stopped in its 17th pass
       (377 markers after the 16th, about 2 h 50 min into the stage) once
       the global route had changed
       (77ac1e0), so the round was never measured

The lanes. The worst path at global route runs from
``u_dispatch.lane_rank[6]`` through the moved driver ``place14354``
(BUFx12f, at x = 227.8 um over the pins' column) into
``u_slice1/req_rank[6]`` and on to ``u_slice3/req_rank[6]``: 373.2 ps of
wire and 1,121.6 ps of slew at slice 3's pin. The net's guides after the
global-route stage hold no M7: 152 boxes on M1 to M6 in the north band. Its
routed wires follow them: 351.4 um, 3.3 um of it on M7, the rest on M2 to
M6 round slice 1 through the channel at x = 162 um, and 12.8 kOhm in the
extracted net. Of the 80 moved drivers' nets, 7 have no M7 over the upper
slice (284 to 351 um of wire each); the other 73 cross it on M7. Every
moved net was rerouted in the stage's incremental global route after the
move, and that route's restore step reported the moved pins as uncovered
(GRT-0304).

Run 100: a fresh global route after the moves (trial)
-----------------------------------------------------

Trial, in a scratch clone on run 99's clock tree database: after the span
drivers move, the incremental session is closed and every net is routed
globally again from the new placement, before the setup repair that
follows the moves. The global route then gave no GRT-0304 warning, took 7
minutes more, and left no overflow:

.. list-table::
   :header-rows: 1

   * - global route
     - run 99 (5dd2dfb)
     - run 100 (trial)
   * - setup at SS
     - -375.7 ps (to_slice)
     - -50.1 ps (to_slice, ``u_dispatch.req_pos[63]`` to ``u_slice3``)
   * - setup at FF
     - -76.1 ps
     - 0.0 ps
   * - hold at FF
     - -34.2 ps
     - 0.0 ps
   * - GRT-0304 warnings
     - 962
     - 0
   * - cells, SLVT
     - 49,181, 782 (1.6%)
     - 49,180, 805 (1.6%)

Its worst lane reads 99.0 ps of wire and 297.6 ps of slew at slice 3's
pin, the kind of miss that the ECO mended on run 92 (-18.0 ps before it).
The trial was judged at global route. Its detailed route had left 135
markers after 17 passes (about 2 h 30 min) when this record was written,
where run 99's had left 223 after as many; it had not ended.

The scan_en cuts in shift
-------------------------

The shift constraints give ``scan_en`` the tester's 4 ns on ``clk`` and on
``apb_pclk``, and cut the copy on each clock where it reaches the other
clock's registers. At 5dd2dfb the cuts were written ``-through [get_ports
scan_en]``. The timer took them: on run 99's tree database without them,
the clk copy reached the 99 SE pins of ``apb_pclk``'s registers and read
-3,737 ps against the crossing's 888 ps bound at
``u_apb.apb_prdata[0]``, and the apb_pclk copy reached 5,868 scan enables
of ``clk`` and read -3,556 ps at ``u_apb.ack``; with them, each of those
two pins was reached by its own clock's copy alone. But the
sign-off command's exception audit finds a path from a clock through an
input port to none, and its early run on the top's synthesized netlist and
on run 99's tree database failed: ``2 of 16 exceptions match no path in
any mode``. Through the port net's load pins the audit found none either.
At 9665101 the cuts named the other clock's scan enables with ``-to`` (the
SE pins of its registers and, for ``clk``, the slices' ``scan_en`` pins),
which nothing but ``scan_en`` drives: the exception check passed in both
early runs and the flat timing check read the constraints without a
warning. That list left out the test enables of the 72 clock gates, all on
``clk``: on run 101's global-route database the apb_pclk copy reached them
under the crossing's 888 ps bound and read -6,566.5 ps at SS. The next
commit adds each clock gate's test enable to the list of the clock at its
CLK pin. With it, on the same database (estimates from the global routes),
``scan_en`` in ``shift`` reads:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - negative endpoints
   * - setup at SS
     - +1,793.1 ps (``u_slice3/scan_en``)
     - 0 of 6,039
   * - hold at FF
     - +16.7 ps (``u_retire.u_counters.count_hits[239]`` SE)
     - 0 of 6,039
   * - hold at SS
     - +44.4 ps
     - 0 of 6,039

The exception check passes in the early runs on the synthesized netlist
and on run 101's global-route database, and the flat timing check reads
the constraints on the slice and top netlists without a warning. Its
path to the clock gates runs through a chain of 90 buffers that the
layout's slew repair built (3.3 ns at SS), which the tester's 10 ns
shift period covers. The crossing item stays open: the command asks every
path between two clocks that it takes as unrelated to keep a bound within
0.888 ns, and a cut removes it (pending row
``rfp:constrained:crossings/shift``).

Run 101: the new global route in the flow
-----------------------------------------

``make all`` at 77ac1e0 on a copy of run 99's build folder. The slice's
global-route stage ran again, since its script had changed, and wrote the
same database byte for byte, so nothing after it ran. The top's global
route wrote the same database byte for byte as run 100's: setup -50.1 ps
at SS, 0.0 ps at FF, hold 0.0 ps at both, 49,180 cells, 805 of them SLVT
(1.6%), no GRT-0304. The sign-off command's early run on that database:
``SIGNOFF PARTIAL``, the lock, placement, exceptions and SDC checks
passing and the constrained check open on the crossing item alone. Its
detailed route was stopped at once, since run 100's, on the same
database, had started 38 minutes earlier; neither could end before this
record was written.
