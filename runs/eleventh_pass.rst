Eleventh pass: every stage run again from its inputs, and the top's placement
=============================================================================

Runs 78 and 79 of the run table, both on commit 8e20e0f's flow (the flow of
run 77, which signed both levels off).

Run 77's databases were not built in one piece: the top's stages from its
floorplan to the route fix were run 71's, run in a scratch folder and then
copied into the build folder (run table, run 71). So run 78 asks whether
``make`` on a clean checkout gives those databases again.

Run 78: each stage run again from its inputs
--------------------------------------------

``scripts/repro_stage.py`` clones a commit into an empty folder, copies the
inputs of one stage from the build folder, checks that the build folder's
stamp for the stage is the one those inputs give (so the outputs compared
were made from them), runs the stage's command from ``make -n``, and
compares each output by SHA-256 with the build folder's. A SPEF's ``*DATE``
line and a GDS's library and structure dates hold the time of writing; an
output equal once those are blanked is counted as the same. Up to three
stages ran side by side, each at the flow's 8 threads.

Of the 25 stages of both levels (synthesis to GDS, and the slice's views
for the top), 24 wrote what the build folder holds:

.. list-table::
   :header-rows: 1
   :widths: 14 40 12

   * - level
     - stages
     - outputs
   * - ``rfp_slice``
     - synth, floorplan, gplace, stitch, place, cts, grt, route, eco, fix,
       final, abstract (SS, FF and TT views), gds
     - all the same (the final SPEF and the GDS apart from their dates)
   * - ``rfp``
     - synth, floorplan, gplace, stitch, cts, grt, route, eco, fix, final,
       gds
     - all the same (the final SPEF and the GDS apart from their dates)
   * - ``rfp``
     - place
     - all three differ

The top's route (74 minutes), ECO (68) and route fix (36) wrote the same
databases byte for byte, the route fix with its DRT-1231 retry included.
The top's placement differs only at its last step, the mirroring pass of
the detailed placer; everything before it in the log (buffering of the
ports, slew repair, setup repair, legalization) is line for line the same:

.. code-block:: text

   build folder (run 71):  [INFO DPL-0020] Mirrored 17958 instances
                           [INFO DPL-0022] HPWL after           491293.6 u
                           worst of both corners: tns max 0.00, tns min -1149.47 (ps)
   run again (run 78):     [INFO DPL-0020] Mirrored 17956 instances
                           [INFO DPL-0022] HPWL after           491294.0 u
                           worst of both corners: tns max 0.00, tns min -1149.52 (ps)

The DEFs differ in the orientation of a few cells (a scan flop of the row
input, ``SDFHx1`` in ``S`` against ``FS``, and the repeaters ``wire16275``
to ``wire16291`` on the scan enable, ``N`` against ``FN``). Three runs of
the stage here wrote one and the same placement. Why run 71's scratch run
mirrored two instances more was not found: its inputs are the same by
content (the stamp says so), and its session's conditions were not kept.

So a build from a clean checkout today gives the slice of run 44 and a top
that leaves run 71's path at its placement. The top's signed-off databases
(runs 71 and 77) are not what ``make`` gives from the committed files.

The script was also run on two bad inputs: a build folder whose floorplan
database had one byte changed (it printed ``DIFFERS`` and exited 1), and one
whose stamp did not match the stage's inputs (it stopped before running
the stage and exited 2). Its date blanking was run on the slice's GDS with
one library date changed (equal) and with one byte changed in mid-file
(not equal).

Run 79: the top's back end from the placement that ``make`` gives
-----------------------------------------------------------------

Run 79 is ``make rfp-gds`` in a clean clone of 8e20e0f, with a build folder
holding the slice's databases and the top's stages up to the scan stitch,
each of which run 78 had found to be what those stages write, and run 78's
top placement. From the clock tree on it is the top as a clean checkout
builds it.

.. code-block:: text

   stage  figure                         run 71        run 79
   cts    setup at SS                    -2.4 ps       -2.4 ps
          cells                          47,939        47,939
   grt    slew misses repaired           110 (168 buffers)  118 (202 buffers)
          setup at SS after repair       -8.6 ps       -54.2 ps
          TNS at SS                      -8.58 ps      -192.01 ps

At the clock tree the two tops agree within 0.2 ps in every class.
After the global route's repair they part: run 79's worst path is a
request lane to slice 3, ``u_dispatch.req_bank[15]`` through an INVx3 into
46 fF and a BUFx3 whose 213.7 ps carries the lane over slice 1 to
``u_slice3/req_bank[15]``. The resizer's own count had reached 0 ps on its
estimates before hold repair, legalization and the end of the incremental
global route; the same happens on run 71, where the step gave -8.6 ps.

