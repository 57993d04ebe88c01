Second pass: balanced trees, the routed ECO and the top's global route
======================================================================

Runs 23 to 41 of the run table. They start from two RTL changes that the
first pass asked for, with the reasons from its reports:

* The queue-entry clock gates open on registered state and the pop
  (``~valid | pop``), and the request lanes reach the entries' D pins
  through a hold multiplexer. In run 21 the lanes missed the gate enables by
  127.9 ps, because each gate's clock pin sits 125 to 160 ps ahead of its own
  flip-flops.
* The slice reset register is built four times, one for each slice. In run 20
  the one register for all four missed u_slice3/rst_n by 71.4 ps.

The slice then has 28,286 cells after synthesis (26,201 before), most of the
growth being the 1,312 hold multiplexers.

Slice clock tree
----------------

With the first pass's tree settings, the new netlist (run 24) gave a register
arrival of 147 / 247 / 308 ps at SS (min / mean / max) and failed setup on
output and input ports by 33 ps, with 1,948 hold buffers. Grouped by sink,
the damage came from three places:

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - arrival at SS, min / mean / max (ps)
   * - free flip-flops
     - 549
     - 214.5 / 276.5 / 346.3
   * - queue-gated flip-flops
     - 1,312
     - 249.8 / 262.7 / 283.5
   * - SRAM clock pins
     - 8
     - 171.5 / 227.6 / 348.8
   * - queue clock-gate CLK pins
     - 32
     - 167.7 / 180.9 / 206.2

The banks fill the middle of the slice, where the tree builder wants its
trunk, and in obstruction-aware mode it moved the right-hand branch into the
left channel, so that one BUFx8 drove 11 leaves across the banks at 380 ps of
slew. Three banks hung on leaves of the clock-gate tree, which is early, and
bank 1 sat on a trunk net. The fix (commit 74f7cce) builds the tree without
obstruction awareness, moves trunk buffers north of their bank column, gives
each bank a BUFx12f of its own fed from above a register leaf, and puts a
trim buffer ahead of gates whose flip-flops run early. The clock is routed on
M5 and M6, as it is estimated.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - arrival at SS (ps)
     - setup WNS
     - hold buffers
   * - 24
     - cts, first-pass tree
     - 147 / 247 / 308
     - -32.8 ps
     - 1,948
   * - 26
     - cts, balanced tree
     - 230 / 259 / 273
     - -8.9 ps
     - 997
   * - 27
     - grt
     - 233 / 264 / 279
     - -7.0 ps
     - 48 more
   * - 28
     - routed, extracted
     - 229 / 260 / 283
     - -50.1 ps
     - \-

