Thirteenth pass: the landed flow from a clean checkout
======================================================

Run 81 of the run table is ``make signoff`` at commit 039e99a in a fresh clone
with an empty build folder, at eight threads per OpenROAD session, the
flow's pinned count. Runs 82 to 85 ran in scratch clones beside it, each from
databases that run 80 or run 81 wrote: run 82 took the landed flow's top
from its global route through detailed route, ECO, route fix and final stage
ahead of run 81; runs 83 and 84 tried the fixes for what run 82 showed; run
85 ran the ECO revision on run 81's base.

Run 81: ``make signoff`` from a clean checkout
----------------------------------------------

``make signoff`` took 2,670 s to build the slice to its views and 8,266 s
more to build the top to GDS. The slice's databases and views are those of
run 44 byte for byte (``final.odb``, ``final.v``, the LEF and the three
Liberty files; the SPEF differs in its date line). The top's ``grt.odb`` is
that of run 80's try 7, and its ``final.odb`` and ``final.v`` are those of
run 82 below, byte for byte.

.. list-table::
   :header-rows: 1

   * - step
     - result (the step's own lines)
   * - ``signoff_rfp_slice``
     - ``SIGNOFF PASS rfp_slice: 27 passed``; setup +3.9 ps, hold +1.9 ps,
       clock slew 30.2 ps, port skew 25.9 ps
   * - slice scripts
     - floorplan, SLVT share (10.75%), utilization, scan flush (8 chains),
       clock tree (270.3 ps insertion, 50.3 ps skew at SS): all PASS
   * - top stages
     - global route ``SS: setup WNS -19.9 ps``, no overflow; detailed route
       21 markers after 20 passes; ECO ``round1, setup SS -25.9 ps, hold FF
       -13.0 ps``, 28 Vt swaps to ``setup SS 0.0 ps``; slew fix 2
       repeaters; route fix ``0 markers left``; final ``FF: ... hold WNS
       -12.7 ps``, 48,950 cells
   * - ``signoff_rfp``
     - ``SIGNOFF FAIL rfp (not signed off): 26 passed; failed: clocks;
       open: slack``. Slack: ``fail hold/func/FF: -0.012731 ns``, 77 of
       13,917 endpoints, and -4.2 ps at TT (6 endpoints), in func, shift and
       func_eco; setup 0 ps. Clocks: ``nothing fails under the pending row
       rfp:clocks: remove the row`` (clock slew 33.6 ps at TT)
   * - top scripts
     - floorplan, SLVT share (1.63%), utilization (85.93%), scan flush (9
       chains), four-state reset, clock tree (464.4 ps insertion and 94.5
       ps skew at SS, 274.5 and 58.4 ps at FF): PASS. Flat timing: ``MISS
       hold slack -12.7 ps at FF in func``, FAIL; setup met at SS in func
       and shift
   * - ECO revision
     - ``eco_changes_rfp_slice`` PASS; ``signoff_rfp_slice_eco``: ``SIGNOFF
       FAIL rfp_slice_eco (not signed off): 27 passed; failed: frozen``;
       the top's edit stage stopped on DRT-1231 after 584 s, so the top's
       revision was not built (run 85 below)

The clone stood outside the project's work area, so both signoff runs read
the lock check as not applicable; the limits files of this commit pass it
(``signoff run ... --only lock`` at each level).


Run 82: the landed top's back end, ahead of the clean run
---------------------------------------------------------

The scratch clone of run 80's try 7 was taken on from its global route
database through detailed route, ECO, route fix, final stage and GDS, and
then through the top's signoff run. Its ``grt.odb`` has the same MD5 as run
81's (``314f4711...``), and run 81's ECO log has the same lines up to its
round's reroute, so run 82 shows what run 81 builds.

.. list-table::
   :header-rows: 1

   * - stage
     - run 82 (tool's and flow's lines)
   * - detailed route
     - ``Number of violations = 21`` after 20 passes (run 79: 24)
   * - ECO, before
     - ``eco: before, setup SS -23.8 ps, hold FF -0.1 ps, hold SS 16.8 ps,
       58 slew misses`` (run 79: -113.4 ps)
   * - ECO, round 1
     - ``eco: round1, setup SS -25.9 ps, hold FF -13.0 ps, hold SS 7.3 ps``;
       ``eco: vt swap, 28 cells to SLVT (0 taken back for hold), setup SS
       0.0 ps, hold FF -13.0 ps``
   * - route fix
     - 2 slew repeaters, ``route fix: 0 markers left``
   * - final
     - ``SS: setup WNS 0.0 ps``; ``FF: ... hold WNS -12.7 ps``; 48,950
       cells, SLVT 1.6%
   * - signoff run
     - slack open on hold only: ``fail hold/func/FF: -0.012731 ns ...
       u_retire.entry_valid[50]$_SDFF_PN0_/QN to
       u_retire.g_entry[51].pending[0]$_DFF_P_/SI; 77 of 13917 endpoints
       miss``, and -4.2 ps at TT (6 endpoints), in func, shift and func_eco;
       setup met; clocks fails only on the emptied pending row rfp:clocks
       (clock slew 33.6 ps, against run 79's 62.2); drc, lvs, routing,
       electrical and the rest pass, but for levels and record, which
       fail on the scratch clone's own slice GDS (no slice run judged it)

Diagnosis. Every miss is a scan shift (``SI``) under one clock branch of the
window. Before the ECO's round the worst of them read +8.4 ps; after it the
capture clock at ``u_retire.g_entry[51].pending[0]`` came 20.6 ps later at FF
while the launch stayed within 1 ps. The whole rise is on one net: the wire
from ``clkbuf_1_0_0_clk`` to ``delaybuf_9_clk`` took 27.4 ps with its cell
before the round and 49.7 ps after it. The ECO takes every signal and clock
wire off and routes the whole top again, and this trunk net came back with
8.7 um of M2 and 8.1 um of M3 where it had 0.7 and 0.8 um (75 um of wire in
all before, 89 after). The hold repair of the round had met these paths on
the wires before.

Fix. The ECO's reroute keeps the wires of each clock net whose pins the
round does not change (``eco_keep_clock_wires`` in the top's ECO settings;
the slice's ECO is unchanged). Its extractions then run in a process of their
own (``flow/extract.tcl``), since an extraction drops the router's patches
from the wires that it reads in memory.

Run 83: the clock wires kept through the ECO
--------------------------------------------

From run 82's ``route.odb``, with the fix above: ``eco: round 1, 823 clock
nets keep their wires``, ``Number of violations = 5`` after the round's
passes, ``eco: round1, setup SS -24.3 ps, hold FF 5.6 ps, hold SS 22.2 ps``.
Hold is met with the ECO's margin nearly whole. The Vt swaps (78 cells) left
``setup SS -9.5 ps``, at one endpoint:

.. code-block:: text

   u_dispatch.req_bank[22]$_DFF_P_/QN (SDFHx1)   80.2  523.9
   _39969_/Y (INVx3_ASAP7_75t_SL)      22.3 fF    34.5  558.4
   wire22025/Y (BUFx12f_ASAP7_75t_SL)  36.5 fF    36.4  594.7
   place13392/Y (BUFx12f_ASAP7_75t_SL) 23.0 fF   152.5  747.3
   u_slice3/req_bank[22] (rfp_slice)             25.6  772.9
   slack                                                -9.5

The route fix left no marker, the final stage read ``SS: setup WNS -5.2
ps``, hold met at both corners, and the signoff run failed slack on that one
endpoint alone: ``fail setup/func/SS: -0.00519 ns (at least 0),
u_dispatch.req_bank[22]$_DFF_P_/QN to u_slice3/req_bank[22]; 1 of 13920
endpoints miss``. Hold passed in every mode and corner. (The scratch clone
held no synthesis netlist, so its size, equiv and gatesim checks could not
run there; run 82 passes them on the same RTL.)

Diagnosis. The lane is a span of the band into slice 3 whose driver the
global route had sized up to a BUFx12f after its repair. The cell ahead, an
INVx3 that the repair had sized for the small buffer that stood there, now
drives the BUFx12f's input and its wire, 22 fF at 74.6 ps of slew. Every
cell on the path was already SLVT, so the ECO's Vt swaps had nothing left
to take; sizing the INVx3 would move cells and wires on the routed top.

Fix. After the span drivers are sized, the global route's setup repair runs
once more by sizing alone (``sizeup,swap,vt_swap``) with the spans kept.

Run 84: the cells ahead of the lane drivers sized at global route
-----------------------------------------------------------------

From run 81's ``cts.odb``, with both fixes above, through global route,
detailed route, ECO, route fix, final stage and GDS in a scratch clone:

.. list-table::
   :header-rows: 1

   * - stage
     - run 84 (against run 81)
   * - global route
     - ``span drivers: 626 sized up, 706 spans kept from repair``; the
       second repair ``Resized 9 instances: 0 up, 9 up match``; ``SS: setup
       WNS 0.0 ps``, hold met, no overflow, 48,887 cells (run 81: -19.9 ps)
   * - detailed route
     - ``Number of violations = 2`` after 20 passes (21)
   * - ECO
     - ``before, setup SS -24.0 ps, hold FF -7.5 ps``; ``823 clock nets keep
       their wires``; ``round1, setup SS -16.6 ps, hold FF 2.6 ps``; 27 Vt
       swaps to ``setup SS -6.7 ps``, on ``u_slice3/req_bank[20]`` behind an
       INVx4 into 52.7 fF (the lane fans out to slices 1 and 3)
   * - route fix
     - the slew fix split that same net with a repeater; ``0 markers left``
   * - final
     - ``SS: setup WNS 0.0 ps, hold WNS 0.0 ps``, ``FF: ... hold WNS
       0.0 ps``; 48,964 cells
   * - unit clock tree (flat)
     - ``MISS skew 118.3 ps at SS is over 100 ps``: from 350.1 ps at
       ``u_retire.g_entry[50].mask[2]`` to 468.4 ps at
       ``u_retire.g_entry[12].hit[1]``, the same two registers as run 83's
       110.1 ps; 76.8 ps at FF
   * - signoff run
     - ``SIGNOFF FAIL rfp (not signed off): 25 passed; failed: slack,
       clocks, levels, record``. Slack: all 72 timing items pass (setup 0
       ps, hold +2.6 ps), and the check fails only on ``nothing fails under
       the pending row rfp:slack: remove the row``; clocks the same on
       rfp:clocks. DRC, LVS, routing, electrical, power and IR pass. Levels
       and record are the scratch clone's: its slice GDS is a stream of its
       own (another date), which no slice run judged; the unit's power read
       40.9 mW there against run 81's 263.4, as in run 82's scratch signoff
       run, which had no slice run beside it either

Diagnosis of the skew. The routed tree itself, with its wires as the route
stage leaves them, spreads the window's registers over 110 to 118 ps at SS
(runs 83 and 84). On the latest register the window entry's clock gate
drives its first buffer, which drives 8 loads (45.2 fF, 58.7 ps of slew at
SS in run 83), and the split leaf after it takes 60.5 ps with its wire; the
earliest is a register of another entry on an unsplit leaf. Run 81 met the
limit (94.5 ps) only because the ECO's reroute of the clock wires slowed the
branch of the earliest, which is also what broke its hold. The tree stage's
balance of the window's gated branches is the next class to close; it was
not changed in this pass.

Run 85: the ECO revision's edit run again past DRT-1231
-------------------------------------------------------

In run 81, ``make signoff`` built the ECO revision after the base, and its
edit stage stopped in the detailed route: ``[ERROR DRT-1231] Pin
u_probe_gen.u_hash_stage.out_data\[20\]$_DFFE_PP_/SI does not have access
point``, on a net that the revision had not touched. The slice's ECO
configuration ended ``SIGNOFF FAIL rfp_slice_eco ...: failed: frozen`` with
``error run: frozen.start is the final layout itself``: the revision leaves
the slice as it is, so its layout is the base's. A byte copy of the slice's
database in a folder of its own stopped the same way, so the command judges
the content; the row stands in ``signoff/pending`` with a ``tool:`` reason,
and ``checks/eco_changes.tcl`` stands in (0 of 30,599 cells changed, 8
macros unmoved, run 81).

The edit stage now runs under ``flow/revision_edit.py``, which runs it again
with such a pin's net routed whole, as the route fix already did. On run
81's base in a scratch clone (run 85): ``revision stopped on
u_probe_gen.u_hash_stage.out_data\[20\]$_DFFE_PP_/SI without access point;
run again with its net routed whole``, then ``revision: 0 cells added, 0
resized, 261 moved; 341 nets to route again``, ``detailed route, 1 markers
left``, ``routed, extracted, setup SS -0.0 ps``, 18 Vt swaps to ``setup SS
0.0 ps``, port paths +140.1 ps, hold -12.7 ps at FF as the base's. The route
fix left no marker. ``checks/eco_changes.tcl``: ``0 added, 0 removed, 18
resized, 261 moved: 279 of 48950 cells, 0.57%``, 6 macros compared, PASS.
The signoff run of ``rfp_eco`` ended ``SIGNOFF FAIL rfp_eco (not signed
off): 22 passed``: frozen (clock tree and outline), routing, LVS, DRC,
clocks, SDC, rtl and the rest passed, and slack failed on the base's hold
misses alone (-12.7 ps at FF, 77 endpoints). The scratch clone held no
synthesis netlist, no ECO run of the slice and no recorded row for
``rfp_eco``, so size, equiv, gatesim, power, IR, levels and record could not
run there.

Slice views written in a fresh session
--------------------------------------

A timing model of the slice's final database, written by the hand-off's model
step, read ``cred_pop[7]`` 14.3 ps earlier than the flow's slice view (316.4
against 330.6 ps at 1.44 fF, SS). Both sessions read the same database, SPEF
and SDC. The step was run four more times on run 44's final database at SS,
with ``write_timing_model`` called after ``report_checks`` (at two, four and
eight threads, and once after the register clock arrivals that the flow's
view step reads first) and once as the hand-off's model step, which calls it
first:

.. list-table::
   :header-rows: 1

   * - session
     - ``cred_pop[7]`` rise at 1.44 fF (ps)
   * - after a timing update, 2, 4 or 8 threads
     - 330.634
   * - ``write_timing_model`` first (the hand-off's model step)
     - 316.362
   * - the layout's own latest arrival (the hand-off's measurement)
     - 333.742
   * - the flow's slice view (run 44 and run 81, byte for byte)
     - 330.634

Run first, the model reads 162 of its 1,040 delay and check tables
differently, the largest by 16.2 ps (``scan_out[6]``), always early. The
thread count does not change it. The flow's view step times the registers'
clock pins before it writes the model, so its views are the updated ones. The
hand-off keeps only the model's pins and arcs and writes every value from the
layout's own timing, so neither set of views carries the early values. The
cause inside ``write_timing_model`` was not traced.