Its detailed route left 24 markers after 20 passes (run 71: 2), in an hour.
With the route done, ``make signoff`` was started in the same clone, and
its top build stopped in the ECO, 96 seconds in:

.. code-block:: text

   eco: before, setup SS -113.4 ps, hold FF 2.7 ps, hold SS 14.8 ps, 15 slew misses
   eco: slice_pin_delay_517153 taken out ahead of slice_clock_u_slice017143
   eco: slice_pin_delay_617154 taken out ahead of slice_clock_u_slice117144
   eco: slice pins 219.9 228.4 210.2 216.2 ps against 207.1 ps
   [ERROR EST-0104] inconsistent parasitics state

The slice-branch balance had taken two delay buffers out in one pass, and
the next pass's first arrival stopped on the estimate that the destroyed
nets left behind (trial 74 stopped the same way). The ECO had mended this
only after the balance's last pass, which served run 71's single removal.
It now estimates the touched nets again and reads the extracted wires back
right after each removal (commit 5ba933c). The slice's settings give the
balance no tolerance, so the slice's ECO does not reach that code; run
again with the change, it wrote the same three outputs byte for byte.

With the change, the top's ECO went on past the balance:

.. code-block:: text

   eco: slice pins 219.9 228.4 210.2 216.2 ps against 207.1 ps
   eco: slice pins 193.4 201.9 210.2 216.2 ps against 207.1 ps
   eco: slice pins 219.9 201.9 210.2 216.2 ps against 207.1 ps
   eco: round 1, slice branch: 1 delay buffers added, 2 taken out
   eco: round 1, 5 slew misses after repair_design
   eco: round 1, 275 cells new, resized or moved

The round ended at -43.5 ps with 9 markers (8 on M6 at the low sideband
SRAM's west edge, x = 274.5 to 276.2 um, where run 71's had stood) and 4
slew misses; its Vt swaps (213 cells) took setup to -6.1 ps and no
further. The route fix put 4 repeaters on ``net12913``, whose pins were
over the slew limit by up to 12.9 ps, and its first round, run again once
for a pin without an access point (DRT-1231, as on run 71), left no
marker. The final stage read setup -6.0 ps at SS on the request lanes
into the slices (TNS -10.3 ps), hold met, 48,267 cells.

The top's ``signoff run`` on run 79 (commit 5ba933c's flow) fails two
checks:

.. code-block:: text

   FAIL  slack        70 of 72 items passed
         fail setup/func/SS: -0.006044 ns (at least 0), u_dispatch.req_pos[187]$_DFF_P_/QN to u_slice2/req_pos[187]; 2 of 13920 endpoints miss, by 0.01027 ns in all
         fail setup/func_eco/SS: -0.006044 ns (at least 0), u_dispatch.req_pos[187]$_DFF_P_/QN to u_slice2/req_pos[187]; 2 of 13920 endpoints miss, by 0.01027 ns in all
   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 62.203 ps (at most 60), u_retire.g_entry[24].mask[1]$_DFFE_PP_/CLK; 3 of 6015 pins over
         fail slew/shift/TT: 62.203 ps (at most 60), u_retire.g_entry[24].mask[1]$_DFFE_PP_/CLK; 3 of 6015 pins over
         fail slew/func_eco/TT: 62.203 ps (at most 60), u_retire.g_entry[24].mask[1]$_DFFE_PP_/CLK; 3 of 6015 pins over

Routing, LVS, DRC (on the windows that it draws), electrical, parasitics,
IR drop, power and the rest passed: 27 checks, and SIGNOFF FAIL on those
two.

Flat timing through the hierarchy fails in the same place: setup -4.6 ps
at SS in ``func`` (4 of 29,952 endpoints, TNS -8.0 ps), hold +2.8 ps at FF,
``shift`` met. The slice's own ``signoff run``, on the slice that run 78
found the build gives, ended SIGNOFF PASS in the same clone (under the
``make signoff`` that stopped in the top's ECO, on 8e20e0f's flow; the
ECO change does not reach the slice).

Run 79 was not one ``make signoff``: its slice and the top's stages up to
the stitch were copied in after run 78 had found them to be what the stages
write, the top's ECO was run again by its stage command after the change,
and the top's ``signoff run`` and flat timing were run by hand after
``make rfp-gds``. On those terms a clean checkout of 5ba933c builds both
levels to GDS and passes the slice, and the top misses by 6 ps of setup on two
request lanes and 2.2 ps of clock slew on 3 register pins at TT. Both
stand as pending rows with these figures. The top's request lanes, the
low sideband SRAM's pin edge and the slew fix on a net with several pins
over the limit are where the next pass starts.
