Third pass: patches kept, the slice signed off, the window's gates and the top's clock
=====================================================================================

Runs 42 to 47 of the run table.

Where the top's rule markers came from
--------------------------------------

The sign-off command's routing check of run 40 ended with a note that named
the cause of the top's 26,139 routing markers and 128,490 DRC markers (nearly
all V1 enclosure, corner-spacing and minimum-area markers in the band):

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routed top (``route.odb``) held 82,693 patches; its ECO stage, held back,
extracted the wires to measure them and then wrote ``eco.odb`` from the same
session, which held 2. The slice had passed because its ECO rerouted the
whole design after the extraction. The Vt swap of run 32 failed the same way:
it extracted, swapped and then wrote the database.

The ECO stage now copies the routed database when nothing is below its
triggers, writes the database after each reroute and before it extracts, and
never writes it after. Vt swaps are chosen in the ECO stage on its last
extraction and made by name in the final stage, before that stage extracts.
The ECO also took the first path group's slack for the worst slack, so that
it read +504.5 ps of setup on the top of run 40, which missed by 136.9 ps: it
now sorts the paths by slack.

Slice
-----

Run 42 repeated the slice's tree and global route (the same databases, so the
stages after them stood) and ran the ECO with a 25 ps setup margin and a slew
repair on the extracted wires: 8 slew misses to 0 with 11 buffers, setup to
+15.1 ps before the reroute, 1,678 cells changed. After the whole reroute the
flow read -26.7 ps on the input class (``req_bank[17]`` into an entry of bank
5), and the sign-off command -3.6 ps on 3 endpoints, with the electrical check
passing. A second round of repair and reroute on run 42's database, in a
scratch folder, came out at -32.6 ps: the reroute moves the long request nets
by tens of ps, so rounds do not converge there.

Run 44 chose Vt swaps on the rerouted wires of the same ECO (456 cells, none
taken back for hold; the worst input path had no low-Vt cell left to swap):
-19.2 ps in the flow's timing, whose extraction reads the input paths about
23 ps slower than the sign-off command's in runs 41, 42 and 44.

.. code-block:: text

   eco: round 1, detailed route, 0 markers left
   eco: round1, setup SS -26.7 ps, hold FF 1.9 ps, hold SS 11.2 ps, 0 slew misses
   eco: vt swap, 456 cells to SLVT (0 taken back for hold), setup SS -19.2 ps, hold FF 1.9 ps

A whole ``signoff run signoff/rfp_slice.toml`` on run 44 passed every check but
one: slack and electrical passed, and slack failed only because its pending
row no longer matched a miss. With the row removed, the slice's run is the
one of ``make signoff`` below.

