Run table
=========

Every run of the flow that decided something, at 8 threads per OpenROAD run
on ASAP7 with the SRAMs' typical-only views (so every slack that touches an
SRAM is an estimate). Slack is setup at SS and hold at FF with 5% OCV and the
25 ps and 8 ps uncertainties, on the stage's own parasitics: placement
estimates up to the clock tree, global-route estimates at ``grt``, and RCX
extraction after detailed routing. Area is standard-cell area without taps
and fill. A dash means the figure does not exist at that stage. Runs 1 and 2
are at queue depth 8, every later one at depth 4.

The records below explain the runs that changed the plan or the flow:

* Trial synthesis and the queue depth (``trial_synthesis.rst``)
* Clock trees: gated branches, skew and insertion (``clock_tree.rst``)
* Slice routing: bank-row spacing and a stalled global route (``slice_route.rst``)
* Top placement: request wires and scan lockups (``top_place.rst``)
* Top global route: overflow over slices 0 and 1 (``top_global_route.rst``)
* Sign-off timing of the routed slice (``slice_signoff_timing.rst``)
* Second pass: balanced trees, the routed ECO and the top's global route (``second_pass.rst``)
* Third pass: patches kept, the slice signed off, the window's gates (``third_pass.rst``)
* Fourth pass: the allocation pointer, the top's clock and a routed ECO (``fourth_pass.rst``)
* Fifth pass: the counters, the slice pins' slew and the ECO's estimates (``fifth_pass.rst``)
* Sixth pass: the routed ECO on run 58, and the lanes' global routes (``sixth_pass.rst``)
* Seventh pass: the top's last setup misses, and Vt swaps (``seventh_pass.rst``)
* Eighth pass: the router's last markers, and the slice views' check values (``eighth_pass.rst``)
* Ninth pass: the top on the measured views, and the sideband SRAM's pin edge (``ninth_pass.rst``)
* Tenth pass: the last slew misses, the short at slice 1's edge, and trial 74 routed (``tenth_pass.rst``)
* Eleventh pass: every stage run again from its inputs, and the top's placement (``eleventh_pass.rst``)
* Twelfth pass: estimates against extraction, lane drivers, and the clock's leaves (``twelfth_pass.rst``)
* Thirteenth pass: the landed flow from a clean checkout, and the clock wires through the ECO (``thirteenth_pass.rst``)
* Fourteenth pass: the window's clock gates balanced, and a clean run of the landed flow (``fourteenth_pass.rst``)
* Fifteenth pass: the lane drivers over their columns, and the last picosecond (``fifteenth_pass.rst``)
* Sixteenth pass: scan_en timed in shift, the STATUS read, and one layout for both (``sixteenth_pass.rst``)
* Seventeenth pass: the repaired top routed, and where its router spends its time (``seventeenth_pass.rst``)
* Eighteenth pass: the whole flow again from an empty build folder, and where the window's gates go (``eighteenth_pass.rst``)
* Nineteenth pass: the flow on a faster machine, and the window's gates copied (``nineteenth_pass.rst``)
* Twentieth pass: the top's sign-off misses from a clean checkout, and the lane under both (``twentieth_pass.rst``)

