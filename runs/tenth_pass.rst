Tenth pass: the last slew misses, the short at slice 1's edge, and trial 74 routed
==================================================================================

Runs 74 to 77 of the run table. Runs 75 and 76 are sessions on a scratch
copy of run 71's databases; run 77 is ``make signoff`` on the build folder,
whose top stages from the floorplan to the ECO are run 71's.

The slew misses on run 71's routed top
--------------------------------------

Run 71's final top kept three pins over the 320 ps slew limit, read on its
final parasitics at SS:

.. code-block:: text

   wire16912/A                           320.00  362.61  -42.61 (VIOLATED)
   place14011/A                          320.00  360.09  -40.09 (VIOLATED)
   place14130/A                          320.00  356.54  -36.54 (VIOLATED)

* ``net16912`` is a leg of the scan enable to slice 3, between two BUFx6f
  repeaters at (197.1, 229.8) in the band and (197.1, 117.7) in the
  channel between the slice rows. The pins stand 112 um apart across slice
  1, where no buffer can stand and the slice obstructs M1 to M6; the wire
  runs on M2 to M6 round the slice through the vertical channel, about
  192 um. The net is untimed in the ``func`` mode, so only its slew binds.
* ``req_pos[112]`` and ``req_pos[152]`` are request lanes to slice 3,
  driven by an INVx4 and an INVx3 (SLVT) in the dispatch fence over 113 and
  108 um of band to the BUFx3 that takes each lane down over slice 1. Their
  slack at SS was +6.3 and +17.2 ps, with the far buffer's delay at 185 and
  190 ps on its slow input.

``repair_design``, run on the ECO database with its extracted wires read
over placement estimates (run 75), reported 2 slew violations and inserted
nothing: it buffers along a Steiner tree of the pins' straight-line
distance, on which these nets are short enough.

So the route fix stage now begins with a slew fix (``flow/slew_fix.tcl``).
In one process it extracts the ECO's database; in a second it reads those
parasitics, takes the pins over the limit from the slew check's report, and
puts a repeater (BUFx4f, the top's route-fix settings) halfway between each
pin's driver and the pin, driving that pin alone. A midpoint over a block
goes to 1 um beside the block's nearest edge, which for ``net16912`` is the
vertical channel that its wire takes. The repeaters are legalized with
every other cell locked, and the split nets lose their wires and get guides
from the global router; the route fix's first round routes them with the
markers' nets. On run 71's ECO database:

.. code-block:: text

   slew fix: 3 pins over the limit on the extracted wires
   slew fix: place14011/A at 372.6 ps on net req_pos\[112\]: slew_fix_121651 at 187.595 231.525 um, driver at 131.128 231.525, pin at 244.062 231.525
   slew fix: place14130/A at 369.1 ps on net req_pos\[152\]: slew_fix_221652 at 206.693 232.740 um, driver at 152.530 234.225, pin at 260.856 231.255
   slew fix: wire16912/A at 362.6 ps on net net16912: slew_fix_321653 at 161.000 173.880 um, driver at 197.512 229.905, pin at 197.139 117.855
   slew fix: slew_fix_321653 legalized at 159.300 174.150 um
   slew fix: 0 pins over the limit with the new nets on their placement estimates

(The ECO's database is read before the final stage's Vt swaps, so the
lanes read 9 to 13 ps slower here than on the final database.) Run 75 took
that database, routed, through the final stage in the scratch folder: no
pin over the slew limit at SS or FF on the final parasitics, the six pins
of the three nets at 61 to 162 ps, and the final timing still met (3.2 ps
at the worst register, 3.0 ps at the slice inputs, hold 0.0 ps or better).

The short at slice 1's west edge
--------------------------------

Run 75's first route-fix round, with the three split nets among the 22
that it routed, left 2 markers where run 71's round had left 11: the 9
shorts over the low sideband SRAM were gone, and one short stood, marked
twice, against slice 1 and its VDD strap.

.. code-block:: text

   violation type: Short
   	srcs: inst:u_slice1 net:scan_lockup_4_4_q
   	bbox = (162.5400, 169.4720) - (162.9870, 169.5040) on Layer M6

``scan_lockup_4_4_q`` runs from its lockup latch in the band down M7 at
x = 162.96 um, 0.96 um inside slice 1's outline, and drops to M6 at
y = 169.49 um to reach a repeater in the vertical channel. The slice's M6
obstruction starts 0.54 um inside its outline, so that via lands 0.42 um
inside it. The net's M7 guide is the gcell column from 162.45 to 163.02 um,
across the obstruction's edge; the vertical channel beside it carries more
than 60 other vertical M7 wires over that height, to the lower slices.

Three second rounds were run on run 75's first-round database (run 76):

.. list-table::
   :header-rows: 1

   * - second round
     - result
   * - the net's M6 and M7 guides over the edge column copied one gcell west
     - 2 markers: the router took the same M7 track and via
   * - those guides moved one gcell west
     - the router stopped at once (DRT-0218, guide not connected to design)
   * - copied, and M7 shut over slice 1 from 0.06 um short of the
       obstruction's edge to a gcell past the short, for the round only
     - 0 markers after 3 passes; the net now comes down M7 and M5 in the
       0.54 um strip outside the obstruction

The route fix now does the third: a short between a net and a block's
obstruction gets the copied guides and the keep-out on the layer above, and
the keep-out comes off before the database is written. The stage runs two
rounds by default, and a round that leaves no fewer markers than the one
before it is not kept.

Trial 74 routed
---------------

Trial 74 (both sideband SRAMs mirrored, pins toward the result column) was
taken on from its global route in its scratch folder. Its detailed route
ended with no marker after 20 passes in 43 minutes, where run 71's left 2
over the low SRAM. Its ECO started from -74.5 ps at SS (run 71: -67.4 ps),
hold -0.9 ps at FF and 12 slew misses. The slice-branch balance then took a
delay buffer out of slice 1's branch, whose pin stood 12.5 ps from the
target against the 12 ps tolerance, and the ECO stopped on EST-0104
(inconsistent parasitics state) before its next pass over the slice pins.
Run again with a tolerance of 13.5 ps (half of the 26.8 ps step of one
delay buffer on run 71), it moved no buffer, repaired to one slew miss and
changed 228 cells; its whole reroute was stopped after its second pass
(5,889 violations) to free the cores for run 77, since run 75 had cleared the
SRAM shorts without the new floorplan. The trial stays out of the flow.
The ECO's EST-0104 after a delay buffer is taken out is left as it
stands: the ECO script is an input of the slice's ECO stage too.

Run 77: make signoff
--------------------

``make signoff`` on commit 85ffec5 rebuilt the top's route fix, final
database and GDS from run 71's ECO database (the top's build step took 54
minutes). Its slew fix put the same three repeaters in as run 75's. Its
first round stopped once on the pin without an access point that run 71's
had met (``u_dispatch.lane_rank[16]$_SDFF_PP0_/SE``) and ran again with
that net routed whole; with the keep-out in place from the start, it routed
23 nets again and ended its 20th pass with no marker, in 42 minutes:

