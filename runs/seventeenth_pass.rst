Seventeenth pass: the repaired top routed, and where its router spends its time
================================================================================

Runs 102 to 104 of the run table. Run 102 is ``make all`` at 7495710 on
run 101's build folder, at the flow's 8 threads. Runs 103 and 104 are
trials of an ECO that routes only the nets that its repair touches, in
scratch clones on copies of routed databases; their code is not in the
tree (see below).

Run 102: detailed route of the repaired top
--------------------------------------------

Every stage up to the top's global route was up to date (same inputs as
run 101), so the run began with the top's detailed route on run 101's
global-route database, which is run 100's byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 3 h 22 min; the router's count after each of its 20 passes is run
       100's (31,954 after the first, 148 after the 15th, 57 after the
       20th); its report holds 34 markers (``detailed route: 34 markers
       left``)
   * - ECO, before
     - ``eco: before, setup SS -117.0 ps, hold FF -3.3 ps, hold SS 15.4
       ps, 108 slew misses``
   * - ECO, round 1
     - slice branch: 2 delay buffers added, 2 taken out; ``RSZ-0038
       Inserted 68 buffers in 76 nets``, 16 slew misses left on
       estimates; 114 cells resized (10 of them Vt), 7 pin swaps, 69 hold
       buffers; ``241 cells new, resized or moved``; ``838 clock nets keep
       their wires``; the whole reroute stopped after 14 passes (142
       markers, 1 h 29 min of routing), before the round was measured

``runs/rfp_route.png`` is this routed top, drawn by
``scripts/layout_picture.py`` from a DEF written out of its ``route.odb``.

The markers. 31 of the report's 34 markers stand in one patch of the north
band, x = 215 to 240 um and y = 240 to 265 um, above slice 1 (the other
three are M6 markers near x = 160, y = 200 um). Run 99's 138 markers, on a
different global route of the same placement, stood in the same patch. It
is the same patch in which the router's last passes run almost on one
thread: after the 15th pass each pass took 7 to 29 minutes with the cpu
time close to the elapsed time, while the first passes used all eight.

The patch, counted on run 102's routed database against other windows of
the band of the same size (20 x 22 um, cells counted by their origin):

.. list-table::
   :header-rows: 1

   * - window (um)
     - cells
     - utilization
     - pins per um2
     - clock nets
     - clock buffers
     - clock gates
   * - x 215-235, y 240-262 (markers)
     - 1,979
     - 0.59
     - 25.1
     - 251
     - 93
     - 45
   * - x 195-215
     - 1,910
     - 0.55
     - 24.2
     - 152
     - 52
     - 0
   * - x 235-255
     - 1,971
     - 0.58
     - 25.0
     - 197
     - 55
     - 16
   * - x 150-170
     - 1,735
     - 0.57
     - 20.8
     - 37
     - 20
     - 0
   * - x 100-120
     - 1,937
     - 0.51
     - 23.3
     - 20
     - 7
     - 0

The patch holds the retire window's clock gates with their gated trees:
six to twelve times the clock nets of the band elsewhere, at the band's
highest pin density. The tree routes on M4 to M7, so every clock pin there
climbs from M1 through M2 and M3 beside the cells' own pins. That the
gated trees cause the slow tail is a reading of these counts; no layout
with fewer clock nets there has been routed to test it.

Routed timing before the ECO. The project's flat timing check was run on
the routed top's netlist (written from ``route.odb``) with the ECO stage's
extraction of it (``eco_before.spef``) and the slice's final netlist and
parasitics under each copy:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - -113.9 ps, 310 of 29,957 endpoints negative
     - +14.4 ps
   * - func FF
     - +82.0 ps
     - -3.3 ps, 5 of 29,745 negative
   * - shift SS
     - +567.2 ps
     - +14.4 ps
   * - shift FF
     - +723.2 ps
     - -3.3 ps, 5 of 43,384 negative

These are the misses that the ECO repairs. ``scan_en`` alone in ``shift``
(paths from the port, in a scratch sta session with the same views):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - endpoints
   * - SS
     - +1,868.7 ps
     - +70.6 ps
     - 13,607, none negative
   * - FF
     - +3,619.7 ps
     - +35.6 ps
     - 13,607, none negative

The ECO's whole reroute read 34,071 markers after its first pass, 941 after
its seventh and 142 after its 14th (1 h 29 min of routing), about as fast
as run 99's (377 after 16 passes). It was stopped there, after 14 of its
20 passes, so that this record could land: the round was never measured,
no ECO database was written, and the top's route fix, final stage,
sign-off and ECO revision did not run.

Runs 103 and 104: an ECO that routes only the touched nets (trials)
-------------------------------------------------------------------

A whole reroute of this top takes as long as its detailed route, since it
meets the same patch. The ECO revision routes only the nets that it
touches on the routed top (run 97: 342 nets, 1 marker), so the ECO's round
was tried the same way: the nets of each new, moved or resized cell (a Vt
twin keeps its layout and touches nothing), each net whose pins changed,
and the nets of the routed database's markers lose their wires and are
routed again, the rest kept; a pin without an access point (DRT-1231)
reruns the stage with its net routed whole, as the route fix does. With
that code the slice's ECO, which keeps its whole reroute, wrote the same
database byte for byte (MD5 ``abf4e658...``).

Run 103, on run 99's routed database (138 markers): 672 nets (241 cells,
21 more whose pins changed, 127 more in the markers). The first try
stopped in its second pass on DRT-1231 at
``u_retire.entry_done[12]$_SDFF_PN0_/SI``; the second routed that net
whole too. Against the whole reroute of the same round (run 99's ECO):

.. list-table::
   :header-rows: 1

   * - pass
     - touched nets (run 103, second try)
     - whole (run 99's ECO)
   * - 1
     - 17,216
     - 35,693
   * - 4
     - 3,013
     - 3,117
   * - 8
     - 1,677
     - 1,129
   * - 11
     - 1,301
     - 623
   * - 13
     - 1,058, after 2 h 00 min of routing (and 18 min in the first try)
     - 463, after 1 h 25 min

It was stopped after its 13th pass: from the eighth pass on it fell
behind the whole reroute, and its passes grew longer. It shared the
machine with run 102's detailed route and the slice's check; how run 99's
ECO shared it was not recorded, so its times compare only roughly.

Run 104, on run 102's routed database (34 markers), beside run 102's own
ECO: 594 nets (236 cells, 15 more whose pins changed, 34 more in the
markers). The two ran side by side from the same start:

.. list-table::
   :header-rows: 1

   * - pass
     - touched nets (run 104)
     - whole (run 102's ECO)
   * - 1
     - 12,045
     - 34,071
   * - 4
     - 1,923
     - 2,696
   * - 7
     - 992
     - 941
   * - 10
     - 637
     - 541
   * - 13
     - 205, after 1 h 19 min
     - 190, after 1 h 20 min

From the seventh pass on the two kept within 130 markers of each other, and by
the 13th the touched round was no faster. Its 14th pass had run 26
minutes without ending, where the whole reroute's took 9, when both were
stopped.

Neither trial gave a reason to change the flow, so the code was taken out
again, and the top's ECO keeps its whole reroute.
