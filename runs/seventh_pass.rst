Seventh pass: where the top's last setup misses lose their time, and Vt swaps
=============================================================================

Runs 66 to 68 of the run table, and sessions timed on run 64's final
database.

The probe stage's paths on run 64's wires
-----------------------------------------

Run 64's final database was timed in a session with sign-off's Liberty
files, the slice's SS view, run 64's sign-off parasitics (SS) and the top's
func constraints, which gave sign-off's -35.8 ps again. Of the 258 failing
endpoints, 205 are reached from just two launch registers,
``u_probe_gen.u_probe_stage.out_data[95]`` (111 endpoints) and
``out_data[43]`` (94): bit 4 of lanes 7 and 3's block address, a bank bit of
the lane's queue index. Both hang on leaf ``clkbuf_leaf_182_clk_regs``,
whose 20 registers span x = 123.7 to 154.8 um; their clock arrives at
475.3 ps, the latest of the probe stage's 310 output registers (439.4 to
475.8 ps, median 451.0 ps). The third launcher is the stage's valid flag
(43 endpoints, 462 ps). The capture registers of the failing paths arrive
at 439 to 475 ps.

The worst path, as this session prints it (sign-off's report has the same
cells and times):

.. code-block:: text

   Startpoint: u_probe_gen.u_probe_stage.out_data[43]$_DFFE_PP_
   Endpoint: u_probe_gen.u_probe_stage.out_data[21]$_DFFE_PP_
      Cap   Slew  Delay   Time   Description
                  475.3  475.3   clock network delay (propagated)
      2.5   44.2   77.1  552.4 ^ u_probe_gen.u_probe_stage.out_data[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     16.2  105.2   67.4  619.8 ^ place15160/Y (BUFx2_ASAP7_75t_L)
   (12 gates left out)
      1.2   22.2   12.6 1067.3 v _56957_/Y (NAND3x2_ASAP7_75t_L)
     29.5   49.5   28.5 1095.8 v rebuffer21544/Y (BUFx6f_ASAP7_75t_L)
      1.4   18.9  104.3 1200.1 v rebuffer21543/Y (BUFx2_ASAP7_75t_L)
     12.1   24.8   29.9 1229.9 v place12172/Y (BUFx6f_ASAP7_75t_L)
      6.6   34.3   43.7 1273.6 v place12170/Y (BUFx2_ASAP7_75t_L)
      0.7   24.4   17.8 1291.4 ^ _57689_/Y (OAI21x1_ASAP7_75t_L)
                       1291.5   data arrival time
                  388.6 1276.6   clock network delay (propagated)
                  -25.0 1251.6   clock uncertainty
                   29.5 1281.1   clock reconvergence pessimism
                  -25.4 1255.7   library setup time
                        -35.8   slack (VIOLATED)

``rebuffer21544`` (x = 141.6 um, beside the dispatch) drives the skid's load
select to buffers at x = 74.4 to 126.0 um: the output registers spread
over 80 um of the band, and most of the BUFx2's 104.3 ps is the wire
ahead of it (the same buffer reads 54.0 ps on the placement estimate
below).

The same database, the same path, estimated on placement
--------------------------------------------------------

In a second session set up the same way, the whole design estimated on its
placement (Steiner trees and the platform's layer averages, as the ECO
estimates the nets it touches) reads this path at **+73.2 ps** instead of -35.8 ps, and its
worst endpoint of the clk group at 0.0 ps (scan lockup latches, which
borrow time): the launch clock 18.1 ps earlier (457.2 ps), the gates a few
ps faster on less load (``place15160``'s net 14.9 fF against 16.2 fF
extracted), and ``rebuffer21543`` 54.0 ps instead of 104.3 ps. Over all
47,867 signal nets with two pins or more, the extraction has 112.1 pF of
wire capacitance and the placement estimate 94.4 pF (x1.19); its 22.49 Mohm of wire resistance is x1.28 the
estimate's unit value over the Steiner length (544,817 um). This is why
the ECO's repair reaches 0 ps in its own view (run 64: ``WNS 0.000`` at its
20 ps margin) and leaves -35.8 ps on the rerouted wires: every net that it
resizes a cell on is timed again on the optimistic estimate.

