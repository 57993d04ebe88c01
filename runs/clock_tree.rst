Clock trees: gated branches, skew and insertion
===============================================

Runs 2, 4, 8, 16 (slice) and 12, 20 (top) of the run table.

The first slice tree (run 2, still at queue depth 8) left the queue entries'
clock-gate enables short by up to 154 ps. Each ICG's CLK pin is a sink of the
tree, and it is clocked about 125 ps before the 41 flip-flops of its own
branch, so the enable, which is launched by those late flip-flops and by the
request lanes, loses that time against the gate's early clock:

.. code-block:: text

   Startpoint: install_bank[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[4].u_queue.g_entry[6].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         262.1  262.1   clock network delay (propagated)
                   64.7    2.5 1101.6 ^ g_bank[4].u_queue.g_entry[6].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                         137.1 1025.1   clock network delay (propagated)
                              -154.2   slack (VIOLATED)

At depth 4 (run 4) the same paths started at -115.8 ps and setup repair
brought the slice to -9.4 ps. The margin is the repair's alone, so a larger
queue or a longer queue write reopens it. A try with ICGx4 gates and no
buffers under them gave -126 ps and 122 ps of clock slew on the gated nets and
was dropped.

The tree's spread is the open problem. The register clock arrival at SS runs
from 201 to 335 ps in run 8 and from 180 to 366 ps in run 16, against the 40 ps
that the plan gives a slice. The gated branches and the SRAM clock pins hung on
the nearest leaves make most of it. The measurement script on run 16's
database:

.. code-block:: text

   FIGURE clock_insertion_ss_ps 319.2
   FIGURE clock_skew_ss_ps 127.9
   FAIL clock_tree: skew 127.9 ps over 100 ps at SS

The top's tree (run 20) is balanced to the slices' insertion from their
timing views. Its registers see a mean arrival of 685 ps at SS (730 ps at
most), and the slice clock pins 354 ps and more, so the unit's insertion is
about 650 to 730 ps against the specification's 595 ps. Flat, on run 12's top
with run 8's slice, the script read 690 ps of insertion and 256 ps of skew at
SS.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - arrival at SS (min / mean / max)
     - setup WNS after repair
     - hold WNS
   * - 4
     - slice
     - 214 / 266 / 310 ps
     - -9.4 ps
     - 0.0 ps
   * - 8
     - slice, chains stitched
     - 201 / 272 / 335 ps
     - -14.4 ps
     - -3.4 ps
   * - 16
     - slice, current RTL
     - 180 / 280 / 366 ps
     - -16.6 ps
     - -71.4 ps
   * - 20
     - top
     - mean 685, max 730 ps
     - -71.4 ps
     - 0.0 ps

What follows: the slice needs its own trunk to the channels with the gated
branches balanced as sinks of their own (clock_tree_synthesis with the tap
nets listed, as the tool notes describe), and the top's tree needs a shorter
path to the slice clock pins, at about 250 ps as planned, instead of
balancing its own registers to the slices' late leaves. Neither was run in
this round. Hold repair in run 16 stopped after 30 buffers (RSZ-0064) with
1,233 endpoints failing by up to 100 ps, mostly scan-in pins of chain
neighbours whose clocks arrive far apart, which the same tree work addresses.