.. code-block:: text

   route fix: round 1, scan_lockup_4_4_q short against u_slice1 on M6: 2 guides copied -0.57 um off the block, M7 shut from 162.480 to 163.557 um over it for the round
   route fix: round 1, 0 markers left
   route fix: round 1, 1 keep-outs taken off
   route fix: 0 markers left

The final stage's timing matched run 75's (setup 3.2 ps at the worst
register and 3.0 ps at the slice inputs after the 304 Vt swaps, 48,236
cells, 6,288.8 um2, SLVT 0.96%). In that ``make signoff`` run the slice's
signoff run passed, and so did every measurement script: flat timing
through the hierarchy (setup 0.0 ps at SS in ``func``; hold +4.5 ps at FF in
``func`` and +4.8 ps in ``shift``), clock insertion 437.5 and 262.0 ps and
skew 82.8 and 58.3 ps at SS and FF, the scan flush of all 9 chains and the
four-state reset. The top's signoff run failed only on the three pending
rows that nothing failed under any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 359 s
           fail pending/*: nothing fails under the pending row rfp:electrical: remove the row
   FAIL  lvs          7 of 8 items passed, 510 s
           fail pending/*: nothing fails under the pending row rfp:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 793 s
           fail pending/*: nothing fails under the pending row rfp:routing: remove the row
   SIGNOFF FAIL rfp (not signed off): 26 passed; failed: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its electrical check read no pin over the slew limit at any corner, the
worst at 308.3 ps (``place14684/A``, SS); its routing check no violation,
short or open; its LVS no short or open; its DRC passed on the 173 windows
that it drew. The rows were removed (commit 7c1765a) and ``make signoff``
was run again on the same databases:

.. code-block:: text

   SIGNOFF PASS rfp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 16 passed, 0 failed

Both levels are signed off: the top's sign-off setup slack is 0 ps at SS
(the scan lockup latches borrow time), its hold slack +4.8 ps, its static
IR drop 1.71% (12.0 mV, on the SRAMs' assumed power) and its power 261.8 mW
(estimates).
