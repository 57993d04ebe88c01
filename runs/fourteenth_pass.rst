Fourteenth pass: the window's clock gates balanced, and a clean run of the landed flow
======================================================================================

Runs 86 to 90 of the run table. Runs 86, 88 and 89 are ``make signoff`` in
fresh clones with empty build folders, each cloned beside the locked limits
so that the lock check compares them. Run 87 tried the clock tree fixes in
scratch clones on run 81's placement; run 90 ran each stage of run 89 again
from its inputs.

Run 86: the previous commit, stopped
------------------------------------

Run 86 was ``make signoff`` at 4f25a72. It was stopped in the slice's
detailed route, 18 minutes in: its top, from the same placement and flow,
is run 84's (the top's stages are deterministic at the pinned thread count,
see run 90), and run 84's routed tree already misses the unit's skew limit
(118.3 ps at SS). Nothing of it is used.

Run 87: the window's gates at the clock tree stage
--------------------------------------------------

Diagnosis, on run 84's final database (extracted, SS, no OCV derate, every
register of the top): the top's registers read 350.1 to 468.4 ps, both ends
in the result window. The 4,186 registers on the free tree read 384.4 to
430.0 ps; the 1,688 behind the window's 72 entry gates read 350.1 to 468.4
ps. Below each gate the delay is much the same (gate pin to register, 5th
to 95th percentile 71.3 to 100.7 ps); the gates' own clock pins read 272.3
to 360.0 ps. The tree builder clocks the gates as macros, on a tree of their
own (``Clock net "clk" for macros has 72 sinks``), which it clustered four
at a time over up to 305 um (``A clustering solution was found from
clustering size of 4 and clustering diameter of 305``; 18 leaf buffers,
131 um of wire a gate) and balanced against the register tree with delay
buffers on one half only. The spread is there already on the tree stage's
own estimates: per gate, the mean of its registers read 350.8 to 440.5 ps
after the tree stage and 351.2 to 460.9 ps routed (correlation 0.99).

Fix. After the tree is built and its leaves split, each gate whose
registers run earlier than the free registers' mean by more than 12 ps gets
a BUFx4 ahead of its own clock pin, round by round; a builder delay buffer
with a single load whose gates all run later than that mean by more than
its own delay is taken out first (``flow/cts.tcl``, gated entries against
the free registers). Each gate has a pin of its own, so no other register
moves.

.. list-table::
   :header-rows: 1

   * - try
     - tree stage (the stage's lines; top registers at SS after the stage)
     - global route
   * - 1: the balance alone
     - ``gate balance: 4182 free registers at 297.1 ps, 72 gates' registers
       from 241.6 to 334.8 ps``; 2 builder delay buffers out, 33 delay
       buffers in, ``from 290.2 to 334.8 ps``; after the slice branch the
       top's registers read 379.4 to 443.9 ps (run 84's tree: 349.8 to
       443.9); 3,655 hold buffers; clock slew 42.4 ps
     - no overflow, ``SS: setup WNS 0.0 ps, hold WNS 0.0 ps``; the top's
       registers 402.0 to 464.7 ps on the global route's estimates (run
       84's: 360.6 to 465.6)
   * - 2: the gates clustered six at most over 50 um, and the balance
     - 12 leaf buffers; ``gate balance: 4182 free registers at 297.5 ps, 72
       gates' registers from 254.1 to 315.4 ps``; 43 delay buffers, ``from
       285.8 to 315.4 ps``; the top's registers 380.1 to 423.3 ps
     - stopped in the setup repair: ``[ERROR GRT-0228] Horizontal edge
       usage exceeds the maximum allowed. (93, 193) usage=65535
       limit=3900``

Try 2 gave the narrower tree, but its global route stopped in the
incremental router on a usage count of 65535, which reads as a count run
below zero. The edge (53.0 um, 110.2 um) lies in the band between the slice rows, just
above slice 2's north edge. Why
the router's count went below zero there was not found: its source is not
on this machine. The flow keeps try 1: the builder's own clustering and
the balance.

Run 88: stopped
---------------

Run 88 was ``make signoff`` at 35f01d7, the commit with try 2. It was
stopped in the slice's build once try 2's global route had stopped on
GRT-0228, since its top would stop there too.

