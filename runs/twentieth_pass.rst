Twentieth pass: the top's sign-off misses from a clean checkout, and the lane under both
=========================================================================================

Runs 110 and 111 of the run table. Run 110 is ``make signoff`` at 3104a0c
from a clean checkout on two other machines; of it only its sign-off
summary lines for the top are at hand, quoted below, and neither its build
folder nor its logs. Run 111 is ``make all`` at 3104a0c in a fresh clone
with an empty build folder on this machine (15 cores), at the flow's 8
threads, from 01:00.

Run 110: the top's sign-off from a clean checkout
-------------------------------------------------

``make signoff`` ran the whole flow, the top's ECO, route fix and final
stage included, and the sign-off command on the top. The items that failed
outside the pending list, on both machines alike, were these (the
command's own lines):

.. code-block:: text

   rfp:electrical:slew/func/SS: 4 pins over; worst _41272_/B 0.6538 ns (at most 0.32), slew_fix_222086/A 0.6363 ns (at most 0.32)
   rfp:electrical:slew/func/TT: 3 pins over; worst _41272_/B 0.6231 ns (at most 0.32), slew_fix_222086/A 0.5775 ns (at most 0.32)
   rfp:electrical:slew/func/FF: 2 pins over; worst _41272_/B 0.6073 ns (at most 0.32), slew_fix_222086/A 0.5474 ns (at most 0.32)
   rfp:electrical: 6 more items fail
   rfp:slack:setup/func/SS: -0.13164 ns (at least 0), u_slice0/rsp_valid[5] to u_retire.g_entry[34].hit[5]$_SDFF_PP0_/D; 100 of 13924 endpoints miss, by 4.74 ns in all
   rfp:slack:setup/func_eco/SS: -0.13164 ns (at least 0), u_slice0/rsp_valid[5] to u_retire.g_entry[34].hit[5]$_SDFF_PP0_/D; 100 of 13924 endpoints miss, by 4.74 ns in all

The command lists a check's items in the order slew, then capacitance,
for func, shift and func_eco in turn at SS, TT and FF (the slice's report
of run 111 shows that order). Since the three func slew items came first
and one after the other, the func capacitance items passed, and the six
more items are the slew items of shift and func_eco, whose lines are not
at hand. Hold passed at every corner: no hold item is among the failures.
What the project's own scripts and the ECO revision's sign-off gave in
that run is not at hand.

These misses stand in the pending list with these figures
(``rfp:electrical:slew/*``, ``rfp:slack:setup/func/SS`` and
``rfp:slack:setup/func_eco/SS``).

Run 111: the flow again, and where the misses come from
-------------------------------------------------------

The stage stamps give: slice synthesis 01:01, placement 01:04, clock tree
01:09, global route 01:13, detailed route 01:25 (no marker left), ECO and
route fix 01:42, final database 01:44, views 02:00; top synthesis 02:02,
placement 02:07, clock tree 02:15, global route 02:53.

The slice: ``signoff run signoff/rfp_slice.toml -j 6`` on this build gave
**SIGNOFF PASS rfp_slice: 29 passed** (version 1.6d of the command counts
29 checks where 1.5 counted 28), with run 99's figures: setup +12.3 ps,
hold +1.96 ps at FF, 30,569 cells, 3,774.8 um2, 55.6 mW. A first run,
started before the slice's GDS was written, failed on DRC and LVS for the
missing file alone; it does not count.

The top to its global route came out as runs 101, 105 and 109: tree stage
-5.1 ps at SS, global route -50.1 ps at SS, 49,180 cells, 80 lane drivers
moved. Its detailed route ran from 02:53 to 05:22 (2 h 29 min) and left 34
markers, with the counts of runs 100, 102 and 109 after each pass (31,954
after the first, 327 after the 12th, 148 after the 15th), and its
``route.odb`` is run 109's file (MD5 ``f48a8b4f...``). ``make all`` was
stopped as its ECO began, since the ECO's whole reroute could not end
before this record landed; the route fix's test below used the machine
instead.

The sign-off command's early run on the top's global-route database
(``--early build/rfp/grt.odb``, version 1.6d) was run again for the
'tool:' row on ``scan_en``'s crossing in shift: it reads the same item as
before (``crossings/shift``: no bound on the paths from clk to apb_pclk's
SE pins and back, 97 and 5,938 more), so the row stays.

The global route's repair
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's log, in order:

.. list-table::
   :header-rows: 1

   * - step
     - worst setup at SS (the resizer's own line)
   * - first setup repair, slices' output arcs derated 1.15, 10 ps margin
     - -96.3 ps over 552 endpoints to 0.0 ps (10 buffers removed, 55
       added, 267 resized, 15 pin swaps)
   * - lane drivers sized (631) and moved (80), every net routed globally
       again, second setup repair (sizing, pin swaps, buffers, Vt)
     - -108.2 ps over 235 endpoints to -12.5 ps (17 left)
   * - hold repair
     - 318 hold buffers
   * - the stage's report, derate back at 1.05, no margin
     - -50.1 ps, to_slice; from_slice -28.9 ps; 376.7 ps in all

Worst to_slice path: ``u_dispatch.req_pos[63]`` to ``u_slice3/req_pos[63]``.
Its span net (``net13604``) is driven by a BUFx12f at x = 226.0, y = 231.5
um, above ``u_slice1``'s pin at y = 228.6 um, and reaches ``u_slice3``'s
pin at y = 109.3 um in the same column: 122 um apart, but its guides hold
103.7 um of M6 (box extents) beside its M7, and the pin reads 297.6 ps of
slew and 99.0 ps of wire delay.

The lane under both misses of run 110
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 111's global-route database, ``u_slice0/rsp_valid[5]`` (the
top's ``ret_valid[20]``; the pin at x = 128.5, y = 228.6 um, on slice 0's
edge under the band) drives only ``place14712``, a BUFx3 3.5 um above it.
Its output net ``net14711`` carries the lane 121 um east along the band's
south row to two loads at x = 249.6 um: ``_41272_/B`` (AND2x2, where the
lane's valid meets its tag decode) and ``_40835_/A`` (INVx1). ``_41272_/B`` is run 110's worst slew pin, and the setup
path of run 110's worst miss runs through it: ``u_slice0/rsp_valid[5]``,
``place14712``, ``_41272_``, ``_41275_`` (AND3x1, fanout 9), then the
entry's update logic into ``u_retire.g_entry[34].hit[5]``. On the placement
estimates of the same database that path has +173.2 ps.

So one lane net of 121 um, driven by a BUFx3, carries both misses of run
110: its far pin ``_41272_/B`` reads 0.65 ns of slew on the final wires,
and the path through it misses by 131.6 ps. On the routed top before the
ECO (run 111's ``route.odb``, the test below), no pin of ``net14711`` is
over the limit, while ``_41272_/A`` on ``net14727``, the same gate's other
input, is (423.6 ps); so the final wires of run 110 are those of the ECO's whole reroute and
the route fix. The second pin over the limit,
``slew_fix_222086/A``, is the input of the route fix's second repeater,
which the fix stage adds where a pin stands over the limit; its net in run
110 is not at hand.

The route fix measures its own result
-------------------------------------

The route fix stage extracted the ECO's database once, gave each pin over
the limit a repeater halfway to its driver, routed the split nets and the
markers' nets, and read nothing again: the repeaters' nets and the nets
that they shortened were judged on placement estimates alone (``slew fix:
0 pins over the limit with the new nets on their placement estimates``),
and the next reading of them was the sign-off command's.

Fix (``flow/route_fix.py``, ``flow/route_fix.tcl``, ``flow/slew_fix.tcl``,
118327a).
Once the rounds have routed a pass's split nets, the slew fix runs again on
their database, extracted anew; while pins stand over the limit it adds
repeaters again, and its split nets are routed in rounds of their own, up
to three passes of the slew fix in all. A pass starts from a database whose
blocks' edge strips the rounds have taken off, so its repair shuts them
again ahead of its global route, as the global-route stage does, and the
first round of the pass takes them off again (``FIX_STRIPS``), where only
the stage's round 1 took them off before. Where the first pass mends nothing, the stage
runs as before.

Checks of the change, in a scratch clone (4 threads, settings changed for
the test only):

* The slice has no slew fix and no pin over its limit, so for the test its
  settings named ``BUFx4f_ASAP7_75t_L`` as the fix's buffer and its
  constraints a 290 ps slew limit, under which the slice's ECO database
  (run 111) has 52 pins over. The stage's first pass gave them 52
  repeaters on four nets (input buffers of 15 to 17 loads), its round
  routed the 104 split nets with no marker left, and the second pass read
  the routed wires anew: ``slew fix: 0 pins over the limit on the
  extracted wires``, so the stage ended there (12 min in all). A first
  try with a weaker driver swapped onto two long nets was not a test: the
  smaller cell's pins lay off the routed wires, and the extraction left
  the drivers out of those nets.
* The slice's test also stopped once, in the route fix's check for shorts
  against a block, which reads the level's gcell size before it looks for
  a short; only the top's settings give one. The test set it. The slice's
  own route fix routes nothing, since its route and ECO leave no marker
  and no pin over the limit, so the flow does not meet it; it is listed
  in the README's open work.
* The strips: on run 111's global-route database of the top, the route
  fix's removal took 8 strips of 8 expected, ``shut_block_edges`` then
  made 8 again, and the removal took those 8 again and left no other
  obstruction.

The passes on the routed top, before its ECO (test)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ECO database of the top exists here, so the stage at 118327a was run
in a scratch clone, at the flow's 8 threads, on a copy of run 111's
``route.odb`` standing in for the ECO's database (the ECO's repair not
made). Its first pass read the extracted wires as the ECO's measure does:
``setup SS -117.0 ps, hold FF -3.3 ps``, and 108 pins over the limit, up
to 537.5 ps, 31 of them on one net (``net12472``) and 13 on another.
Among them is ``_41272_/A`` at 423.6 ps, the decode gate's other input, on
``net14727``, a lane net of the same row driven from x = 125.0 um. The pass
gave the 108 pins 108 repeaters and read none over the limit on placement
estimates (setup -59.6 ps on them). Its first round took the 8 edge strips
off and routed the 216 split nets with the 34 markers' nets:
9,707 markers after its first pass, 545 after its eighth, 408 after its
12th and 378 after its 13th, about 57 min in, when the test was stopped so
that this record could land. The round did not end, and the second pass did not run. This test
says only that the stage runs on the top through its first round's
routing; whether the passes end with no pin over the limit there, on this
database or on an ECO's, is not known.