.. list-table::
   :header-rows: 1
   :widths: 4 9 27 9 10 8 8 8 9 8

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC markers
     - cells
     - area (um2)
   * - 1
     - rfp_slice
     - place
     - -9.0
     - -30.3
     - -12.0
     - -
     - -
     - 47,261
     - 5,696.1
   * - 2
     - rfp_slice
     - cts (QUEUE_DEPTH 8 netlist)
     - -154.2 before repair
     - -16,367
     - -
     - -
     - -
     - 47,261 + tree
     - -
   * - 3
     - rfp_slice
     - place (commit 208d35a, QUEUE_DEPTH 4)
     - -4.2
     - -4.2
     - -11.8
     - -
     - -
     - 24,589
     - 2,957.3
   * - 4
     - rfp_slice
     - cts
     - -9.4
     - -57.9
     - 0.0
     - -
     - -
     - 26,634
     - 3,187.7
   * - 5
     - rfp
     - place (slice views from the placed depth-4 slice)
     - 0.0
     - 0.0
     - -15.6
     - -
     - -
     - 47,153
     - 5,819.8
   * - 6
     - rfp_slice
     - grt
     - -14.2
     - -77.6
     - 0.0
     - 0
     - -
     - 27,097
     - 3,224.6
   * - 7
     - rfp_slice
     - place (scan chains stitched)
     - -10.4
     - -10.4
     - -8.8
     - -
     - -
     - 22,751
     - 2,879.5
   * - 8
     - rfp_slice
     - cts (stitched)
     - -14.4
     - -362.8
     - -3.4
     - -
     - -
     - 26,201
     - 3,211.7
   * - 9
     - rfp_slice
     - grt (stitched)
     - -11.6
     - -81.6
     - 0.0
     - 0
     - -
     - 26,802
     - 3,260.4
   * - 10
     - rfp
     - place (stitched; slice views from the stitched slice's clock tree stage)
     - -148.3
     - -1,666.5
     - -12.3
     - -
     - -
     - 41,357
     - 5,577.4
   * - 11
     - rfp_slice
     - route (stitched, first floorplan)
     - -
     - -
     - -
     - 0
     - 4
     - 26,802
     - 3,260.4
   * - 12
     - rfp
     - cts (slice views from run 8)
     - -301.3
     - -4,927.4
     - 0.0
     - -
     - -
     - 51,007
     - 6,463.5
   * - 13
     - rfp
     - grt (run 12's database; not completed)
     - -
     - -
     - -
     - 86,574
     - -
     - -
     - -
   * - 14
     - rfp_slice
     - grt then route (bank-row gap; killed in its 3rd router pass)
     - -53.1
     - -2,367.5
     - -40.7
     - 0
     - 3,783 at pass 3
     - 27,649
     - 3,322.4
   * - 15
     - rfp_slice
     - place (commit 517a7dc RTL, bank-row gap)
     - -0.9
     - -1.3
     - -8.1
     - -
     - -
     - see cts
     - -
   * - 16
     - rfp_slice
     - cts
     - -16.6
     - -137.0
     - -71.4
     - -
     - -
     - 25,665
     - 3,164.1
   * - 17
     - rfp_slice
     - grt (clock routed on M4 to M6)
     - -149.8 before repair
     - -13,342
     - -
     - 0
     - -
     - -
     - -
   * - 18
     - rfp
     - place (commit 517a7dc RTL, slice views from run 16's clock tree, scan_in cut in func)
     - 0.0
     - 0.0
     - -12.9
     - -
     - -
     - 41,182
     - 5,579.7
   * - 19
     - rfp_slice
     - grt (no setup repair)
     - -142.9
     - -67,434.8
     - 0.0
     - 0
     - -
     - 26,380
     - 3,216.3
   * - 20
     - rfp
     - cts (slice views from run 16)
     - -71.4
     - -4,095.0
     - 0.0
     - -
     - -
     - 50,666
     - 6,481.9
   * - 21
     - rfp_slice
     - route, final, gds (database of run 19)
     - -127.9
     - -50,082.5
     - 0.0
     - 0
     - 0
     - 26,380
     - 3,216.3
   * - 22
     - rfp_slice
     - checks on run 21
     - -
     - -
     - -
     - -
     - 0
     - 26,380
     - 3,216.3
   * - 23
     - rfp_slice
     - place (commit dee1d15 RTL: queue gates on registered state, four slice reset registers)
     - -7.2
     - -78.3
     - -5.0
     - -
     - -
     - 28,437
     - 3,482.1
   * - 24
     - rfp_slice
     - cts (first-pass tree settings)
     - -32.8
     - -767.4
     - -27.2
     - -
     - -
     - 30,967
     - 3,753.3
   * - 25
     - rfp_slice
     - grt (first-pass tree, no setup repair)
     - -61.9
     - -30,087.5
     - 0.0
     - 0
     - -
     - 31,862
     - 3,818.5
   * - 26
     - rfp_slice
     - cts (balanced tree, commit 74f7cce)
     - -8.9
     - -
     - 0.0
     - -
     - -
     - 30,432
     - 3,717.8
   * - 27
     - rfp_slice
     - grt (clock on M5 and M6, setup repair on the worst fifth)
     - -7.0
     - -157.9
     - 0.0
     - 0
     - -
     - 30,588
     - 3,761.5
   * - 28
     - rfp_slice
     - route, final
     - -50.1
     - -4,396.9
     - 0.0
     - 0
     - 0
     - 30,588
     - 3,761.5
   * - 29
     - rfp_slice
     - eco (changed nets rerouted; failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 30
     - rfp_slice
     - eco (whole reroute), final, gds
     - -23.3
     - -1,393.4
     - 0.0
     - 0
     - 0
     - 30,588
     - 3,770.1
   * - 31
     - rfp_slice
     - final with the resizer's Vt move (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 32
     - rfp_slice
     - final with a Vt swap by name on the extracted design (three tries, none kept)
     - 0.0 to -6.1
     - -
     - 0.0 to -11.0
     - 0
     - 0
     - 30,588
     - 3,770.1
   * - 33
     - rfp
     - trial cts (slice views of run 26, stock macro tree)
     - -29.4
     - -
     - 0.0
     - -
     - -
     - 50,614
     - 6,443.1
   * - 34
     - rfp
     - trial cts (macro clusters of 40 um)
     - -116.9
     - -
     - 0.0
     - -
     - -
     - 52,837
     - 6,642.7
   * - 35
     - rfp
     - trial global-route probes on placed databases
     - -
     - -
     - -
     - 457 to 3,327
     - -
     - -
     - -
   * - 36
     - rfp
     - floorplan to place (views of run 30)
     - 0.0
     - 0.0
     - -12.4
     - -
     - -
     - 41,423
     - 5,570.4
   * - 37
     - rfp
     - cts (slice branch)
     - -5.9
     - -37.0
     - 0.0
     - -
     - -
     - 47,422
     - 6,170.0
   * - 38
     - rfp
     - grt (M8 ceiling, gcell rows moved, M6 at 0.1)
     - -71.9
     - -5,441.2
     - -22.8
     - 0
     - -
     - 50,139
     - 6,387.0
   * - 39
     - rfp
     - route (run 38's database)
     - -
     - -
     - -
     - 0
     - 2
     - 50,139
     - 6,387.0
   * - 40
     - rfp
     - eco (held back), final, gds
     - -66.8
     - -9,086.2
     - -20.6
     - 0
     - 2
     - 50,139
     - 6,387.0
   * - 41
     - rfp_slice
     - final, gds and views again from run 30's routed database
     - see run 30
     - -
     - -
     - 0
     - 0
     - 30,588
     - 3,770.1
   * - 42
     - rfp_slice
     - cts and grt again (same databases), eco (25 ps margin, slew repair), final, gds, views
     - -26.7
     - -2,116.2
     - 0.0
     - 0
     - 0
     - 30,599
     - 3,784.3
   * - 43
     - rfp
     - synth (window gates on registered state) to cts; grt with the clock on M5 to M7 stopped in its 38th extra pass
     - -3.4
     - -4.6
     - 0.0
     - not cleared
     - -
     - not read
     - not read
   * - 44
     - rfp_slice
     - eco again (Vt swaps chosen), final with 456 swaps, gds, views
     - -19.2
     - -710.2
     - 0.0
     - 0
     - 0
     - 30,599
     - 3,784.3
   * - 45
     - rfp
     - floorplan to cts on run 44's views; grt, clock on M4 to M7
     - 0.0
     - 0.0
     - 0.0
     - 732 after 50 passes
     - -
     - 47,104
     - 6,149.7
   * - 46
     - rfp
     - grt, M4 derated by 0.1
     - -
     - -
     - -
     - 94 after 50 passes
     - -
     - -
     - -
   * - 47
     - rfp
     - grt, clock on M2 to M7 as in run 40 (second build folder)
     - -
     - -
     - -
     - 692 after 50 passes
     - -
     - -
     - -
   * - 48
     - rfp
     - grt with M6 not derated, route, eco (measured only), final, gds by hand
     - -119.3
     - -17,765.1
     - -3.6
     - 0
     - 27
     - 48,322
     - 6,244.4
   * - 49
     - rfp
     - grt with every other layer at 0.2 (second build folder), stopped in detailed routing
     - -53.8
     - -789.9
     - -2.1
     - 0
     - -
     - 48,012
     - 6,223.1
   * - 50
     - rfp
     - cts on run 48's placement with the new leaf, gated-leaf, SRAM-clock and slice-pin steps (scratch folder)
     - 0.0
     - 0.0
     - 0.0
     - -
     - -
     - 47,106
     - 6,150.6
   * - 51
     - rfp
     - eco routing only the changed nets, on run 48's routed database (scratch folder); stopped, did not converge
     - -119.3 before
     - -
     - -3.6 before
     - -
     - 20,184 in the router's first pass
     - -
     - -
   * - 52
     - rfp
     - synth to route (allocation pointer RTL, new clock-tree steps, 25% slew margin at grt)
     - -91.5 extracted (-40.3 at grt)
     - -6,071.4 (-82.1 at grt)
     - -4.8 extracted (0.0 at grt)
     - 0
     - 4
     - 48,618
     - 6,280.2
   * - 53
     - rfp
     - eco (slice pins rebalanced on the extracted wires, one whole reroute), final, gds
     - -90.7
     - -597.4
     - +3.0
     - 0
     - 2
     - 48,718
     - 6,293.8
   * - 54
     - rfp_slice
     - cts, grt, eco, final and views again on the changed scripts; identical to run 44
     - +3.9 (sign-off)
     - -
     - +1.9 (sign-off)
     - 0
     - 0
     - 30,599
     - 3,784.3
   * - 55
     - rfp_slice
     - cts to final again on the changed shared scripts (twice); identical databases to run 44
     - +3.9 (sign-off)
     - -
     - +1.9 (sign-off)
     - 0
     - 0
     - 30,599
     - 3,784.3
   * - 56
     - rfp
     - synth to grt (counter and release RTL, gated-leaf and M6-strip fixes); stopped before detailed routing
     - -113.4 at grt (to_slice)
     - -1,792.2 at grt
     - -3.0 at grt
     - 0
     - -
     - 48,113
     - 6,250.4
   * - 57
     - rfp
     - floorplan to place with the design's 320 ps slew limit; cts stopped at 128 slice-branch buffers
     - +22.5 at place (clk)
     - 0.0
     - -
     - -
     - -
     - 42,299
     - 5,667.6
   * - 58
     - rfp
     - cts (fixed branch balance), grt (105 minutes of slew repair), route; eco stopped on signal 8 in its first round
     - -102.6 extracted (-134.9 at grt, 0.0 at cts)
     - -398.2 at grt
     - -5.8 extracted (-0.6 at grt)
     - 0
     - 69
     - 49,070 at grt
     - 6,370.1 at grt
   * - 59
     - rfp
     - grt on run 58's clock tree with a 10% slew margin (scratch folder); 70 minutes of slew repair
     - -89.3 at grt (to_slice)
     - -570.2 at grt
     - -0.2 at grt
     - 0
     - -
     - 48,959
     - 6,352.7

Notes on the runs
-----------------

Run 1 (rfp_slice, place). Rerun on the committed RTL with the flow at 8 threads and the new constraint check (async inputs and unstitched scan outputs taken by name); same result as before, so the netlist is deterministic. The -9 ps is the request-lane input class (queue write behind req_*); hold misses are SRAM addr_in at ideal clocks, left to the clock-tree stage.

Run 2 (rfp_slice, cts (QUEUE_DEPTH 8 netlist)). Killed. After the tree the queue-entry clock-gate enables missed by up to 154 ps: each ICG CLK pin is clocked about 125 ps ahead of the 41 flops of its own branch. A second try with ICGx4 and no buffers under the gates gave -126 ps and 122 ps of clock slew on the gated nets, so it was dropped. The scan enable also had no buffer tree (constant under case analysis, so repair left it; 35 ns slew on SE pins): cts.tcl now lifts the case analysis for one repair_design. SRAM hold padding crashed in insert_buffer without explicit names; fixed.

Run 3 (rfp_slice, place (commit 208d35a, QUEUE_DEPTH 4)). The RTL commit changed the slice to depth 4 (die 147.96 x 106.38 um, 53.7% utilization). Worst class output (-4.2 ps); hold misses are SRAM addr_in at ideal clocks.

Run 4 (rfp_slice, cts). Default tree (BUFx12f root, M5 wire RC, SRAM clock pins hung on the nearest ungated leaf). Before repair -115.8 ps on the ICG enables (same cause as run 2, smaller at depth 4); setup repair reached -0.1 ps, then 669 SRAM hold buffers on the legs ahead of the address and enable gates (8 rounds) and 769 more from hold repair. Register clock arrival at SS 214 / 266 / 310 ps (min / mean / max), at FF 109 / 133 / 171 ps.

Run 5 (rfp, place (slice views from the placed depth-4 slice)). The 335 dispatch registers that drive slice req_* pins are packed and fixed in a 48 x 6.5 um fence at the band's south edge over the vertical channel (the placer's own region fence diverged, GPL-0305, and the first packing broke the placement padding, DPL-0033). to_slice went from -127.9 ps (earlier interim run) to +15.3 ps. Ideal clocks.

Run 6 (rfp_slice, grt). M2 to M6, 0.25 adjustment, 25.8% usage, no overflow. Before repair on the routed estimate -39.8 ps (72 endpoints); repair brought it to -14.2 ps, worst class output (rsp_* at 650 ps). Clock arrival at SS 219 / 273 / 327 ps, at FF 113 / 137 / 184 ps.

Run 7 (rfp_slice, place (scan chains stitched)). flow/scan_stitch.tcl joined the flow between global and detailed placement: 8 chains of 232 to 233 flops, one lockup latch each, and the 1,861 SI tie cells gone. Detailed placement now runs check_constraints after the stitch, where unconstrained scan outputs are no longer accepted. Worst class output (-10.4 ps).

Run 8 (rfp_slice, cts (stitched)). Same tree settings. 603 SRAM hold buffers ahead of the address and enable gates, then 2,214 from hold repair (the SI pins keep their hold checks in func, so the chains are padded here too). Register clock arrival at SS 201 / 272 / 335 ps, at FF 96 / 137 / 186 ps: 134 ps from earliest to latest, over the 40 ps the plan gives a slice (the ICG branches and the SRAM pins hung on leaves).

Run 9 (rfp_slice, grt (stitched)). 26.5% usage, no overflow; the incremental repair met hold at both corners. Worst class input (req_* to queue entries). Arrival at SS 218 / 280 / 338 ps.

Run 10 (rfp, place (stitched; slice views from the stitched slice's clock tree stage)). Ideal clocks at the top against slice views that carry the slice's 280 ps insertion, so the numbers mix two clock states. Every failing path is a scan path in func: slice scan_out to a top lockup latch to the next slice's scan_in (to_slice -134.9 ps, a DLLx3 driving 48 fF across a slice with 531 ps slew), and the last lockup to scan_out[*] (output -148.3 ps against the 100 ps token budget). Functional classes: clk +30.5, input +153.7, sram_write +118.7 ps. Chains: 8 core chains of 1,652 to 1,653 flops with 5 lockups each, the APB chain of 99 flops.

Run 11 (rfp_slice, route (stitched, first floorplan)). The router stopped at 4 markers after 64 passes (30 min), all M4 Metal Spacing at y = 42.58 um: the lowest read pin (rd_out[0]) of banks 4 to 7 lies on their bottom edge, which abutted the M4 obstruction of banks 0 to 3 below. The floorplan now keeps 0.54 um (two rows) between the bank rows, the router is capped at 20 passes, and the stage is split into route (route.odb, marker count) and final (fill, final database, extraction, reports; it fails on any marker once its files are written).

Run 12 (rfp, cts (slice views from run 8)). Tree balanced to the slices' insertion from their views: top register clock arrival at SS mean 620 ps, max 725 ps (with the apb_pclk registers at 82 ps in the same list); slice clock pins 332 ps and more, so the unit reaches about 332 + 272 = 604 ps, over the 595 ps limit. 7,553 hold buffers. Worst classes are scan paths (to_slice -301.3 through a lockup latch into u_slice2/scan_in[1], output -142.2 to scan_out[*]); the worst functional request path (u_dispatch.req_tag[42] to u_slice2/req_tag[36]) was -12.0 ps and the worst result path (u_slice3/rsp_valid[5] to a window clock-gate enable) -45.7 ps. The func SDC now cuts paths through the slices' scan_in pins (SI is never sampled with scan_en held low; the slice views keep those arcs).

Run 13 (rfp, grt (run 12's database; not completed)). FastRoute could not clear the overflow (stopped by hand at its 9th extra pass; a scratch run with -allow_congestion: M3 71,551, M5 14,049, M7 863). It sits over slices 0 and 1, where the slices block M1 to M6 and only M7 is free: the layer assignment keeps vertical segments on M3 and M5 there (gcells of capacity 0). With M7's adjustment at 0: 80,557; with the CUGR router: 36,837. The request, result, install and scan wires of slices 2 and 3 (about 1,000 nets) all cross slices 0 and 1.

Run 14 (rfp_slice, grt then route (bank-row gap; killed in its 3rd router pass)). After the tree -8.2 ps and FF hold -8.8 ps; on the routed estimate the clock arrival spread grew (SS max 370 ps, FF max 221 ps) and the incremental repair left -53.1 ps setup (req_bank to an entry clock-gate enable, with two hold buffers in the path) and -40.7 ps hold. Killed because commit 517a7dc rewrote rfp_slice.sv and rfp_retire.sv, and the slice was rerun from synthesis on the committed RTL.

Run 15 (rfp_slice, place (commit 517a7dc RTL, bank-row gap)). Rerun from synthesis on the committed RTL.

Run 16 (rfp_slice, cts). 524 SRAM hold buffers ahead of the gates, then hold repair stopped after 30 buffers (RSZ-0064) with 1,233 endpoints at up to -100 ps, mostly SI pins of chain neighbours whose clocks arrive far apart (SS arrival 180 / 280 / 366 ps, FF 86 / 141 / 213 ps). Not understood yet; the run before it, on the previous RTL, inserted 2,214 hold buffers and met hold.

Run 17 (rfp_slice, grt (clock routed on M4 to M6)). Failed inside the incremental repair: GRT-0229 (vertical edge usage 65535 over a limit of 2600). Clock routing went back to the signal range (M2 to M6) of the earlier runs and global route was restarted from this cts database. The restart and the stages after it were run with the stage commands that make prints, not through make, because a concurrent rerun of the floorplan stage had removed the slice's floorplan stamp.

Run 18 (rfp, place (commit 517a7dc RTL, slice views from run 16's clock tree, scan_in cut in func)). Die 305.64 x 262.17 um, band utilization 49.2%. All classes positive at SS with ideal top clocks: to_slice +75.5, from_slice 0.0, output +62.0, clk +7.2, sram_write +81.0 ps. Stages run from make's printed commands (see run 17).

Run 19 (rfp_slice, grt (no setup repair)). Restart of run 17 with setup repair at this stage switched off (it ran eight minutes without ending a pass); 713 hold buffers met hold at both corners. Worst classes input -142.9 (req_* to queue entries) and sram_write -96.9 ps. Clock arrival at SS 188 / 298 / 364 ps, at FF 91 / 154 / 212 ps. Sent on to detailed routing for the database and GDS, not because timing was near.

Run 20 (rfp, cts (slice views from run 16)). 580 SRAM hold buffers and 7,267 from hold repair; hold met at both corners. Worst classes: to_slice -71.4 (u_reset_ctrl.slice_rst_n to u_slice3/rst_n, one register for four slices), clk -25.1 (u_row_in.tag[4] to a window clock-gate enable), from_slice -4.0, input +24.2, sram_write +47.2, output +114.8 ps (scan_out through the last lockup now meets its 100 ps). Top register clock arrival at SS mean 685 ps, max 730 ps; the SRAM and slice pins 354 ps and up. Global route not started (run 13).

Run 21 (rfp_slice, route, final, gds (database of run 19)). Bank-row gap cleared the M4 markers: 13,143 markers in the first pass, 0 after the 7th, 12 min at 8 threads. Fill needed SLVT fillers beside the SLVT cells (DPL-0050), added. Extracted (RCX, one corner of rules for both) at SS: input -127.9 (req_* into queue clock-gate enables), clk -31.5, sram_write -72.9, output +66.3, sram_read +137.2 ps; hold met at both corners. Register clock arrival at SS 187 / 293 / 338 ps, at FF 89 / 149 / 192 ps. final.gds streamed (117 cells; fakeram left empty as allowed). 200,376 filler cells.

Run 22 (rfp_slice, checks on run 21). Slice views rewritten from final.odb and final.spef, one session per corner (SS, FF, TT). signoff --early on final.odb: PARTIAL, placement (taps), exceptions, constrained and sdc pass. signoff --only placement,macros,grid,routing: all four pass (wire 226,500 um). signoff --only drc,lvs: both pass (DRC on 36 of 165 windows; 13,921 markers in the 12 stock-block rules, not judged). Timing, clocks, power, IR, equivalence and the rest were not run.

Runs 23 to 38 are explained in ``second_pass.rst``. Run 29 stopped in detailed
routing with over a million violations and ``checkConnectivity break``. Run 31
stopped in the placement check because the resizer's Vt move put three cells
on other footprints. Run 32 swapped cells to SLVT by name: the first try also
swapped clock-tree buffers and left hold at -11.0 ps at FF, the second ended
the global router's incremental mode and so took 1,372 nets off their wires,
and the third (setup -6.1 ps in the flow's timing, 0 in sign-off's) broke the
routing, DRC and LVS checks of the sign-off command (13,522 M2 minimum-area
and 12,462 V1 enclosure markers, three M2 shapes missing from the GDS), for a
cause not found in this pass. The Vt swap was taken out of the final stage,
and run 41 rebuilt the final database from run 30's routed one. Runs 33 to 35 ran in a separate checkout at 4
threads, on views of run 26's clock tree, and changed only what went into the
flow. Runs 36 to 38 ran from make with the slice stages marked as made
(``make -o``), so that edits of shared scripts did not rerun the slice.

Runs 42 to 49 are explained in ``third_pass.rst``, runs 50 to 54 in ``fourth_pass.rst``,
and runs 55 to 59 in ``fifth_pass.rst``.
Runs 52 and 53 ran each stage of the top with the command that make prints
for it, under the same stamps, so that the slice's stages, run again on the
changed scripts through make (run 54), did not hold the top back; ``make
signoff`` then found every stage up to date.
The slice's setup WNS and TNS in runs 42 and 44 are the flow's, on its own
extraction, which reads the input paths about 23 ps slower than the sign-off
command's (-3.6 and +3.9 ps there).

Runs 60 to 65 are explained in ``sixth_pass.rst`` and runs 66 to 68 in
``seventh_pass.rst``. Run 67 ran at 4 threads per OpenROAD run.

.. list-table::
   :header-rows: 1
   :widths: 4 9 27 9 10 8 8 8 9 8

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC markers
     - cells
     - area (um2)
   * - 60
     - rfp
     - eco on run 58's routed database (legalizer grid set up); its slew repair stopped on RSZ-0074 before any change
     - -102.6 extracted (before)
     - -
     - -5.8 extracted (before)
     - 0
     - 69 (route)
     - -
     - -
   * - 61
     - rfp
     - eco on run 58's routed database (touched nets on placement estimates, branch balance settled), final, make signoff
     - -39.1 (sign-off)
     - -1,593 (sign-off)
     - +4.6 (sign-off)
     - 0
     - 15
     - 49,170
     - 6,390.1
   * - 62
     - rfp
     - grt on run 58's clock tree in scratch sessions: the stage's steps timed one by one, and fresh global routes with and without resistance-aware layer assignment (no repair)
     - -91.8 after the stage's repair; unrepaired -173.1, resistance-aware -23.4
     - -
     - +5.5 after the repair; unrepaired -30.8, resistance-aware -1.6
     - 0
     - -
     - -
     - -
   * - 63
     - rfp
     - grt with resistance-aware layer assignment on run 58's clock tree, then route (scratch folder, both databases taken into the build)
     - -22.0 at grt (clk)
     - -1,379.3 at grt
     - 0.0 at grt
     - 0
     - 5
     - 48,322 at grt
     - 6,299.8 at grt
   * - 64
     - rfp
     - eco on run 63's route, final, make signoff
     - -35.8 (flow's final timing; -77.1 extracted before the eco)
     - -3,893.8
     - +2.0
     - 0
     - 13
     - 48,405
     - 6,313.5
   * - 65
     - rfp
     - grt in up to three repair rounds on routes estimated afresh, then route (scratch folder, run 58's clock tree)
     - 0.0 at grt (-22.0, -57.1, 0.0 by round)
     - 0.0 at grt
     - +8.8 at grt
     - 0
     - 75
     - 48,385 at grt
     - 6,308.9 at grt
   * - 66
     - rfp
     - eco on run 63's route with the touched nets' estimates scaled to the extraction (scratch folder, trial script), stopped in round 2
     - -29.3 after round 1 (-77.1 before)
     - -
     - +3.9 after round 1
     - 0
     - 74 after round 1
     - -
     - -
   * - 67
     - rfp
     - synth to cts with the probe stage's output registers behind a clock gate (scratch copy, 4 threads, not in the design)
     - -0.5 at cts (the gate's enable); probe registers +232.5
     - -0.7 at cts
     - 0.0 at cts
     - -
     - -
     - 47,855 at cts
     - 6,223.5 at cts
   * - 68
     - rfp
     - eco on run 63's route with Vt swaps on its rerouted wires, final, make signoff
     - 0 (sign-off; the flow's final timing +2.4 at a register, +0.2 at a slice input; -35.8 before the Vt swaps)
     - 0
     - +2.0 (sign-off)
     - 0
     - 13
     - 48,405
     - 6,313.5
   * - 69
     - rfp
     - route fix on run 68's ECO database (strips off, the 8 nets of its 13 markers routed again), final, make signoff
     - 0 (sign-off; the flow's final timing +2.4 at a register, +0.2 at a slice input)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 48,405
     - 6,313.5
   * - 70
     - rfp
     - run 69's final database timed in the flow's session with the slice's views from the new abstract stage (measured setup and hold tables), no change to the layout
     - -50.9 (89 endpoints at or under zero; flat timing -48.3 on the same path)
     - -
     - met at FF and SS
     - -
     - -
     - 48,405
     - 6,313.5
   * - 71
     - rfp
     - floorplan to make signoff on the slice's measured views (scratch folder to the route fix, then the build); ECO after the EST-0104 mend, route fix with the pin-access rerun (23 markers to 11), final, make signoff: top SIGNOFF FAIL on routing, LVS and electrical (11 M6 shorts, 3 slew pins); flat timing passes
     - 0 (sign-off, scan lockups; flat 0.0); -67.4 extracted after route, -35.4 after the ECO's round before its 304 Vt swaps
     - 0
     - +1.3 (sign-off; flat +1.3 at FF)
     - 0
     - 11 (all M6 shorts)
     - 48,233
     - 6,288.5
   * - 72
     - rfp
     - route fix trial on run 71's ECO database (scratch folder): a second round on the 17 nets of the first round's 11 markers; stopped after its sixth pass
     - -
     - -
     - -
     - -
     - 232 after the first pass, 26 after the sixth
     - -
     - -
   * - 73
     - rfp
     - route fix trial on run 71's ECO database (scratch folder): the markers' nets and the 196 nets whose guides pass within 0.5 um of a marker routed again; stopped after its eighth pass
     - -
     - -
     - -
     - -
     - 1,958 after the first pass, 89 after the eighth
     - -
     - -
   * - 74
     - rfp
     - trial: floorplan to global route with both sideband SRAMs mirrored (pins east), scratch folder, not in the flow; then detailed route, and an ECO that stopped on EST-0104 and, run again at a 13.5 ps slice-pin tolerance, was stopped in its reroute
     - -40.6 at grt (probe stage; -12.2 at place, -4.3 at cts); -74.5 extracted after route
     - -5,483 at grt
     - met at grt; -0.9 extracted after route
     - 0 after 12 extra passes (run 71: 19)
     - 0 after detailed route (run 71: 2)
     - 48,485 at grt
     - 6,296.4 at grt
   * - 75
     - rfp
     - slew fix and route fix on run 71's ECO database, then the final stage (scratch folder): a repeater on each of the 3 slew pins, round 1 of the route fix with their split nets
     - 3.0 at the slice inputs, 3.2 at the worst register (final timing, after the Vt swaps)
     - 0
     - met (final timing)
     - -
     - 2 (one M6 short against slice 1, marked twice)
     - 48,236
     - 6,288.8
   * - 76
     - rfp
     - route fix trials on run 75's first-round database (scratch folder): the short's net with its guides copied, moved, or copied with M7 shut over slice 1's edge
     - -
     - -
     - -
     - -
     - 2 copied; DRT-0218 moved; 0 with the keep-out
     - -
     - -
   * - 77
     - rfp
     - make signoff on 85ffec5's flow over run 71's databases to the ECO: slew fix (3 repeaters), route fix round 1 with the keep-out (23 markers to 0), final, GDS; SIGNOFF PASS at both levels once the stale pending rows were removed (7c1765a)
     - 0 (sign-off, scan lockups; flat 0.0); final timing 3.0 at the slice inputs
     - 0
     - +4.8 (sign-off; flat +4.5 at FF)
     - 0
     - 0
     - 48,236
     - 6,288.8
   * - 78
     - both
     - each of the 25 stages of 8e20e0f run again in an empty folder from the build folder's inputs (``scripts/repro_stage.py``): 24 wrote the same outputs (SPEF and GDS apart from their dates); the top's place differs (17,956 cells mirrored against 17,958)
     - top place: same WNS, hold TNS -1,149.52 against -1,149.47
     - -
     - -
     - -
     - -
     - -
     - -
   * - 79
     - rfp
     - cts to GDS in a clean clone from run 78's placement (the top as ``make`` builds it): route 24 markers; ECO stopped on EST-0104 after two delay buffers were taken out, mended (5ba933c) and run again (-113.4 ps extracted, -43.5 after its round, -6.1 after 213 Vt swaps, 9 markers); route fix 4 repeaters and 0 markers; signoff FAIL on slack and clocks
     - -6.0 (sign-off -6.0, 2 endpoints; flat -4.6); -54.2 at grt
     - -10.3
     - hold met (flat +2.8 at FF)
     - 0
     - 0
     - 48,267
     - 6,298.3
   * - 80
     - rfp
     - floorplan to detailed route in scratch clones, six tries and a control (twelfth pass): lane drivers above the lower slices' pins, mirrored sideband SRAMs, fitted wire capacitance, window leaves on copies of their buffer; tries 2 to 4 and 6 ended global route over capacity or still over after 37 to 50 passes, try 5 (install writes without drivers, 868 drivers) routed globally with no overflow after 8 passes; its detailed route left 553 violations after 16 passes (run 79: 99) and was stopped; the control without drivers read -32.3 ps at grt; try 7 (no lane drivers, the span's own driver sized up after the setup repair, the flow that landed) read -19.9 ps, TNS -27.0, hold met, no overflow after 14 passes
     - -19.9 at grt (try 7, fitted estimate; try 5 -30.8)
     - -27.0 (try 5 -172.6)
     - met at FF (grt; try 5 -8.1)
     - 0
     - -
     - 48,887 (try 7)
     - 6,491.4 (try 7)
   * - 81
     - both
     - ``make signoff`` at 039e99a in a fresh clone with an empty build folder (thirteenth pass): slice SIGNOFF PASS (27 checks) and all slice scripts pass; top route 21 markers, ECO round -25.9 ps and hold FF -13.0 ps, 28 Vt swaps, route fix 0 markers; top SIGNOFF FAIL on slack (hold) and clocks (emptied pending row); flat timing fails on hold; ECO revision's edit stopped on DRT-1231
     - 0 (sign-off); -19.9 at grt
     - 0
     - -12.7 at FF (sign-off, 77 endpoints; flat -12.7)
     - 0
     - 0
     - 48,950
     - 6,503.8
   * - 82
     - rfp
     - run 80's try 7 (run 81's global route database, same MD5) taken through route, ECO, route fix, final and its signoff run in a scratch clone ahead of run 81; the same results as run 81 byte for byte; the hold misses traced to a clock trunk net that the ECO's whole reroute made 22 ps slower at FF
     - 0 (sign-off)
     - 0
     - -12.7 at FF (sign-off)
     - 0
     - 0
     - 48,950
     - 6,503.8
   * - 83
     - rfp
     - ECO with the clock wires kept (823 clock nets) on run 82's routed database, route fix, final, signoff run in a scratch clone; hold met, setup -5.2 ps on one lane into slice 3 (an INVx3 ahead of its sized driver); unit clock skew 110.1 ps at SS (flat)
     - -5.2 (sign-off, 1 endpoint)
     - -5.2
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - 48,950
     - 6,503.8
   * - 84
     - rfp
     - grt to GDS from run 81's clock tree in a scratch clone with the clock wires kept through the ECO and the cells ahead of the lane drivers sized again at grt (9 resized): grt 0.0 ps, no overflow; route 2 markers; ECO -6.7 ps after 27 Vt swaps, the slew fix's repeater on that lane, route fix 0 markers; final setup and hold met; signoff run's slack items all pass; unit clock skew 118.3 ps at SS (flat, a miss)
     - 0.0 (final; sign-off met); 0.0 at grt
     - 0
     - met (final; sign-off met)
     - 0
     - 0
     - 48,964
     - 6,504.2
   * - 85
     - rfp
     - ECO revision on run 81's base in a scratch clone with the edit stage run again past DRT-1231 (one pin): 261 cells moved and 18 Vt-swapped (0.57%), route fix 0 markers; rfp_eco signoff run passes frozen, routing and LVS and fails slack on the base's hold misses
     - 0.0 (flow); port paths +140.1
     - -
     - -12.7 at FF (sign-off, the base's)
     - -
     - 0
     - 48,950
     - -
   * - 86
     - both
     - ``make signoff`` at 4f25a72 in a fresh clone (fourteenth pass), stopped in the slice's detailed route: its top would repeat run 84's
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 87
     - rfp
     - clock tree and global route on run 81's placement in scratch clones: try 1, each window gate early of the free registers delayed at its own pin (33 delay buffers, 2 builder delay buffers out), the top's registers 379.4 to 443.9 ps at SS after the tree stage (run 84: 349.8 to 443.9), grt no overflow; try 2, the gates clustered six at most over 50 um as well (380.1 to 423.3 ps), grt stopped on GRT-0228 in its setup repair
     - -4.3 at cts; 0.0 at grt (try 1)
     - -
     - 0.0 at grt (try 1)
     - 0 (try 1)
     - -
     - 48,686 at grt (try 1)
     - 6,478.5 at grt (try 1)
   * - 88
     - both
     - ``make signoff`` at 35f01d7 (try 2's flow) in a fresh clone, stopped in the slice's build once try 2's global route had stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 89
     - both
     - ``make signoff`` at 615bf09 in a fresh clone beside the locked limits: slice SIGNOFF PASS (28 checks, lock included) and all slice scripts pass; top grt 0.0 ps, route 0 markers, ECO before -30.2 ps, round 1 -88.9 ps on the lane req_bank[19] to slices 1 and 3 (662 ps of slew at slice 3's pin); the route fix's slew fix stopped on RSZ-3017 (a do-not-touch span); no top final database
     - -88.9 (ECO, top); 0.0 at grt
     - -
     - -0.6 at FF (ECO, top)
     - 0
     - 1 after the ECO
     - 48,686 at grt
     - 6,478.5 at grt
   * - 90
     - both
     - each stage of run 89 run again from its inputs at 615bf09: every slice stage and the top's synth to route the same, but the top's placement (repeater orientation, as in run 78); the tree stage gives the same database from either placement
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 91
     - both
     - ``make signoff`` at 8cd8302 in a fresh clone beside the locked limits (fifteenth pass): slice SIGNOFF PASS (28 checks) and all slice scripts pass, final database the same file as runs 44, 81 and 89; stopped in the top's global route for run 92
     - +3.9 (slice, sign-off)
     - -
     - +1.9 at FF (slice, sign-off)
     - -
     - 0 (slice)
     - 30,599 (slice)
     - 3,784.3 (slice)
   * - 92
     - both
     - ``make signoff`` at f8e81ab in a fresh clone beside the locked limits: slice SIGNOFF PASS (28 checks), all slice scripts pass; top: 73 lane drivers moved over their columns at grt, route 1 marker, ECO -18.0 then -14.9 ps, 15 Vt swaps to -1.4 ps, route fix 0 markers; rfp SIGNOFF OPEN on slack alone (setup -1.4 ps at SS on u_dispatch.req_bank[15] to u_slice3, 1 endpoint; 28 checks pass); unit skew 85.6 ps at SS (pass); flat timing -1.3 ps at SS (a miss); slice ECO revision SIGNOFF PASS
     - -1.4 (sign-off, top); 0.0 at grt
     - -3.6 (flat)
     - +0.1 at FF (sign-off, top)
     - 0
     - 0
     - 48,704
     - 6,483.7
   * - 93
     - rfp
     - f8e81ab's grt (7 threads) on run 89's tree database in a scratch clone, then route and ECO: the same grt.odb and route.odb as run 92; lane req_bank[19] now 118.8 um of M7 and 16 vias; slice request pins' slack, grt less extracted: median -0.2 ps, 90th percentile 35.0, largest 130.8
     - -1.4 (ECO after Vt swaps); 0.0 at grt
     - -
     - +0.1 at FF (ECO)
     - 0
     - 1 after the ECO
     - 48,686 at grt
     - 6,478.5 at grt
   * - 94
     - rfp
     - run 93's grt with the slew repair run again after the moves (18 buffers in 14 nets): to_slice -26.5 ps at grt, rejected
     - -26.5 at grt
     - -26.5
     - 0.0 at grt
     - 0
     - -
     - -
     - -
   * - 95
     - rfp
     - run 93's grt with a repeater halfway along each moved driver's input over 60 um: stopped, the first insert_buffer not back after 25 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 96
     - rfp
     - run 93's ECO at 4 threads with registers among the Vt swaps: stopped in its detailed route, superseded by run 97
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 97
     - both
     - ``make signoff`` at cd05969, then a00a089, on a copy of run 92's build folder: the ECO's Vt swaps take the lane's launching registers (26 swaps, ECO setup 0.0 ps); the first final stage stopped on a register's escaped name, mended at a00a089; final setup and hold met, flat timing passes, every project script passes; rfp signoff fails only on the pending row rfp:slack having nothing under it (every slack item passes); with the row removed (905e067) the sign-off command on the same build gives SIGNOFF PASS rfp (30 checks)
     - 0.0 (sign-off, top)
     - 0.0 (flat)
     - +0.1 at FF (sign-off, top)
     - 0
     - 0
     - 48,704
     - 6,483.7
   * - 98
     - rfp_slice
     - ``make signoff`` at 8a1eedd, stopped after the slice's clock tree; ``scan_en`` timed on that database: hold -31.6 ps at FF on 10 of 1,893 endpoints; a scratch trial with the flow's free ``scan_en`` built the slice again: +27.8 ps at the tree, final timing group passed
     - +12.3 (trial, sign-off)
     - -
     - +1.96 (trial, sign-off)
     - 0
     - -
     - -
     - -
   * - 99
     - both
     - ``make signoff`` at 5dd2dfb (fresh clone, empty build folder): SIGNOFF PASS rfp_slice (28); at 9665101 on the same build SIGNOFF PASS rfp_slice (28) and rfp_slice_eco (29); the top's global route -375.7 ps (7 moved lanes without M7), detailed route 138 markers in 3 h 07 min, ECO before -378.9 ps; stopped in the ECO's reroute
     - +12.3 (slice, sign-off); -378.9 (top, ECO before)
     - -8,349.6 (top, grt)
     - +1.96 (slice, sign-off); -34.2 (top, grt)
     - 0
     - 0 (slice); 138 (top route)
     - 30,569; 49,181 at grt
     - 3,774.8; 6,514.7 at grt
   * - 100
     - rfp
     - run 99's tree database, trial: every net routed globally again once the span drivers have moved; no GRT-0304, no overflow
     - -50.1 at grt
     - -376.7
     - 0.0 at grt
     - 0
     - -
     - 49,180
     - 6,524.9
   * - 101
     - both
     - ``make all`` at 77ac1e0 on a copy of run 99's build folder: the slice's grt again (same database, nothing after it ran); the top's grt the same database as run 100's, early sign-off run PARTIAL (open on the scan_en crossing item alone); detailed route stopped in favour of run 100's
     - -50.1 at grt
     - -376.7
     - 0.0 at grt
     - 0
     - -
     - 49,180
     - 6,524.9
   * - 102
     - rfp
     - ``make all`` at 7495710 on run 101's build folder: the top's detailed route (3 h 22 min, every pass's count as run 100's); ECO before -117.0 ps, 108 slew misses; flat timing before the ECO func -113.9 ps at SS, -3.3 ps hold at FF, ``scan_en`` in shift +1,868.7 / +35.6 ps; the ECO's whole reroute stopped after 14 of its 20 passes (142 markers), unmeasured
     - -117.0 (ECO before)
     - -5,537.3 (flat, before the ECO)
     - -3.3 (ECO before)
     - -
     - 34 (route)
     - 49,180 at grt
     - 6,524.9 at grt
   * - 103
     - rfp
     - trial on run 99's routed database: the ECO's round routing only its 672 touched nets; 1,058 markers after 13 passes where the whole reroute had 463; stopped, not in the flow
     - -
     - -
     - -
     - -
     - 1,058 (pass 13)
     - -
     - -
   * - 104
     - rfp
     - trial on run 102's routed database: the ECO's round routing only its 594 touched nets beside run 102's whole reroute: 205 markers after 13 passes against 190; stopped, not in the flow
     - -
     - -
     - -
     - -
     - 205 (pass 13)
     - -
     - -
   * - 105
     - both
     - ``make all`` at c2915ae in a fresh clone with an empty build folder: the slice and the top's stages to global route as runs 99 and 101 (top tree 3,788 hold buffers, -5.1 ps; grt -50.1 ps, 80 drivers moved); the top's detailed route started (31,954 after pass 1, as run 102) and was still running when its record landed
     - -50.1 at grt
     - -
     - 0.0 at grt
     - 0
     - -
     - 49,180 at grt
     - 6,524.9 at grt
   * - 106
     - rfp
     - trial on run 105's placement: the top's tree with the clock gates held in place during the tree builder, which otherwise gathers 45 window gates into one patch; free registers 65 ps later, 4,460 hold buffers, 227 clock nets left in the patch (251); not routed, not in the flow
     - -10.2 at cts
     - -
     - -1.1 at cts
     - -
     - -
     - 49,252 at cts
     - 6,390.1 at cts
   * - 107
     - both
     - ``make all`` in a fresh clone of aaa3239 with the tree stage's hook (3314b25) and an empty build folder, on a faster machine: the slice in 55 min to its views, SIGNOFF PASS rfp_slice (28) with run 99's figures, every slice script passes; the top to its placement (its tree stage was run 108)
     - +12.3 (sign-off, slice)
     - -
     - +1.96 (sign-off, slice)
     - 0
     - 0 (slice)
     - 30,569 (slice)
     - 3,774.8 (slice)
   * - 108
     - rfp
     - trial on run 107's placement: each window gate copied over groups of its registers no wider than 30 um (``flow/gate_clone.tcl``, 297 copies): 2,052 clock nets against 841, 300 to 343 in each 20 x 22 um window of the band from x 195 to 275 um, free registers 65.7 ps later, 174 gate delay buffers; second global route stopped at 34 extra passes with overflow left; not routed, not in the flow
     - -13.8 at cts
     - -
     - 0.0 at cts
     - left at pass 34
     - -
     - 50,159 at cts
     - 6,667.1 at cts
   * - 109
     - both
     - ``make all`` on a copy of run 107's build folder with the flow's tree: the top's tree and global route as runs 99 and 101 (-5.1 ps at cts, -50.1 ps at grt, 841 clock nets); its detailed route in 2 h 37 min with 34 markers (31 in the patch), each pass's count as runs 100 and 102; ECO before -117.0 ps at SS, -3.3 ps hold at FF, 108 slew misses, as run 102; the ECO's first round as run 102's, its whole reroute stopped at landing; SIGNOFF PASS rfp_slice (28) and rfp_slice_eco (29) on the same folder
     - -117.0 (ECO before); +12.3 (sign-off, slice)
     - -
     - -3.3 (ECO before); +1.96 (sign-off, slice)
     - 0
     - 34 (top route)
     - 49,180 at grt
     - 6,524.9 at grt
   * - 110
     - both
     - ``make signoff`` at 3104a0c from a clean checkout on two other machines, of which only the top's failing sign-off lines are at hand: SIGNOFF FAIL rfp on setup (-131.6 ps at SS on u_slice0/rsp_valid[5] to u_retire.g_entry[34].hit[5], 100 endpoints, 4.74 ns in all; func and func_eco) and signal slew (4 pins over at SS, up to 653.8 ps at _41272_/B; func, shift and func_eco); the other results are not at hand
     - -131.6 (sign-off, top)
     - -4,740 (sign-off's count, 100 endpoints)
     - no hold item failed (sign-off, top)
     - -
     - -
     - -
     - -
   * - 111
     - both
     - ``make all`` at 3104a0c in a fresh clone with an empty build folder: SIGNOFF PASS rfp_slice (29 checks, version 1.6d) with run 99's figures; the top's tree and global route as runs 101 and 109; the early run again reads the scan_en crossing item as before; net14711, the lane net under both of run 110's misses, traced on the global-route database; the top's detailed route in 2 h 29 min, 34 markers, its route.odb run 109's file, make all stopped as its ECO began; the route fix at 118327a tried on a copy of that routed database as if it were the ECO's: 108 pins over the limit, 108 repeaters, its first round stopped at landing after 13 of 20 passes (378 markers), the second pass not run
     - -117.0 (routed, before the ECO); -50.1 at grt; +12.3 (sign-off, slice)
     - -376.7 at grt
     - -3.3 (routed, before the ECO); +1.96 (sign-off, slice)
     - 0
     - 0 (slice); 34 (top route)
     - 49,180 at grt; 30,569 (slice)
     - 6,524.9 at grt; 3,774.8 (slice)