Vt swaps on run 64's final wires
--------------------------------

The ECO stage has long been able to choose Vt swaps on its last extracted
wires (a cell and its SLVT twin share a footprint, so nothing moves or is
rerouted), and the slice uses it; the top's settings never asked for it.
The ECO's own swap loop (endpoints within 10 ps, every cell of their worst
paths that has an SLVT twin and is not on the clock), run in a third
session set up the same way on run 64's final wires:

.. code-block:: text

   before: wns -35.8 tns -3893.8
   round 0: 164 swapped, wns -15.9
   round 1: 285 swapped, wns 0.0
   after: 285 swaps, wns 0.0 tns 0.0

This session had no FF corner, so no swap was taken back for hold. The top
now asks for the swaps (``eco_vt_margin`` 10 ps, as in the slice), which
run 68 below put into the flow.

Run 66: the ECO's estimates scaled to the extraction
----------------------------------------------------

Run 66 ran the ECO in a scratch folder on run 63's routed database (the
current build's) with the estimates of the touched nets scaled to the
extraction: before its repair, the signal wires' resistance and capacitance
per unit length were multiplied by the ratios of the extracted totals to the
placement estimate's (the Steiner length taken as the estimated capacitance
over its unit value), and two rounds were asked for. The scaling was a
trial in the scratch folder's ECO script, not in the flow:

.. code-block:: text

   eco: before, setup SS -77.1 ps, hold FF -8.7 ps, hold SS 11.7 ps, 19 slew misses
   eco: signal wires 112.2 pF and 22.43 Mohm extracted, 94.4 pF on 544701 um estimated: capacitance x1.188, resistance x1.274
   eco: round 1, touched nets on placement estimates, setup SS -77.1 ps
   eco: round 1, slice branch: 3 delay buffers added, 0 taken out
   [INFO RSZ-0051] Resized 257 instances: 152 up, 0 up match, 0 down, 105 VT
   eco: round 1, 319 cells new, resized or moved
   eco: round 1, detailed route, 74 markers left
   eco: round1, setup SS -29.3 ps, hold FF 3.9 ps, hold SS 10.0 ps, 0 slew misses
   (the slice pins' passes, the repair's tables and the router's passes left out)

Its repair again reached ``WNS 0.000`` at its 20 ps margin in its own view,
and the rerouted wires read -29.3 ps against run 64's -35.8 ps, so the
scaling took 6.5 ps of the gap and left most of it: a global factor does
not reach the long nets whose routes detour (the select net above is about
twice its estimate). The router left 74 markers, 59 of them shorts (run 64:
13, none a short). The second round resized 188 cells (to ``WNS 0.000``
again in its own view) and was stopped in its reroute, to free the cores
for run 68; its scaling also showed a fault of the trial, which scaled the
already scaled values again (x0.960 and x0.942). The scaling is not taken
into the flow.

Run 67: the probe stage's output registers behind a clock gate (a trial)
------------------------------------------------------------------------

The skid buffer loads its output registers on ``out_ready | ~out_valid``
through a hold mux on each of the 310 bits, so the select fans out over
the band. Run 67 tried, in a scratch copy with 4 threads per run, the same
skid with its output register clocked through the ``rfp_clock_gate``
wrapper enabled by that select (the hash stage's skid, built from the same
module, alike), and ran the top from synthesis to the clock tree:

.. list-table::
   :header-rows: 1

   * - at placement (ideal clocks, placement estimates)
     - run 64's netlist
     - run 67 (gated output registers)
   * - probe stage's output registers, worst setup
     - +22.5 ps
     - +299.2 ps
   * - the gate's enable
     - -
     - +105.4 ps
   * - the dispatch's credit registers
     - +58.3 ps
     - +46.2 ps
   * - the clk class's worst
     - +22.5 ps (a probe-stage register)
     - +17.8 ps (``u_retire.window_empty``)
   * - cells and cell area after synthesis
     - 40,302, 5,427.2 um2 (72 clock gates)
     - 38,784, 5,295.0 um2 (74 clock gates)

The top's bench passed on that RTL (``signoff run --only bench``: 16 of 16,
966.9 rows per thousand cycles, as on the frozen RTL). The same copy's
clock-tree stage, timed with the propagated clock on its own database and
on run 64's (the build's) clock tree:

