Ninth pass: the top on the measured views, and the sideband SRAM's pin edge
===========================================================================

Run 71 of the run table, from its ECO on, and sessions read on its
databases.

Run 71's ECO
------------

Run 71's ECO (one round, as the top's settings ask) started from -67.4 ps
extracted at SS with 14 slew misses. With the touched nets estimated on
their placement again after the slice-branch balance took one delay buffer
out, its round repaired to one slew miss, changed 271 cells and rerouted the
whole top, which the router left with 23 markers after 20 passes:

.. code-block:: text

   eco: before, setup SS -67.4 ps, hold FF 2.5 ps, hold SS 11.0 ps, 14 slew misses
   eco: round 1, 271 cells new, resized or moved
   eco: round 1, detailed route, 23 markers left
   eco: round1, setup SS -35.4 ps, hold FF 4.7 ps, hold SS 10.6 ps, 3 slew misses
   eco: vt swap, 304 cells to SLVT (0 taken back for hold), setup SS 0.0 ps, hold FF 4.7 ps

Of the 23 markers, 15 stood on M6 over the low sideband SRAM
(``u_retire.u_side_low.u_ram``, x = 274.56 to 282.92 um), up to 3 um inside
its west edge (6 shorts between signal nets and 9 end-of-line keep-outs);
6 at slice 1's west edge, on two nets (``scan_lockup_4_4_q``, 5 of them,
and ``net16113``); one M3 spacing to a VSS rail in the band; and one M4
short between ``apb_pwdata[17]`` and VSS at the die's west edge.

The route fix on run 71
-----------------------

The route fix stage, as it stood, took the 8 strips off and routed the 16
signal nets of those markers again, and its router stopped 2.6 minutes into
its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatch.lane_rank\[16\]$_SDFF_PP0_/SE does not have access point

The pin is a scan-enable pin of a net (``net16987``) that no marker named,
33 um from the nearest marker. Its access points were in the database, one
preferred point on each of the cell's signal pins, and the router's pin
access, run again on the ECO's database in a session of its own, changed
none of the 160,074 preferred points. So the router found no access point
for the pin only while taking up a net whose wires it had kept elsewhere;
why was not found, since the router's source is not on this machine. Its
error names the pin only in the log.

Two ways of going on were run:

* routing again in the same session, with the pin's net stripped too: the
  second detailed_route did not build its shape query again (no DRT-0033
  lines in its log) and began its first pass at the 118 markers where the
  stopped one had been. After 9 passes 144 markers stood, 44 of them M6
  shorts, and the run was stopped;
* a new process for the round, from the ECO's database, with the pin's net
  stripped before the router starts. It went past that point.

The stage is now one round a process, run by ``flow/route_fix.py``, which
reads the router's error in the round's log, adds the pin to the round's
list and runs the round again from its start, at most 8 pins a round and
never twice for one pin. On run 71 the round went from 23 markers to 182
after its first pass and to 11 after its twentieth; the stage ran twice,
once in a scratch folder and once under ``make signoff``, and wrote the
same database byte for byte. Two ways on from those 11 were tried and not
kept:

* a second round on the 17 nets of the 11 markers: 232 markers after its
  first pass and 26 after its sixth, where it was stopped;
* the first round with, besides the markers' nets, every net whose guides
  pass within 0.5 um of a marker on its layer or the next (196 nets more):
  1,958 markers after the first pass and 89 after the eighth, 30 of them
  M6 shorts, where it was stopped.

The 11 markers left are shorts, all on M6:

.. code-block:: text

   Short  _06230_ / _10728_                                  (276.149, 252.224) M6
   Short  _13460_ / u_retire.g_entry[40].u_clock_gate.enable (276.901, 252.416) M6
   Short  _38033_ / _38267_                                  (275.509, 251.392) M6
   Short  _38033_ / net12633                                 (276.469, 251.392) M6
   Short  clknet_1_1__leaf_u_retire.g_entry[43].entry_clk / net13277
                                                             (275.317, 251.328) M6
   Short  net16620 / net14995                                (274.405, 252.160) M6
   Short  net12633 / net12364                                (276.277, 251.008) M6
   Short  side_data[54] / net15022                           (274.453, 253.824) M6
   Short  net13354 / net12226                                (275.637, 248.000) M6
   Short  VDD / scan_lockup_4_4_q and u_slice1 / scan_lockup_4_4_q
                                                             (162.540, 169.408) M6

Nine are over the low sideband SRAM or at its west edge, between y = 248.0
and 253.9 um; the last two are one wire of ``scan_lockup_4_4_q`` at slice 1's west edge,
where its M6 segment runs 0.45 um into the slice's obstruction and over
the slice's M6 VDD strap (slice y = 49.89 to 50.18 um) to reach an M7
track over the slice. Its net runs from a buffer in the channel west of
slice 1 (x = 159.0 um, y = 170.9 um) to a lockup latch north of it (x =
173.0 um, y = 232.7 um).

