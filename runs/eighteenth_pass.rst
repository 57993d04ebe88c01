Eighteenth pass: the whole flow again from an empty build folder, and where the window's gates go
==================================================================================================

Runs 105 and 106 of the run table. Run 105 is ``make all`` at c2915ae in a
fresh clone with an empty build folder (no earlier build folder was left on
the machine), at the flow's 8 threads. Run 106 is a trial of the top's
clock tree stage in a scratch clone on run 105's placement; its code is not
in the tree.

Run 105: the flow from an empty build folder
--------------------------------------------

The slice and the top were built again from the committed files. Stage
ends by the stamps' times: the slice's abstract after 1 h 53 min (the top's
synthesis and the trials below shared the machine), the top's floorplan,
placement, clock tree and global route after another 1 h 18 min.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - top clock tree
     - 3,788 hold buffers; setup -5.1 ps at SS, hold 0.0 ps at FF; clock
       slew 43.0 ps at SS; as run 99's tree stage
   * - top global route
     - 80 span drivers moved over their pins' column; setup -50.1 ps at SS
       (to_slice), 0.0 ps at FF, hold 0.0 ps; 49,180 cells, 6,524.9 um2,
       SLVT 805 cells (1.6%); as run 101's
   * - top detailed route
     - started; 31,954 markers after the first pass, as in runs 100 and
       102. Still running when this record was written; its result is not
       recorded here

The repaired top's stages up to its global route therefore come out as
they did on run 99's and run 101's build folders. The ECO, route fix, final
stage, sign-off and the ECO revision of the top did not run.

The sign-off command's 'tool:' row, tried again
-----------------------------------------------

In a scratch clone with the early run's row for ``crossings/shift`` taken
out of the pending list, ``signoff run signoff/rfp.toml --early`` on run
105's synthesized top (signoff 1.6d) still fails the constrained group on
it::

   fail crossings/shift: apb_pclk to clk: no bound on the paths to
   u_regs.g_desc[0].u_clock_gate.u_icg/SE, u_regs.g_desc[1].u_clock_gate.u_icg/SE and 70 more

so the three rows of that item stay as they are.

Where the window's clock gates go
---------------------------------

The patch of the north band where the top's router spends its last passes
(x 215 to 240 um, y 240 to 265 um; seventeenth pass) holds 45 of the retire
window's 64 entry clock gates after the clock tree stage. On run 105's
placement none of them stands in the window x 215 to 235 um, y 240 to
262 um. The stage was run again in a scratch copy with the locations of
three gates printed after each step: they move inside
``clock_tree_synthesis``, and nowhere else in the stage.

.. list-table::
   :header-rows: 1

   * - gate
     - placed (um)
     - after the tree builder (um)
   * - ``u_retire.g_entry[10].u_clock_gate.u_icg``
     - 189.27, 260.28
     - 220.61, 256.23
   * - ``u_retire.g_entry[14].u_clock_gate.u_icg``
     - 190.24, 264.06
     - 224.44, 256.77
   * - ``u_retire.g_entry[17].u_clock_gate.u_icg``
     - 243.92, 268.11
     - 231.20, 257.85

The tree builder moves each gate towards its own registers. Each window
entry's registers reach across the band, so those centres coincide and the
gates gather in one patch. Held at ``FIRM`` during the call, the gates
stayed where the placer put them.

Run 106: the tree with the gates held (trial)
---------------------------------------------

The top's tree stage on run 105's placement, with every clock gate held at
``FIRM`` in ``clock_tree_synthesis`` and set back to ``PLACED`` after it.
Against run 105's tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run 105
     - run 106
   * - free registers' mean clock arrival at SS (gate balance)
     - 316.1 ps
     - 380.7 ps
   * - gates' registers, before the balance
     - 260.1 to 343.1 ps
     - 331.4 to 418.9 ps
   * - hold buffers
     - 3,788
     - 4,460
   * - setup at SS / hold at FF
     - -5.1 ps / 0.0 ps
     - -10.2 ps / -1.1 ps
   * - cells, cell area
     - 48,557, 6,334.4 um2
     - 49,252, 6,390.1 um2
   * - clock nets in the patch (x 215-235, y 240-262)
     - 251
     - 227
   * - clock gates / clock buffers / hold buffers in the patch
     - 45 / 105 / 135
     - 0 / 89 / 206

The gates left the patch, but the gated trees' first buffers stay at the
registers' centres, so the patch kept 227 clock nets, and hold buffers took
the room. The whole tree came out 65 ps later, with 672 more hold
buffers. The trial was not routed and is not in the flow; the clock-net
count alone gives no reason to expect a shorter route.
