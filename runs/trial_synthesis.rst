Trial synthesis and the queue depth
===================================

The first synthesis of each level (``flow/synth.tcl``, Yosys with ASAP7 LVT
cells at SS, counts from ``yosys stat`` with ABC's buffers included) decided
the build's ``QUEUE_DEPTH``. The slice was synthesized at depths 4, 6 and 8
from copies of the RTL with only the package changed.

.. list-table::
   :header-rows: 1

   * - level
     - depth
     - cells
     - ABC buffers
     - flip-flops
     - cell area
   * - ``rfp_slice``
     - 4
     - 25,979
     - 2,738
     - 1,829
     - 2,758 um2
   * - ``rfp_slice``
     - 6
     - 36,405
     - 4,370
     - 2,501
     - 4,059 um2
   * - ``rfp_slice``
     - 8
     - 44,321
     - 5,758
     - 3,173
     - 5,054 um2
   * - ``rfp``, slices as blocks
     - any
     - 40,330
     - 2,634
     - 5,907
     - 5,034 um2

The bank queues dominate a slice. Every entry of every bank selects among the
eight lanes and its upper neighbour, so the cells grow with the depth at about
4,500 a step of one. Depth 4 is the one nearest the planned 27,000 cells. The
throughput script then ran the workload from the RTL at both ends of the
range:

.. code-block:: text

   depth      RTL    model   target  conflicts
       4    966.9    966.1      900       pass
       8    999.8    999.9      950       pass

Depth 4 keeps the 950 rows per 1,000 cycles that the specification asks of the
built unit, so the package now sets ``QUEUE_DEPTH = 4``. The top's own logic is
about 40,000 cells, against the 17,000 first planned and the 26,000 that the
design review counted from its units (finding 13). The elastic stages hold
about 2,500 flip-flops and the window with its 32-lane result decode about
18,000 cells. Both counts stay under the 1.5 times ``cells`` that the size
check allows (81,000 for a slice and 51,000 for the top).

Not checked here: timing at depths other than 4 and 8, and power.