Run 89: ``make signoff`` at 615bf09
-----------------------------------

Run 89 is ``make signoff`` at 615bf09 (try 1's flow) in a fresh clone with
an empty build folder, beside the locked limits.

.. list-table::
   :header-rows: 1

   * - step
     - result (the step's own lines)
   * - ``build_rfp_slice``
     - PASS in 2,490 s; ``final.odb`` and the SS view are those of runs 44
       and 81 byte for byte
   * - slice scripts
     - floorplan, SLVT share, utilization, scan flush, clock tree: PASS
   * - ``signoff_rfp_slice``
     - ``SIGNOFF PASS rfp_slice: 28 passed``, the lock check among them
       (``PASS lock 2 of 2 items passed``)
   * - top placement
     - differs from run 81's in the orientation of 7 repeaters of the scan
       enable (``Mirrored 18141 instances`` against 18142); the tree stage's
       database is that of run 87's try 1 byte for byte
   * - top global route
     - ``SS: setup WNS 0.0 ps, hold WNS 0.0 ps``, no overflow, 48,686 cells
       (the same database as try 1's)
   * - top detailed route
     - ``detailed route: 0 markers left``
   * - top ECO
     - ``eco: before, setup SS -30.2 ps, hold FF 0.6 ps``; ``round 1, 854
       clock nets keep their wires``, 1 marker; ``eco: round1, setup SS
       -88.9 ps, hold FF -0.6 ps, hold SS 18.2 ps, 2 slew misses``; ``vt
       swap, 3 cells to SLVT``, ``setup SS -88.9 ps``
   * - top route fix
     - stopped in its slew fix: ``[ERROR RSZ-3017] insertBufferBeforeLoad:
       Failed to insert buffer before load for load pin
       'u_slice3/req_bank[19]'``; ``FAIL build_rfp 6334 s``

The worst path after the ECO's round is the request lane ``req_bank[19]``,
one net from a sized span driver to both ``u_slice1`` and ``u_slice3``:

.. code-block:: text

   u_dispatch.req_bank[19]$_DFF_P_/QN (SDFHx1)               79.0  527.9
   _39972_/Y (INVx3_ASAP7_75t_SL)                3.2 fF       11.7  540.3
   load_slew21360/Y (BUFx16f_ASAP7_75t_SL)      62.7 fF       24.3  565.0
   u_slice3/req_bank[19] (rfp_slice)     slew 662.0 ps       220.1  785.1
   slack                                                           -88.9

(``u_slice1/req_bank[19]`` on the same net: -62.2 ps.) The global route kept
the net from repair as a span (``span drivers: 626 sized up, 706 spans kept
from repair``), marked do-not-touch, and read it met; the detailed route's
extraction read -30.2 ps, and the ECO's whole reroute -88.9 ps. The slew
fix then stopped: ``insert_buffer`` refuses a do-not-touch net. The fix in
2e5eca7 lifts the mark for the repeater and sets it again on both halves.
It was not run: run 89 was started again from its fix stage at that commit
and stopped at once when the session's time ran short, so run 89's top has
no final database and no signoff run. Even with the repeater, the lane's
setup rests on how the router takes this one net.

Run 90: each stage run again from its inputs
--------------------------------------------

``scripts/repro_stage.py`` on run 89's build folder, at 615bf09, one stage
at a time at the flow's 8 threads:

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - outputs
   * - ``rfp_slice``
     - synth, floorplan, gplace, stitch, place, cts, grt, route, eco, fix,
       final, gds, abstract
     - all the same (the GDS apart from its dates)
   * - ``rfp``
     - synth, floorplan, gplace, stitch, cts, grt, route
     - all the same
   * - ``rfp``
     - place
     - ``place.odb`` and ``place.def`` differ in the orientation of the scan
       enable's repeaters (``wire16125 ... FS`` against ``S``), as in run
       78; ``place_timing.rpt`` is the same

The top's ECO, fix, final and GDS stages were not run again: run 89 has no
fix stage or later to compare with. The placement's mirroring differs from
run to run, and the tree stage's legalization gives one and the same
database from either (runs 81 and 89), so the top's stages from the clock
tree on repeat.
