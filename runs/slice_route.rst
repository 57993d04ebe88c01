Slice routing: bank-row spacing and a stalled global route
==========================================================

Runs 11, 14, 17 and 19 of the run table.

The first detailed route of the slice (run 11) stopped after 64 passes and
30 minutes with 4 markers, all M4 metal spacing at y = 42.58 um. The lowest
read pin of banks 4 to 7 (``rd_out[0]``) lies on the bank's bottom edge, which
abutted the M4 obstruction of banks 0 to 3 below it. The floorplan now keeps
0.54 um (two rows) between the bank rows. The router is capped at 20 passes,
and the stage is split into a route step that writes the database and counts
the markers and a final step that fills, extracts and fails on any marker.

Run 14 routed the new floorplan globally with no overflow, but the clock
arrival spread grew on the routed estimate (up to 370 ps at SS) and the
incremental repair left -53.1 ps of setup (a request lane to a queue entry's
clock-gate enable) and -40.7 ps of hold. It was stopped in its third router
pass when the RTL changed.

With the clock routed on M4 to M6 only (run 17), the incremental repair after
global route failed with GRT-0229 (vertical edge usage of 65,535 over a limit of
2,600). The clock went back to the signal range, M2 to M6. In run 19 setup
repair at global route was switched off, because it ran eight minutes without
finishing a pass, and hold repair met hold at both corners with 713 buffers.
Setup is -142.9 ps there (request lanes to queue entries) and the SRAM write
class -96.9 ps, so the database went on to detailed routing for a first GDS
and not because timing was near.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - hold WNS
     - overflow
     - markers
   * - 11
     - route, first floorplan
     - -11.6 ps (at grt)
     - 0.0 ps
     - 0
     - 4
   * - 14
     - grt, bank-row gap
     - -53.1 ps
     - -40.7 ps
     - 0
     - stopped
   * - 19
     - grt, no setup repair
     - -142.9 ps
     - 0.0 ps
     - 0
     - see the run table
