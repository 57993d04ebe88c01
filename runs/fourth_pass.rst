Fourth pass: the allocation pointer, the top's clock and a routed ECO
=====================================================================

Runs 50 to 54 of the run table.

The window's gates: allocation
------------------------------

The worst setup class of run 48 (-119.3 ps at SS, 447 endpoints) ran from
the row port's tag register through the 6-to-64 decode with the port's
valid into the window entries' clock-gate enables. The RTL change after the
freeze (see the plan) gives the window a one-hot allocation pointer beside
the entries, which turns with each allocation as the tag counts; a gate
opens while its entry is the next to be allocated, or while it is valid
with a filter pending. The tag decode now reaches only the D pins. The
sign-off command's lock, design, bench, coverage and mutants checks pass at
the top on the changed RTL. The five worst setup paths in the sign-off
timing of the new top after its ECO (run 53) end at the counters' add
registers, the window-empty register and a request pin of slice 2; none of
them ends at a window gate.

Top clock tree: what run 48 showed
----------------------------------

A script on run 48's final database (at SS, no derates) listed every leaf
that drives register clock pins. The latest registers hung on four kinds of
net:

* two leaves whose 21 registers sat near x = 305 um but which also drove a
  few registers up to 110 um away (``u_row_in.port_data[233]`` among them),
  with 151.8 and 138.7 ps of slew;
* two leaves that carried a sideband SRAM's two clock pins 30 um from the
  leaf (88.7 and 88.5 ps);
* the leaves behind the window's entry gates, 11 to 14 registers over up to
  124 um of net (up to 103.4 ps);
* the slice branch: the four slice clock pins at 127.7, 155.6, 206.5 and
  203.9 ps, the upper ones early, since the branch had been balanced on the
  pins' mean only.

The clock tree stage now moves a register that lies more than 30 um from its
leaf's driver to the nearest register leaf, splits a gated leaf wider than
50 um into groups with a buffer each, gives each SRAM clock pin its own
buffer fed from above a register leaf (as in the slice), and brings the
slice pins within 10 ps of the latest one with delay buffers before the two
roots are balanced. Run 50 ran that stage on run 48's placement in a scratch
folder: 24 registers moved, 16 gated nets split with 41 buffers, the slice
pins went from 139.2, 146.9, 231.5 and 231.0 ps to 222.2, 230.1, 228.8 and
228.3 ps with 6 delay buffers. Its root balance then overshot (the top's
registers 442.7 ps against the slices' 432.5 ps, then 48 ps more on both
sides), so the balance now stops within half a buffer's delay.

The new top (run 52)
--------------------

From synthesis on the changed RTL with the slice views of run 44: 40,311
cells after synthesis, band utilization 48.1%, 41,970 cells after placement
with every class met at SS.

.. code-block:: text

   leaf reach: 36 registers moved to a nearer leaf
   gated leaf: 20 nets split, 45 buffers
   slice pins: 138.2 142.0 225.9 225.5 ps
   slice pins: 220.8 224.7 223.6 223.1 ps
   slice branch: top registers 417.6 ps, slice registers 428.2 ps (214.8 at the pins)

Correction, found in the fifth pass: the gated-leaf lines of runs 50 and 52
are what the stage printed, but it placed none of those buffers. The stage
named each register's clock pin from the database, whose names hold escaped
brackets (``u_retire.g_entry\[57\]...``) that ``get_pins`` reads as a
pattern, so every group found no pin (272 STA-0363 warnings in run 52's
log) and no buffer was inserted; run 53's routed
database has no ``gated_leaf_`` instance. The stage now takes the timing
pins from the registers' database pins and stops when a split net keeps a
register (see ``fifth_pass.rst``).

Setup and hold were met at both corners after the tree. Global route
cleared after 18 of its 50 extra passes (all 50 in runs 45 to 48), with the
slew margin of its repair raised to 25% for the top:

.. code-block:: text

   Total          3661174       1058915           28.92%             0 /  0 /  0
   SS: setup WNS -40.3 ps, hold WNS 0.0 ps

