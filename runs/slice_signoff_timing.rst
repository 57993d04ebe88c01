Sign-off timing of the routed slice
===================================

Run 21's database (``build/rfp_slice/final.odb``), judged by
``signoff run signoff/rfp_slice.toml --only timing``, which extracts the
parasitics afresh and times every mode at SS, TT and FF. Its worst setup
slack is -87.1 ps, 40 ps better than the flow's own -127.9 ps, on the same
class of paths.

.. code-block:: text

   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.087144 ns (at least 0), req_bank[6] to g_bank[6].u_queue.g_entry[2].u_gate.u_icg/ENA; 582 of 4346 endpoints miss
   FAIL  clocks       6 of 15 items passed
         fail port_skew/func/SS/clk: 0.058477 ns (at most 0.0444), g_bank[1].u_queue.valid[2]$_SDFF_PN0_/CLK at 0.2125, mean 0.2709
         fail slew/func/TT: 134.97 ps (at most 60), read_pos[0][55]$_DFF_P_/CLK; 1 of 1861 pins over
   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 6 pins over; worst _30259_/A1 0.3399 ns (at most 0.32)
   PASS  parasitics, corners, exceptions, constrained, sdc
   figures: setup_slack_ns=-0.087144 hold_slack_ns=0.003536 timed_endpoints=13281

Hold is met at every corner (+3.5 ps). The setup misses are the request lanes
into the enables of the queue entries' clock gates, whose clock pins sit
ahead of their own branches. The port-register skew and the one slow clock
pin come from the same tree. The project's clock-tree script reads 322 ps of
insertion and 145 ps of skew at SS over every register of the slice, and
217 ps and 120 ps at FF.

The fix is in the clock tree and the queue's enable path together: balance the
gated branches as their own sinks and open each entry's gate on registered
state only, selecting the lane data with a multiplexer on the entry's D pins.
The second is an RTL change that moves the queue's budget, so it waits for a
review of the plan. Neither was run in this round.

Whole run
---------

A whole ``signoff run signoff/rfp_slice.toml`` on the same database then ran
every check. Equivalence, the RTL match, gate-level simulation from random
starts, crossings, placement, macros, grid, routing, DRC, LVS, power and IR
drop passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": req_rank[0], req_rank[11], req_rank[1], req_rank[2], req_rank[4] and 2 more
   figures: power_mw=51.224 ir_drop_pct=0.889 setup_slack_ns=-0.087144 hold_slack_ns=0.003536

The seven unread inputs are rank bits that the dispatch rule holds at 0 (the
rank of lane l is at most l), so they are now listed under ``[[allow]]`` with
that reason. The power and the drop rest on the banks' typical view and the
assumed 2.5 mW a bank, so they are estimates.