After routing, the gated entries come out about 60 ps ahead of the mean
again (221.8 ps at the worst input path's capture flip-flop against 282.5 ps),
since the trim was set on placement estimates. The project's clock-tree
script on the final slice reads 51.6 ps of skew and 269.8 ps of insertion at
SS, and 37.7 ps and 157.3 ps at FF, so the slice meets the unit's 100 ps but
not the plan's 40 ps share.

Routed ECO
----------

Run 28's worst path was a BUFx2 input buffer on req_pos[36] driving 14 loads
at 310 ps of slew. The ECO stage repairs on the extracted parasitics of the
routed database by sizing, pin swaps and Vt, with the unchanged cells locked.
A first version rerouted only the nets of changed cells. The detailed router
then met over a million violations on the nets it kept and stopped with
``checkConnectivity break`` (run 29), so the stage now takes every signal and
clock wire off and routes the whole slice again on new guides:

.. code-block:: text

   eco: before, setup SS -50.1 ps, hold FF 1.8 ps, hold SS 10.5 ps
   final |       0 |     318 |        0 |      0 |   100 |    +0.1% |    5.029 | ...
   eco: 285 cells new, resized or moved
   eco: detailed route, 0 markers left

Routed again, the slice read -23.3 ps in the flow's timing (run 30), and
-0.37 ps at SS in the sign-off command's own (2 of 4,346 endpoints), with hold
at +1.4 ps and 15 pins over the 320 ps slew limit. A cell and its SLVT twin
share one layout, so a Vt swap on the extracted design, before fill, was tried
for the last picoseconds (run 32). The resizer's own Vt move put cells on other
footprints, a swap by name that included clock-tree buffers cost 11 ps of hold
at FF, and ending the router's incremental mode took the swapped cells' nets
off their wires. The last try met setup in both timers, but the sign-off
command then found 13,522 M2 minimum-area and 12,462 V1 enclosure markers and
three M2 shapes missing from the GDS, which run 30 did not have. We did not
find the cause in this pass, so the swap was taken out again and the final
database was rebuilt from run 30's routed one (run 41).

Top level
---------

The top's global route never cleared in the first pass (run 13). The router
data showed why: FastRoute shuts the top routing layer over any block that
obstructs the layer below it, so M7, the only layer the slices leave free,
had no capacity over them (M7 held 423,115 tracks against 1.94 million with
the slices deleted, and each gcell over a slice read 9 of 9 used). With M8 on
the grid at no capacity, M7 is only halved there. The gcell rows are also
moved so that the pin row of the lower slices reaches into the channel, since
the router otherwise stacked 400 pin vias on the slices' obstructed M6.

That left about 1,900 overflow at the east end of the band, where the retire
window, the sideband SRAMs and the result registers crowd together and M6 is
the only horizontal layer over the SRAMs. A wider gap between the SRAMs made
it worse (3,327 after ten passes). Routability-driven placement with M6 at
0.1 left 457 after ten passes on the placed database.

The first pass's tree balanced the top's registers to the slices' latest
leaf: the four slice clock pins shared one leaf buffer in the middle of the
die, 120 ps of wire from it, and the top's registers sat at 630 to 690 ps
(trial on the slice's clock-tree views). Smaller macro clusters gave the four
slices 249 to 411 ps. The top's tree now keeps the slices' clock pins off the
built tree and gives them a branch of their own, and the earlier branch is
delayed until the top's registers meet the slices' mean. In run 37 the branch
took four delay buffers:

.. code-block:: text

   slice branch: top registers 317.1 ps, slice registers 417.8 ps (204.3 at the pins)
   slice branch: top registers 419.5 ps, slice registers 409.6 ps (196.1 at the pins)
   slice branch: 4 delay buffers
   SS: setup WNS -5.9 ps, hold WNS 0.0 ps

After global route (run 38) the top's tree arrived about 70 ps later than its
placement estimate and the slice branch only about 30 ps later, since the
top's clock is routed on M2 to M7 while both are estimated on M5. The slice
kept its clock on M5 and M6 for that reason, and the top should too. Detailed
routing (run 39) ended after its 20 passes with two markers on one net, an M6
wire of net12898 shorted to VDD at the west edge of slice 1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   detailed route: 2 markers left

The top's routed ECO is switched off in this pass, because it reroutes the
whole top. The routed, extracted top (run 40) reads -136.9 ps of setup at SS
and -20.6 ps of hold at FF, the same in the flow's timing and in the sign-off
command's. The worst class is slice results into the window's clock-gate
enables: like the slice's queue gates before their RTL change, each window
gate's clock pin sits about 120 ps ahead of the top's registers
(361.8 ps against about 480 ps). The same change, a gate that opens on
registered state with the result lanes on the D pins, is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - slice (run 41)
     - top (run 40)
   * - setup WNS at SS, sign-off
     - -0.37 ps, 2 endpoints
     - -136.9 ps, 416 endpoints
   * - hold WNS, sign-off
     - +1.4 ps
     - -20.6 ps at FF, 126 endpoints
   * - router markers
     - 0
     - 2
   * - cells, cell area
     - 30,588, 3,770.1 um2
     - 50,139, 6,387.0 um2
   * - wire length
     - 254,961 um
     - 606,115 um
   * - power on the workload (TT)
     - 55.5 mW
     - 261.0 mW, the slices included
   * - static IR drop
     - 0.60%
     - 1.71%, at the sideband SRAMs

Flat timing of both final netlists with a SPEF for each slice copy reads
-129.2 ps of setup at SS and -20.6 ps of hold at FF in func, and -9.8 ps of
hold at FF in shift. The unit's clock insertion is 509.9 ps at SS, within its
595 ps, and the skew over every register is 138.4 ps at SS and 106.0 ps at FF,
over the 100 ps limit. The slice alone is 51.6 ps.

The top's whole sign-off run stopped its power and IR checks on a workload
named without its seed in the configuration; once named as the bench's run
(``test=workload,seed=1``), both passed in a run of their own.