.. code-block:: text

   figures: ... power_mw=55.615 period_ns=0.888 setup_slack_ns=0.003937 hold_slack_ns=0.001894 ...
   SIGNOFF FAIL rfp_slice (not signed off): 26 passed; failed: slack; ...
           fail pending/*: nothing fails under the pending row rfp_slice:slack: remove the row

``make signoff`` then ran the slice's whole ``signoff run`` again on run 44:

.. code-block:: text

   SIGNOFF PASS rfp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's own measurements on the same layout: clock insertion 270.3 ps and
skew 50.3 ps at SS (156.0 and 34.4 ps at FF), SLVT 10.75%, utilization
53.46% on the scan netlist, the 8 chains flushed.

Top: the window's gates
-----------------------

The RTL change after the freeze (see the plan): the window's entry clock
gates open while the entry is allocated with a filter pending, or at its
allocation, so the slices' results reach only the entries' D pins. Bench,
coverage and mutants pass at the top. At the clock tree (run 43) the result
class went from -136.9 ps (run 40, routed) to -0.5 ps, and on run 44's views
(run 45) every class met timing after the tree.

The slice branch got two repeaters, one beside the lower slices' pins and one
in the channel halfway up:

.. code-block:: text

   slice branch: row at 114.3 um, 2 repeaters over 136.5 um of channel
   slice branch: top registers 391.7 ps, slice registers 392.3 ps (178.9 at the pins)

Top: global route
-----------------

With the clock kept to M5 to M7 (run 43) or M4 to M7 (run 45), global route
ended its 50 extra passes with overflow at the window's east end (732 in run
45: M2 114, M4 243, M6 343). A second build folder with the clock on M2 to M7,
the setting that had cleared in run 38, also ended with 692 (run 47), so the
band is fuller than in run 38 whatever the clock's layers; the cause was not
found in this pass. With M4 derated by 0.1 only, 94 remained (run 46), all
along the west edge of the western sideband SRAM, where its pins sit on M4
and the nets to the eastern SRAM cross it. With M6 not derated at all as
well, run 48 cleared:

.. code-block:: text

   Total          3661532       1079008           29.47%             0 /  0 /  0

A run with every other layer at 0.2 as well (run 49, in the second build
folder) also cleared and was stopped in detailed routing when run 48 was
chosen, to give it the cores.

Top: the routed run
-------------------

Detailed routing of run 48 took its 20 passes (about 70 minutes at 8
threads, beside run 49 for its first half hour) and left 27 markers, all at the
window's east end and beside the western sideband SRAM: 8 shorts, 8 metal
spacing, 7 end-of-line keep-out, 3 cut spacing, 1 end-of-line spacing. The
final stage wrote its database, reports and netlist and then stopped on the
markers, as it should, so ``make signoff`` ended there; the GDS, the top's
``signoff run`` and the top's measurements were run by hand with the commands
of ``make signoff``. The ECO stage only measured, since one round reroutes
the whole top:

.. code-block:: text

   eco: before, setup SS -119.3 ps, hold FF -3.6 ps, hold SS 10.1 ps, 106 slew misses
   eco: held back by the settings

The worst setup path is now allocation, not results: the row port's tag
decode into a window gate's enable, launched at 424.2 ps and captured at a
gate clock pin at 270.3 ps, with 265 ps on one AND2x2 behind a long wire.

With the patches kept, the sign-off command's routing check reports only the
router's own markers (against 26,139 in run 40).

The top's whole ``signoff run`` on run 48 (by hand, with ``make signoff``'s
command):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1373 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (216.25, 250.03) in rfp, (216.35, 250.03) in rfp; stock blocks have none
           fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (221.70, 246.23) in rfp, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rfp (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; ...

.. list-table::
   :header-rows: 1

   * - figure
     - slice (run 44)
     - top (run 48)
   * - setup WNS at SS, sign-off
     - +3.9 ps
     - -119.3 ps, 447 endpoints
   * - hold WNS, sign-off
     - +1.9 ps at FF
     - -3.6 ps at FF, 3 endpoints
   * - slew over 320 ps
     - none
     - 106 pins at SS, worst 488.9 ps
   * - register clock slew at TT
     - 30.2 ps
     - 143.4 ps, 70 pins over 60 ps
   * - router markers, DRC markers judged
     - 0, 0
     - 27, 6
   * - GDS against the database
     - complete
     - complete (9 M2 shapes were missing in run 40)
   * - cells, cell area
     - 30,599, 3,784.3 um2
     - 48,322, 6,244.4 um2
   * - wire length
     - 255,208 um
     - 633,191 um
   * - power on the workload (TT)
     - 55.6 mW
     - 261.4 mW, the slices included
   * - static IR drop
     - 0.61%
     - 1.71%

The unit's measurements (``make signoff``'s commands, run by hand for the
top): clock insertion 453.1 ps at SS (limit 595) and skew 145.2 ps at SS and
103.0 ps at FF over every register (limit 100), so the clock-tree check
fails; flat timing reads -132.1 ps of setup at SS and -11.1 ps of hold at SS
(-5.3 ps at FF) in func and shift, and fails; SLVT 0.20% at the top,
utilization 85.86% with the slices as macros, the 9 chains flushed in 5,007
cycles, no control output unknown after reset.

Next: the window gates' allocation term (the row port's tag decode) on
registered state as well, with run 48 as its reason; the top's ECO round;
the router's markers at the western sideband SRAM.