.. list-table::
   :header-rows: 1

   * - after the clock tree (propagated clock, placement estimates)
     - run 64's netlist
     - run 67 (gated output registers)
   * - probe stage's output registers, worst setup
     - +4.4 ps
     - +232.5 ps
   * - the gate's enable
     - -
     - -0.5 ps
   * - the dispatch's credit registers
     - +20.4 ps
     - -0.2 ps
   * - the dispatch's sent mask
     - +20.0 ps
     - +84.6 ps

The gate sits high in the tree: its clock arrives at 227.0 ps against
434.1 ps at the launching valid flag, and the ICG's setup is 44.9 ps,
which takes back what the select's fanout had cost. With the credit
registers about 20 ps worse, the change gains nothing at the clock tree;
it is not in the design.

Run 68: the ECO with Vt swaps, the final database and make signoff
------------------------------------------------------------------

Run 68 ran the ECO stage with the Vt swaps asked for on run 63's routed
database, in a scratch folder whose flow files were this commit's, and its
outputs were taken into the build folder with the stamp that those inputs
give. Its round is run 64's again, line for line (the flow repeats at a
fixed thread count), and the swaps come after it:

.. code-block:: text

   eco: before, setup SS -77.1 ps, hold FF -8.7 ps, hold SS 11.7 ps, 19 slew misses
   eco: round 1, 258 cells new, resized or moved
   eco: round 1, detailed route, 13 markers left
   eco: round1, setup SS -35.8 ps, hold FF 2.0 ps, hold SS 11.9 ps, 0 slew misses
   eco: misses left after 1 rounds
   eco: vt swap, 285 cells to SLVT (0 taken back for hold), setup SS 0.0 ps, hold FF 2.0 ps
   (the slice pins' passes, the repair's tables and the router's passes left out)

The final stage made the 285 swaps on the ECO's database and timed it on
its own extraction:

.. code-block:: text

   SS: setup WNS 0.0 ps, hold WNS 0.0 ps
   FF: setup WNS 0.0 ps, hold WNS 0.0 ps
   worst of both corners: tns max 0.00, tns min 0.00 (ps)
   worst setup slack at SS by class
     input       54.0 ps
     output      156.5 ps
     clk         2.4 ps
     to_slice    0.2 ps
     from_slice  0.0 ps
   (the apb_pclk, sram_read and sram_write classes, all met, left out)
   cells 48405 (taps and fill left out), cell area 6313.5 um2, SLVT 436 = 0.9%
   router markers 13

``make signoff`` then found every stage up to date but the top's final
stage and GDS, passed the slice's ``signoff run`` again (SIGNOFF PASS, 27
checks) and ended the top's with

.. code-block:: text

   PASS  slack        72 of 72 items passed, 313 s
   OPEN  routing      5 of 9 items passed, 719 s
   SIGNOFF OPEN rfp (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record
   (the 26 other passed checks left out)

This is the first whole ``signoff run`` of the top with the pending list
cut to the routing row: the row for slack was taken out before it ran,
and the run confirmed that every other check passes. Sign-off's setup is
0 ps at SS (the scan lockup latches at the slice outputs, which borrow
time; the flow's final timing reads the worst register at +2.4 ps and the
worst slice input at +0.2 ps) and hold +2.0 ps; electrical, clocks, LVS,
DRC (on the 173 windows that the deck ran), power (261.9 mW) and IR drop
(1.71%) pass. The router's 13 markers are run 64's, since the route is the
same. The project's own checks: clock insertion 463.2 ps and skew 77.7 ps
at SS (276.9 and 52.8 ps at FF), SLVT 0.90%, utilization 85.93%, both scan
flushes and the four-state reset pass; flat timing still fails on setup,
-48.3 ps at SS in func on 1,700 endpoints (-18.1 ns in all), worst from
``u_dispatch.req_pos[96]`` into slice 2's queue entry
``g_bank[5].u_queue.g_entry[0].stored[6]`` (run 64: -64.8 ps), and meets
hold (+2.0 ps at FF). ``make signoff`` ended with 15 steps passed and 1
failed (flat timing).