The worst class at global route was the request lanes into the lower slices
(``u_dispatch.req_pos[181]`` into ``u_slice3``, a BUFx2 with 271 ps before
the wire across slice 1). Detailed routing took 39 minutes and left 4
markers (against 27 in run 48): two M6 shorts beside the western sideband
SRAM's west edge at x = 274.5 um and two at slice 1's west edge in the
vertical channel (x = 162.5 um, y = 185.1 um), one of them with VSS.

On the extracted wires of the routed top the slice pins had moved apart
again: 240.7, 261.8, 193.8 and 191.7 ps at SS, which reads as the channel
to the lower slices faster, and the upper slices' delay buffers slower, than
the placement estimate (the branch's wires were not compared one by one),
while the top's registers came out at a mean of 450.5 ps. The
worst setup path (-91.5 ps) ran into slice 2, whose clock pin was early:

.. code-block:: text

   eco: before, setup SS -91.5 ps, hold FF -4.8 ps, hold SS 17.5 ps, 40 slew misses

An ECO that routes only the changed nets (run 51)
-------------------------------------------------

A round that reroutes only the nets of the cells it changes would take a
fraction of a whole reroute. It was tried on run 48's routed database in a
scratch folder, with the extraction in a session of its own so that the
routing session kept the wires' patches. It reproduced run 48's figures
(-119.3 ps, 106 slew misses); repair_design left 28 slew misses on its own
estimate, and the round changed 500 cells on 1,199 nets. With a fresh global route for the guides, the detailed
router read 38,421 markers after its first pass and 23,912 after its third;
with the stored guides, and the kept nets' guides cleared so that only the
1,199 nets were routed, it read 20,184 in its first pass and stopped twice
on DRT-1231 (an unchanged flop's scan enable pin without an access point).
Neither converged, so that mode was taken out and the top's ECO reroutes
the whole design, as the slice's does.

The routed ECO (run 53)
-----------------------

The ECO stage now first balances the slice pins again on the extracted
wires: each pin is moved toward the top's mean register arrival less the
slice's mean insertion (237.1 ps), by taking out the delay buffer ahead of a
late pin buffer or adding one ahead of an early one. Two earlier tries of
the stage were stopped: one before the balance was written, and one in which
the round's procedure did not see the setting. Then slew repair,
setup repair by sizing, hold repair, legalization with the unchanged cells
locked, and one whole reroute (about 40 minutes):

.. code-block:: text

   eco: slice_pin_delay_616419 taken out ahead of slice_clock_u_slice116409
   eco: slice pins 240.7 261.8 193.8 190.8 ps against 237.1 ps
   eco: slice pins 240.7 235.4 206.0 206.0 ps against 237.1 ps
   eco: slice pins 240.7 235.4 231.4 231.4 ps against 237.1 ps
   eco: round 1, slice branch: 4 delay buffers added, 1 taken out
   eco: round 1, 9 slew misses after repair_design
   eco: round 1, 357 cells new, resized or moved
   eco: round 1, detailed route, 2 markers left
   eco: round1, setup SS -90.7 ps, hold FF 3.0 ps, hold SS 16.2 ps, 5 slew misses

The request lane into slice 2 went from -91.5 to -46.9 ps. The worst path
is now inside the top: the window's head select through the head-row hit
mux into the counters' add registers (-90.7 ps), launched at a leaf at
497.5 ps and captured at 388.5 ps (with the derates), with about 850 ps of
logic and wire; the window-empty register follows at -67.2 ps. Sizing did
not mend either.

The final stage then failed the own checks on the netlist: the clock-tree
stage had named the slice-branch buffers and their nets alike, and
insert_buffer numbered both the same way, so Verilator and Yosys stopped on
the top's netlist and the SPEF's pins of those nets went unmatched. The
final stage now renames such a net before it writes anything (8 nets at the
top, none in the slice), and ``make signoff`` was run again.

``make signoff`` on commit 836490e ran to its end by itself. The slice's
stages were all up to date, its ``signoff run`` ended SIGNOFF PASS with 27
checks passed, and the slice's measurements passed. The top's ``signoff
run`` failed only on its pending row for DRC, whose markers were gone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1425 s
           fail pending/*: nothing fails under the pending row rfp:drc: remove the row
   SIGNOFF FAIL rfp (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; ...

With the row removed, the top's ``signoff run`` was run again with the
command of ``make signoff`` (``signoff run signoff/rfp.toml -j 8 --record``):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 344 s
           fail slew/func/SS: 5 pins over; worst place14230/A 0.3432 ns (at most 0.32), place13930/Y 0.3277 ns (at most 0.32) [open: ...]
   OPEN  slack        70 of 72 items passed, 350 s
           fail setup/func/SS: -0.090665 ns (at least 0), u_retire.head_select[19]$_SDFFE_PN0P_/QN to u_retire.u_counters.add_hit[0]$_SDFF_PP0_/D; 33 of 13886 endpoints miss, by 0.5979 ns in all [open: ...]
   OPEN  lvs          6 of 7 items passed, 462 s
           fail shorts: 1 shorts: VSS to net13207 [open: ...]
   OPEN  clocks       21 of 24 items passed, 636 s
           fail slew/func/TT: 123.88 ps (at most 60), u_retire.g_entry[55].mask[6]$_DFFE_PP_/CLK; 55 of 5998 pins over [open: ...]
   OPEN  routing      4 of 6 items passed, 796 s
           fail rules/Short/M6: 2 in .../routing/violations.txt: VSS and net13207 at 162.572 185.104 um, inst:u_slice1 and net13207 at 162.572 185.104 um [open: ...]
           fail shorts: 1 shorts: VSS to net13207 on V6 at 162.576 185.104 um [open: ...]
   PASS  drc          3 of 3 items passed, 1443 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   SIGNOFF OPEN rfp (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   (the other items of each check, the pending rows' text and the figures line are left out here)

Static IR drop at the top is 1.71% on VDD (12.0 mV) and 1.63% on VSS, and
the unit's power on the workload 261.7 mW, both estimates on the SRAMs'
assumed power.

The unit's measurements on the same layouts:

.. code-block:: text

   FIGURE clock_insertion_ps_SS 477.7
   FIGURE clock_skew_ps_SS 78.4
   FIGURE clock_insertion_ps_FF 291.0
   FIGURE clock_skew_ps_FF 66.2
   FIGURE flat_setup_wns_ps_func_SS -113.0
   FIGURE flat_hold_wns_ps_func_SS 16.2
   FIGURE flat_hold_wns_ps_func_FF 3.0
   FIGURE slvt_share_pct 0.47
   FIGURE utilization_pct 85.94

The clock-tree check passes (skew 78.4 ps against 145.2 ps in run 48); flat
timing meets hold in func and shift at both corners and fails on setup,
-113.0 ps at SS on the request lanes into slice 2's queue entries, 66 ps
worse than sign-off's timing reads the same lane on the slice's view; the
difference was not traced. The scan flush (9 chains) and the four-state
reset check pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top, run 48
     - top, run 53
   * - setup WNS at SS, sign-off
     - -119.3 ps, 447 endpoints
     - -90.7 ps, 33 endpoints
   * - hold WNS, sign-off
     - -3.6 ps at FF
     - met
   * - slew over 320 ps
     - 106 pins at SS
     - 5 pins at SS, worst 343.2 ps
   * - register clock slew over 60 ps at TT
     - 70 pins, worst 143.4 ps
     - 55 pins, worst 123.9 ps
   * - port skew
     - 55.0 ps against 44.4 ps
     - passes
   * - router markers
     - 27
     - 2
   * - LVS shorts
     - 8
     - 1
   * - unit skew, insertion at SS (flat)
     - 145.2 ps, 453.1 ps
     - 78.4 ps, 477.7 ps
   * - flat setup, hold at SS
     - -132.1 ps, -11.1 ps
     - -113.0 ps, +16.2 ps
   * - cells, cell area
     - 48,322, 6,244.4 um2
     - 48,718, 6,293.8 um2

The slice's stages again (run 54)
---------------------------------

The edits of the shared stage scripts (clock tree, global route, final)
reran the slice's clock tree, global route and final stage and its views.
The clock-tree and global-route databases, the final database, DEF,
netlist, GDS and all seven view files came out byte for byte as in run 44;
the SPEF differed only in its date line. The slice's signed-off layout is
unchanged.
