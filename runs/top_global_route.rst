Top global route: overflow over slices 0 and 1
==============================================

Run 13 of the run table, on the top's clock-tree database of run 12.

FastRoute could not clear the overflow and was stopped by hand in its ninth
extra pass. A scratch run with ``-allow_congestion`` showed where it stood:

.. code-block:: text

   overflow  M3 71,551   M5 14,049   M7 863   (total 86,574)

The overflow sits over slices 0 and 1. The slices block M1 to M6, so only M7
is free there, but the layer assignment keeps the vertical segments of the
nets to slices 2 and 3 on M3 and M5, in gcells whose capacity is 0. About
1,000 nets cross: the request, result, install and scan wires of slices 2 and
3. Setting M7's adjustment to 0 left 80,557 of overflow, and the CUGR router
36,837.

The plan routes those wires on M7 over slices 0 and 1. The global router must
be told so per net, by a layer range of M7 for the nets whose pins lie on
slices 2 and 3 (or by routing them first on M7 alone and fixing their guides),
before the rest of the top is routed. That has not been run, so the top has no
routed database, GDS or sign-off run yet.
