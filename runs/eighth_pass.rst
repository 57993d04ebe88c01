Eighth pass: the router's last markers, and the slice views' check values
=========================================================================

Runs 69 to 71 of the run table, and sessions timed on the slice's run 44
database and the top's run 69 database.

Run 69: the route fix stage
---------------------------

Run 68 left 13 router markers at the top, none a short, and the router's
20 passes of the ECO's reroute had not cleared them:

* 4 M6 spacings between wires in the channel west of slice 1 and the strip
  that the global-route stage shuts along the slice's west edge (x = 162.00
  to 162.54 um), the wires ending at x = 161.94 to 161.96 um;
* 9 M4 spacing and end-of-line markers at the low sideband SRAM's west
  edge (x = 274.6 um), where its pins are 24 nm squares at the edge and its
  M4 obstruction begins 0.1 um inside.

The strips hold no metal of the slice. In the slice's final database its M6
straps run from x = 0.54 to 151.74 um, the span of its abstract's M6
obstruction, and no M6 segment of any slice net, signal or supply, ends
outside that span (read from the slice's final DEF). The strips were added
after run 53, whose router ran a channel wire into the obstruction at slice
1's west edge; they keep the router's wires off the outline, and the four
M6 markers stand 0.54 um from the slice's nearest M6 shape.

A new stage between the ECO and the final stage, ``route_fix``, takes the
strips off the routed database and routes again the nets named in the
router's last markers, each losing its wires and keeping its guides, with
every other wire kept. An empty marker list copies the ECO's database byte
for byte, which is what the slice gets. At the top:

.. code-block:: text

   route fix: 8 edge strips taken off
   route fix: 13 markers after the ECO's route
   route fix: round 1, 8 nets routed again: clknet_0_u_retire.g_entry\[33\].entry_clk
     net21351 net16054 net14517 net21349 _06231_ side_data\[54\] side_data\[46\]
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:17:21, elapsed time = 00:11:33
   route fix: round 1, 0 markers left

The stage wrote the same database in a scratch folder and in the build
folder (the same SHA-256). The final stage's timing on it is run 68's but
for the input class (+53.9 ps against +54.0 ps): the clk class +2.4 ps,
slice inputs +0.2 ps, hold met.

The router's own check on a database read back from disk
(``drt::check_drc`` on run 68's ECO database) reported 332 markers, most of
them M3 end-of-line keep-outs, where the router had ended with 13 and the
sign-off command's routing check of the same database counted the same 13.
The stage therefore takes the markers from the router's last report and
does not count them again; this difference was not traced.

``make signoff`` on run 69: the slice ends SIGNOFF PASS (27 checks) again.
The top's routing check passes (0 violations, 0 open nets), and the run
ended SIGNOFF FAIL only on the pending row for routing, which had nothing
left under it; with the row removed, the top's whole ``signoff run`` ended
**SIGNOFF PASS** with 29 checks passed: setup 0 ps at the borrowing scan
lockups, hold +2.0 ps, routing, DRC (the 173 of 864 windows that it drew),
LVS, electrical, clocks, power 261.9 mW and IR drop among them. Flat timing still fails: -48.3 ps at SS in
func on 1,694 endpoints, hold met (+2.0 ps at FF).

Trial 70: where the flat timing's 48 ps go
------------------------------------------

The worst flat path, from ``u_dispatch.req_pos[96]`` into slice 2's queue
entry ``g_bank[5].u_queue.g_entry[0].stored[6]``, reaches the slice's pin
``req_pos[96]`` at 825.9 ps with 230.0 ps of slew, in the flat timing and in
the view-based timing alike. After the pin the two part:

.. list-table::
   :header-rows: 1

   * - 
     - flat timing
     - view-based timing (run 44's SS view)
   * - clock at the slice's clock pin
     - 194.4 ps
     - 194.4 ps
   * - inside the slice: data path, capture clock, setup
     - 442.5 ps, 185.7 ps, 23.0 ps
     - one setup value at the pin: 222.8 ps
   * - slack
     - -48.3 ps
     - +8.7 ps

In the slice alone (run 44's final netlist and SPEF at SS, its func SDC
without the port driver, the input launched at the clock edge), the same
path takes 412.3 ps with no input slew and 442.6 ps with 230 ps: **30.3 ps**
of the gap is the input slew, which a single value cannot carry. Its
capture clock reads 183.2 ps there (185.7 ps in the flat timing, where the
clock pin has 16.7 ps of slew): 2.5 ps. At no input slew the path needs
412.3 + 23.0 - 183.2 = 252.1 ps at the pin, and the view gives 222.8 ps:
the model's value itself is **29.3 ps** short.

The model's values against the slice's own timing, over every input that
has a check (438, rise and fall), with no input slew, at SS:

.. list-table::
   :header-rows: 1

   * - write_timing_model's value against the slice's own timing
     - least
     - median
     - most
   * - setup, under by
     - 13.1 ps
     - 27.1 ps
     - 31.8 ps
   * - hold, under by
     - 13.6 ps
     - 18.4 ps
     - 22.7 ps
   * - output delay at 11.52 fF, latest arrival over the model's value
     - 2.0 ps
     - 4.1 ps
     - 10.0 ps
   * - output delay at 11.52 fF, earliest arrival under the model's value
     - 43.3 ps
     - 48.0 ps
     - 56.6 ps

At FF, the corner of the top's hold check, the same comparison gives
setup values 7.8 to 21.9 ps under (median 15.9), hold 8.1 to 16.2 ps under
(median 10.7), and the earliest output arrivals 22.1 to 29.0 ps under the
model's value. So the views were optimistic for the top's setup and hold at the slice's
inputs, and for its hold from the slice's outputs (one output arc serves
both the latest and the earliest arrival). The shortfall grows with the
path: for eight inputs sampled it is about 10 ps plus 4.7% of the data
path. Its cause inside ``write_timing_model`` was not found (the tool's
source is not on this machine). A second session that wrote the model
before any timing query gave output delays 14.7 ps lower than the
abstract stage's (``wr_done``: 332.4 ps against 347.1 ps at 1.44 fF),
with the same check values; the abstract stage's session is the one the
flow uses.

The abstract stage now times the inputs' checks itself and writes them over
the model's: each input is launched at the clock edge with no input delay,
and its setup value is the worst over its paths of data arrival less the
capture clock's arrival plus the register's setup time (hold: the clock's
arrival plus the hold time less the data's earliest arrival), with no
uncertainty, since the top adds its own. This is done at input slews of 0,
160 and 320 ps (the top's slew limit; 90% of the slices' input pins had up
to 163 ps in run 68, the slowest 303 ps), and each scalar value becomes a
table over the input's transition. For ``req_pos[96]`` at SS, data rising:
setup 252.1, 277.6 and 288.6 ps, hold 54.1, 31.1 and 21.6 ps. The stage
takes about 4.5 minutes a corner more at SS and 6 at FF. A test of the
Liberty patch on a small model runs in CI, and was seen to fail on a
patch that kept the model's values and on one that let an untimed check
through.

The top's run 69 database timed with those views (the flow's session, both
corners, run 69's final SPEF) against run 44's:

.. list-table::
   :header-rows: 1

   * - run 69's top, func
     - run 44's views
     - the measured check values
   * - setup at SS
     - 0.0 ps (scan lockups), 9 endpoints at or under zero
     - -50.9 ps at ``u_slice2/req_pos[96]``, 89 endpoints at or under zero
   * - hold at FF and SS
     - met
     - met
   * - flat timing of the same path
     - -48.3 ps
     - -48.3 ps

The view-based timing now reads the worst flat path within 2.6 ps, on the
safe side. Over the 80 slice input pins that this session read within
30 ps of failing, the view's slack at the pin lay from 2.8 ps under to
2.0 ps over the flat timing's worst path through it (median +0.1 ps); the
few ps left are the clock pin's slew and the tables' interpolation, and
flat timing still judges them. With these views the top's layout misses setup, so the top is
built again from its floorplan (run 71), since every stage of it reads the
views. The outputs' single arc is left as the model writes it: its latest
arrival is within 10 ps, and the earliest arrival's 43 to 57 ps at SS (22 to 29 ps at FF) is time the
top's hold check does not see. Flat timing, which meets hold in every mode
and corner (+2.0 ps at FF), is the check that covers it.

Run 71: the top from its floorplan on the new views
---------------------------------------------------

Run 71 builds the top again from its floorplan in a scratch folder, at 8
threads, with this pass's flow files and the slice's views from the new
abstract stage; the slice's own stages were up to date and were not run.
Its clock tree read -2.4 ps at SS (a slice output into the retire window;
slice inputs +1.8 ps), against run 58's 0.0 ps on the old views, and its
global route -8.6 ps (slice outputs; slice inputs +1.2 ps, the clk class
+3.0 ps) with no overflow, against run 63's -22.0 ps. Its detailed route
took 20 passes to 2 markers (run 63: 5). Extracted, before its ECO, it reads
-67.4 ps at SS (run 63's route: -77.1 ps), by class:

.. code-block:: text

   worst setup slack at SS by class
     input       50.7 ps
     output      103.8 ps
     clk         -67.4 ps
     sram_write  -34.1 ps
     to_slice    -36.6 ps
     from_slice  -61.3 ps
   hold: +2.5 ps at FF, +11.0 ps at SS; 14 slew misses

The worst endpoints are in the retire window: its empty flag (-67.4 ps,
the clk class) and its entries' hit and done registers, fed from the
slices' result outputs (-61.3 ps).

Its first ECO stopped six minutes in. Balancing the slice branch against
the top's tree, it took out one delay buffer ahead of slice 1's pin (the
first time a round took one out since the touched nets are estimated on
their placement), and the slew repair after it stopped:

.. code-block:: text

   eco: slice_pin_delay_617154 taken out ahead of slice_clock_u_slice117144
   eco: slice pins 217.7 201.6 208.8 208.9 ps against 207.0 ps
   eco: round 1, slice branch: 0 delay buffers added, 1 taken out
   [ERROR EST-0104] inconsistent parasitics state

The buffer's net was destroyed under the estimate made for the round. The
ECO stage now estimates the nets on their placement again and reads the
extracted wires back over them when a buffer was taken out; run 71's ECO,
started again with it, went past that point (1 slew miss left after the
slew repair, 271 cells new, resized or moved) and was rerouting when this
was written. Its later stages are in the ninth pass.
