Fluorspar-RFP design review
===========================

The plan was reviewed before any design work, against the requirements alone,
by reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults they could show. A second reading of the plan and the
requirements added two more cases (R2-1 and R2-2). A third reading, of the
requirements and the plan only, took the floorplan change of run 80 (lane
drivers above the lower slices' pins, mirrored sideband register files, split
window leaves and the repair margins) and added R3-1 to R3-9. The lane
drivers were dropped after that reading for their detailed routing, in
favour of sizing the lanes' own drivers, which the rows below take into
account. Each row gives the failing
case, the fix that is now in the plan or the interface document, and the test
or run that must show it. Test names are the testbench runs (``+test=NAME``)
listed in the testbench's test plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Row A (mask 0x01) and row B (mask 0x03) both end with no pending
       filter and hits 0x01. A must pass and B must fail, but a window that
       keeps no mask can only AND the hits.
     - Each window entry keeps the row's mask, and ``res_pass`` is set when
       the hits equal the mask.
     - Mixed-mask rows where an active filter misses and an inactive one
       would miss, checked against the predictor and the model's vectors.
   * - 2
     - serious
     - Eight filters of 1,024 blocks at aligned bases, two on each column.
       Filters on one column share the hash, so each pair's probes land in
       one bank on every row and the rate falls to about 0.85 (0.08 with all
       eight on one column).
     - The offset is ``(h ^ f) & m`` with aligned ranges, so filters on one
       column go to different banks. The build side uses the same rule.
     - The workload run (two filters per column, aligned equal ranges) must
       reach 950 rows per 1,000 cycles. All-zero keys are tested too.
   * - 3
     - serious
     - ``res_ready`` falls for one cycle while a result is offered. With
       ready feeding only a register the retire unit either loses a row or
       offers one every other cycle.
     - Two-entry result output. ``res_ready`` drives both load enables, and
       the retire unit sees a registered free flag.
     - Run with ``res_ready`` random every cycle (each row once and in
       order), and the workload run with ``res_ready`` high.
   * - 4
     - serious
     - At depth 4 a row with five probes in one bank needs five credits and
       never leaves.
     - Per-lane dispatch with a sent mask, so a row can leave over several
       cycles.
     - Directed rows with 5 and 8 probes to one bank, at the built depth and
       at depth 4.
   * - 5
     - serious
     - With a six-cycle credit loop each probe holds a credit for six cycles,
       and depth 4 reaches only about 0.74 rows a cycle.
     - Four-cycle loop: the slice writes the queue straight from the channel
       with the rank sent alongside, and no repeater register sits on the
       request or credit paths.
     - Throughput at depths 4 and 8 from the RTL, beside the cycle model's
       figure (the throughput script).
   * - 6
     - serious
     - Empty-mask rows arrive into an empty window. Each is complete at once,
       so its head read starts on the edge that writes its sideband and it
       leaves with the previous owner's sideband.
     - A window entry is visible to the retire check only from the second
       cycle after its allocation.
     - A stream of empty-mask rows into an empty window, and single ones at
       idle. The register-file model returns a corrupt word for a read at
       the write edge, so the fault cannot pass unseen.
   * - 7
     - serious
     - An APB write is in flight when a 20 ns core reset starts. The APB side
       sees the reset late and answers with an error, but the core has left
       reset, still sees the request and does the write. An access just after
       reset gets an error from a stale flag.
     - Core reset at least five ``apb_pclk`` periods. After reset the core
       acts on a request only once it has seen it low. The error window is
       defined by the synchronized flag, and ``apb_pslverr`` tells whether
       the access took effect.
     - Core reset at its minimum length in each cycle of an APB handshake,
       and an APB access in the first cycle after the reset ends.
   * - 8
     - serious
     - A one-cycle ``rst_n`` pulse in mid-traffic. The top restarts with full
       credits while the slices still run, a pop from before the reset is
       counted, a bank holds one credit too many and later loses a probe.
     - The top's dispatch, credit and window logic is held until every slice
       has been in reset at least four cycles and has left it.
     - A one-cycle ``rst_n`` pulse and one of minimum length in each cycle of
       a probe burst, with later traffic checked against the predictor.
   * - 9
     - minor
     - The 770 ps logic budget left out the scan flop's clock-to-output,
       about 50 ps of OCV between levels and the 40 ps skew share, so slice
       port budgets taken from it would be 100 ps too kind.
     - Budgets by path class: about 700 ps within a level and 660 ps between
       levels. SRAM hold padding ahead of the address multiplexer.
     - Placed timing at SS by path class at both levels, and the slice port
       budgets derived from the between-level figure (plan, Constraints and
       budgets).
   * - 10
     - minor
     - Installs to addresses 0, 32, 64 and so on all hit one bank. A second
       install arrives before the first is written, and one is lost.
     - ``wr_done`` from each slice and one install in flight per slice.
     - Back-to-back installs to one bank while probes use it, then probes of
       those blocks.
   * - 11
     - minor
     - Ready registers with a synchronous reset stay high until the first edge
       after ``rst_n`` falls, so a transfer is taken on that edge and lost.
     - Ready registers take the synchronizer's asynchronous reset and stay off
       the chains.
     - Reset asserted while rows and installs are offered, checking that no
       transfer is taken once ``rst_n`` is low.
   * - 12
     - minor
     - Slices stand flush with the die edges and M7 runs vertically, so a die
       pin facing a slice cannot be reached. The result pins do not fit the
       east edge's upper half, and the ECO's install bus shares the west band
       edge with APB and scan.
     - Pin windows on the band's edges, a 40 um band, the ECO's install
       window reserved on the west.
     - The floorplan check in CI holds each pin to its window and edge.
   * - 13
     - minor
     - Counted from its units the top holds about 26,000 cells, not 17,000.
     - The trial synthesis counts each level, and the plan's size table is
       corrected from it.
     - Cell counts of the first synthesis in the run table.
   * - R2-1
     - serious
     - The build side sends the last blocks A, B and C of a filter to slice 0.
       C waits behind A and B, already accepted. A row accepted just after
       C's handshake reads its bank before C is written, misses and drops a
       matching row. Nothing tells the user when an install is in the bank.
     - The order of a probe and an install of one block is free while the
       install is in flight. ``STATUS.ins_busy`` reads 1 if an install was
       in flight at any time since the previous ``STATUS`` read sampled it,
       and the build side waits for a read that started after its last
       install and returns 0 before it sends dependent rows.
     - ``install``: back-to-back installs, then ``STATUS`` polled until
       ``ins_busy`` reads 0, then probes of every installed block, which must
       hit. ``install_status``: one to three installs to one slice, the last
       on the edge before a ``STATUS`` read starts, with rows probing its
       block in every cycle.
   * - R2-2
     - serious
     - The core synchronizer releases, ``row_ready`` rises at the next edge
       and a row is taken while the slices, window and dispatch are still
       held in reset. If the window leaves reset later, the row's entry is
       cleared and its result never comes.
     - The ready registers keep their asynchronous reset, and their next
       value is held at 0 until the top's logic runs, which is after the
       slices have left reset.
     - A row and an install offered from the first cycle after every reset,
       each of which must produce its result or its write.
   * - R3-1
     - serious
     - The global route's setup margin was 10 ps, but the plan's own figures
       read the slices' result lanes about 30 ps better there than
       extracted, so a result lane repaired to +10 ps reads about -20 ps at
       sign-off, and for slices 2 and 3 only the band's wire can make it up.
     - For the global route's setup repair the slices' output arcs are
       derated 1.15 in place of 1.05 (about 20 ps more on the result lanes).
     - Run 80 and the next full run: the ``from_slice`` class at global
       route against sign-off's timing.
   * - R3-2
     - serious
     - The 50 ps gate on the tree's estimated clock slew was justified by a
       ratio of an SS estimate to a TT route, which says nothing of the
       routed SS slew.
     - The plan now gives run 79's routed figures for its worst pin (54.9 ps
       estimated at SS, 68.9 ps routed at SS, 62.2 ps routed at TT), so TT
       routed is about 1.13 times the estimate and the gate leaves about
       3 ps under the limit. Sign-off judges the limit at TT.
     - Sign-off clocks check (slew at TT) on run 80 and the next full run.
   * - R3-3
     - minor
     - The gate reads only register clock pins, not every pin of the tree
       (gate clock pins, leaf-copy inputs, SRAM and slice pin buffers).
     - Not changed. Sign-off's limit is on register clock pins; the other
       pins are listed as a weakness and read in the run record.
     - Open.
   * - R3-4
     - minor
     - The output spans of the lower slices are driven by the slice's own
       output cells, which the slice's constraints size for 5 fF, while the
       span is about 120 um of M7 and the band's loads.
     - Not changed in this pass. The slice's timing views carry the load
       tables, so the top times the real load, and the result lanes have the
       derate above. A slice load for its output pins is left open.
     - Open; the ``from_slice`` class in the run records.
   * - R3-5
     - minor
     - The stage budgets sum to 865 ps against 863, and the slice's input
       share is 2 ps short of the 545 ps its request path needs.
     - Not changed: the slice meets its 320 ps input budget in sign-off's
       timing (run 44), and the top's share is held by the sized span drivers.
     - Sign-off slack at both levels.
   * - R3-6
     - minor
     - The ECO's hold margin of 5 ps is below the 4 to 6 ps by which flat
       timing reads hold worse inside a slice.
     - The margin is 6 ps.
     - Flat timing at FF on the next full run.
   * - R3-7
     - minor
     - The plan counted 509 lane drivers a slice and left the reset pins
       out.
     - The lane drivers were later dropped for their detailed routing (run
       80), and the lanes' own drivers are sized up in place, so the count
       no longer arises. The plan keeps the case of the reset registers
       that stood in the channel when their pins had no driver.
     - The channel check of the floorplan script; the global route stage's
       count of sized span drivers.
   * - R3-8
     - minor
     - With the sideband files mirrored, their write data (128 nets from the
       row registers west of them) must cross or go round the files.
     - Not changed: the read data and result registers are the larger group
       on the east side, and trial 74 with this orientation routed without a
       marker before its ECO.
     - Route and ECO markers of run 80.
   * - R3-9
     - minor
     - The ECO's slew margin of 10% is below the 20% used at placement for
       nets that are still estimated.
     - Not changed: the route fix stage reads every pin on extracted wires
       after the ECO, puts repeaters on the pins over the limit (one for
       the close pins of a net), and reads its routed result again.
     - Sign-off electrical check on run 80, and on run 114, where it
       found no pin over the limit at the top.