Why the low sideband SRAM's west edge
-------------------------------------

The sideband SRAM's abstract (``fakeregfile_64x64``, 8.36 by 28 um) puts
all 208 signal pins on its west edge, on M4, 0.096 um apart from y = 0.096
to 25.73 um: read data, write data, read and write addresses, the write
mask, the enables and the two clocks, in that order from the south. It
obstructs M1 to M3 whole and M4 from 0.1 um in, so every pin is reached on
M4 from the west, and over the SRAM M5 and M6 are the only layers the top
can cross it on, M6 the only horizontal one. The floorplan puts the two
sideband SRAMs at the east end of the band, pins facing west to the retire
logic, the low one at x = 274.56 um and the high one 8 um east of it,
with the 15 um column for the result registers east of both.

Run 71's ECO database shows where the SRAMs' nets go (a session reading
the ECO database; each SRAM pin's other cells, tie cells left out):

.. list-table::
   :header-rows: 1

   * - 
     - low SRAM (x 274.56 to 282.92 um)
     - high SRAM (x 290.92 to 299.28 um)
   * - read data, 64 nets
     - 128 loads east, at x = 303.2 to 310.7 um (the result column)
     - 128 loads east, at x = 302.9 to 311.5 um
   * - write data, 64 nets
     - 22 drivers west, 14 over the SRAM's span, 28 east
     - 19 west, 10 over, 35 east
   * - addresses, enables and clocks
     - 21 west, 32 east
     - 41 west, 15 over, 12 east
   * - write mask, 64 pins
     - 64 tie cells, in a column at x = 271.9 to 272.3 um
     - 64 tie cells

So the read data of both SRAMs, and about half of their write data, leave
the west pin edge and turn back east over the SRAMs on M6 to the result
column; the low SRAM's read data cross both. The markers stand beside the
low SRAM's last write-data pins, its addresses and its first write-mask
pins (y = 248.0 to 253.9 um), next to the tie cells' column. Sideband SRAMs whose pins face the result
column (mirrored, ``MY``), or a wider gap on their pin side, would take
those nets off M6 over the SRAMs; that is a floorplan change, so the top
would be built again from its floorplan, and it was not tried in this pass.

Run 71's final database and make signoff
----------------------------------------

The final stage made the ECO's 304 Vt swaps on the route fix's database.
Its own timing (the flow's session, both corners, its extraction) met setup
and hold, the worst setup class at SS being the slices' outputs at 0.0 ps
and their inputs at +2.9 ps; 11 router markers were left. The run's
databases were copied into the build, and ``make signoff`` ran on them
(commit 7fa34f1): the slice's stages were up to
date but for the route fix, which copied its database again byte for byte,
and the top's route fix ran again and wrote run 71's database byte for byte
(same SHA-256), so every later stage was up to date.

.. list-table::
   :header-rows: 1

   * - check
     - run 69 (old views)
     - run 71 (measured views)
   * - ``signoff run``, rfp_slice
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks (the same databases)
   * - ``signoff run``, rfp
     - SIGNOFF PASS, 29 checks (on optimistic views)
     - SIGNOFF FAIL: 26 passed; routing, LVS and electrical failed
   * - setup at SS, sign-off
     - 0 ps (scan lockups)
     - 0 ps (scan lockups)
   * - hold, sign-off
     - +2.0 ps
     - +1.3 ps
   * - flat timing, func at SS (setup) and FF (hold)
     - -48.3 ps on 1,694 endpoints; hold +2.0 ps
     - **met**: 0.0 ps at a scan lockup, none of 29,952 endpoints negative;
       hold +1.3 ps at FF (+11.5 ps at SS); shift met at both corners
   * - routing and LVS
     - no marker; LVS passes
     - 11 M6 shorts (above); LVS finds 8 shorts, the same wires
   * - electrical
     - passes
     - 3 pins over the 320 ps slew limit at every corner
   * - clock insertion and skew, flat
     - 463.2 and 77.7 ps at SS, 276.9 and 52.8 ps at FF
     - 437.5 and 82.8 ps at SS, 262.0 and 58.3 ps at FF
   * - power, IR drop
     - 261.9 mW, 1.71%
     - 261.8 mW, 1.71% (VDD; VSS 1.63%)
   * - cells, area, SLVT
     - 48,405, 6,313.5 um2, 0.90%
     - 48,233, 6,288.5 um2, 0.96%

The measured slice views did what the eighth pass built them for: the top
built on them meets setup in sign-off's timing and in flat timing alike,
and flat timing, which had failed since it was first run, passes in both
modes and both corners.

The three slew pins are on long wires whose drivers the ECO's slew repair
judged on placement estimates:

.. code-block:: text

   wire16912/A   362.6 ps at SS  net16912, 112 um from a BUFx6f in the band down
                                 across slice 1 to the repeater below it
   place14011/A  360.1 ps        req_pos[112], 113 um from an INVx4 (SLVT)
   place14130/A  356.5 ps        req_pos[152], 108 um from an INVx3 (SLVT)

What is open
------------

* Routing and LVS: the 9 shorts over the low sideband SRAM come from its
  pin edge and where its nets go; the route fix cannot clear them by
  routing the nets again, alone or with their neighbours. The next pass
  builds the top from a floorplan whose sideband SRAMs face their pins
  toward the result column, judged at global route by the congestion over
  the SRAMs and then at detailed route. The short at slice 1's west edge is
  one wire that the router ran into the slice's obstruction to reach an M7
  track over the slice; it stood after the ECO's route and after the route
  fix, and was not traced further.
* Electrical: three slew pins, to be mended on the routed database by a
  scripted stage (a larger driver, or a repeater on the request lanes in
  the band), which does not exist yet.
* The sign-off command's own verdict on the top is therefore SIGNOFF FAIL
  on this pass's databases. The three checks now stand in the pending list
  with these reasons; a ``signoff run --only routing,lvs,electrical`` on the
  same databases read all three as open (SIGNOFF PARTIAL, as any ``--only``
  run ends). The whole run was not repeated with the rows in place.

Trial 74: the sideband SRAMs mirrored
-------------------------------------

Trial 74 builds the top from its floorplan in a scratch folder, at 8
threads, with this pass's flow files but for one change in the floorplan
script: both sideband SRAMs placed ``MY``, at the same outlines, so that
their pins face east (the low SRAM's into the 8 um gap, the high SRAM's into
the result column). It is not in the flow: the floorplan check still asks
for the pins to face west, as the plan's floorplan section has it.

At placement the SRAMs' nets sit on their pin side (a session reading the
placed database, tie cells left out):

.. list-table::
   :header-rows: 1

   * - 
     - low SRAM, pins at x = 282.92 um
     - high SRAM, pins at x = 299.28 um
   * - read data, 64 nets
     - 128 loads east, x = 302.6 to 310.7 um
     - 128 loads east, x = 304.2 to 311.5 um
   * - write data, 64 nets
     - 39 east, 25 over the SRAM's span within 1.4 um of the pins, none west
     - 37 east, 27 over
   * - addresses and enables
     - 5 west, 69 east or over
     - 27 west, 40 east or over

The low SRAM's read data still cross the high SRAM, now from the gap
rather than from the low SRAM's far edge, and nothing turns back over the
SRAM it leaves.

.. list-table::
   :header-rows: 1

   * - 
     - run 71 (pins west)
     - trial 74 (pins east)
   * - placement, setup at SS
     - 0.0 ps
     - -12.2 ps (slice inputs)
   * - clock tree, setup at SS
     - -2.4 ps
     - -4.3 ps (slice inputs); hold met
   * - first global route: passes to no overflow
     - 19
     - 12
   * - first global route: M6 demand
     - 152,543 of 436,280
     - 146,542 of 436,280
   * - first global route: all layers
     - 1,047,372
     - 1,041,567

Its global-route stage ran to its end (the same stage and settings as run
71's). Read from the two global-route databases, the guides' demand over
and beside the SRAMs, as guide area over the region's area on each layer
(a session reading the guides of every signal and clock net):

.. list-table::
   :header-rows: 1

   * - region
     - run 71, M5 / M6
     - trial 74, M5 / M6
   * - over the low SRAM
     - 1.96 / 7.20
     - 1.59 / 5.61
   * - 4 um west of the low SRAM
     - 4.55 / 5.60
     - 3.15 / 5.33
   * - 4 um east of the low SRAM (the gap)
     - 3.16 / 4.47
     - 3.07 / 4.46
   * - over the high SRAM
     - 1.24 / 3.53
     - 0.23 / 2.86

M6 over the low SRAM, where run 71's shorts stand, carries 22% less. But
the global route's timing came out worse: -40.6 ps at SS with -5,483 ps of
TNS (run 71: -8.6 ps and -8.6 ps), the worst path inside the probe stage
(``u_probe_gen.u_probe_stage.out_data[3]`` to ``out_data[189]``), far from
the SRAMs, launched from a leaf 54 ps later than its capture; the latest
register clock arrival is 473.4 ps against run 71's 447.9 ps. That is the
placement's and the clock tree's different draw in the band's middle, not
the SRAMs, and the ECO took run 71 from -67.4 ps to 0 ps; whether it can
here, and whether the mirrored SRAMs clear the shorts, is judged at
detailed route. The trial's databases to its global route stand in the
scratch folder; the change goes into the flow, with the floorplan check and
the plan's floorplan section, only if its routed result is the better.
