Twelfth pass: estimates against extraction, lane drivers, and the clock's leaves
================================================================================

Run 80 of the run table, in scratch clones of the checkout with the slice's
databases of run 44 (unchanged, and not rebuilt) and the top rebuilt from its
floorplan. Its tries differ in the floorplan, the clock tree and the global
route stages, as told below. The flow that landed is that of try 7: fitted
capacitance, mirrored sideband SRAMs, the new clock leaves and margins, and
the span drivers sized in place (no lane drivers).

The top that a clean checkout builds failed sign-off on run 79 by 6.0 ps of
setup on two request lanes into slice 2 and by 2.2 ps of clock slew at TT on
three window registers. This pass goes after the causes: the estimates that
the repair aims with, the unbuffered span over the upper slices, and the
window's clock leaves.

Estimates against extraction
----------------------------

The flow estimates wires with the platform's per-layer values. On run 79's
databases we compared them with an OpenRCX extraction of the routed top, run
as sign-off runs it. Per-net routed lengths by layer and via counts come from
``route.odb``, and each net's extracted resistance and capacitance from the
SPEF; a non-negative least-squares fit gives each layer's values
(``scripts/fit_layer_rc.py``, 48,991 nets at the top and 31,415 at the slice).

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - platform C (fF/um)
     - top, fitted R
     - top, fitted C
     - slice, fitted C
   * - M2
     - 46.23
     - 0.185
     - 29.71
     - 0.199
     - 0.187
   * - M3
     - 36.33
     - 0.154
     - 31.29
     - 0.165
     - 0.190
   * - M4
     - 20.31
     - 0.189
     - 18.03
     - 0.221
     - 0.204
   * - M5
     - 19.30
     - 0.172
     - 18.99
     - 0.170
     - 0.196
   * - M6
     - 11.86
     - 0.176
     - 11.87
     - 0.257
     - 0.158
   * - M7
     - 12.53
     - 0.147
     - 12.51
     - 0.123
     - none

The fit of resistance is close (0.4% rms a net). The router leaves about 12.7
vias a net where the estimate counts about one a layer change, and the
platform's high M2 and M3 resistance happens to make up for them, so the
resistance of the worst paths' nets agrees within 2%. Their capacitance does
not: the nets of the worst paths were estimated 12 to 17% low, mostly on M6
(46% low at the top) and M4 (17% low). Coupling is 62% of the extracted
capacitance, and on dense runs (the M2 and M3 repeater nets in the band and
M7 lanes with close neighbours) it is more than a per-layer value can hold.
Routed lengths were 2.3% over the global route's guides, so detours and layer
assignment are minor causes.

Timed on the same netlist (``grt.odb`` on the global route's estimate against
``route.odb`` on its extraction), the estimate read the worst paths better by
the amounts below, and by much less with the fitted capacitance (resistance
left at the platform's, since the fitted resistance without the router's vias
read faster still):

.. list-table::
   :header-rows: 1

   * - class
     - platform values (ps)
     - fitted capacitance (ps)
   * - top registers
     - 66.2
     - 9.6
   * - into slices 0 and 1
     - 18.5
     - -12.1
   * - into slices 2 and 3
     - 30.6
     - 9.0
   * - from slices
     - 73.0
     - 32.0

(The mean of estimate minus extracted slack over the extraction's worst 50
endpoints of each class, setup at SS. Worst slack of the whole top: -54.2 ps
estimated, -82.9 ps with the fitted capacitance, -113.4 ps extracted.)

The top now reads its fitted capacitance (``flow/settings/rfp_layer_rc.tcl``,
written by the script from run 79's routed top). The slice keeps the
platform's values: its summed capacitance is within 4% of its extraction, and
the fitted values moved its register class from 2 ps to 19 ps pessimistic.
The global route's setup margin is 10 ps, and for that repair alone the
slices' output arcs are derated 1.15 in place of 1.05 (about 20 ps on their
clock to output), since the result lanes still read 32 ps better than their
extraction. Not run: hold and the FF corner in this comparison.

Request lanes into the lower slices
-----------------------------------

``scripts/channel_tracks.tcl`` counted the routing tracks on the top's
floorplan after the power grid:

.. code-block:: text

   region   layer    tracks     free
   channel  M3          270      270
   channel  M5          202      194
   channel  M7          152      133
   slice    M7         2380     2107
   channel 9.720 um wide, upper slice 152.280 um wide

Each lower slice has 528 signal pins, and the install port adds 79 wires up
the vertical channel, so the channel would have to carry about 1,135 wires on
597 tracks. M7 over an upper slice carries a lower slice's pins on a quarter
of its free tracks. The lanes therefore stay over the upper slices, and
their one span each must have a strong driver: on run 79's extracted wires,
the BUFx4 that the repair had left on the span of ``req_pos[187]`` gave
-6.0 ps, and a BUFx12f on the same wire +20.8 ps. Run 80 first gave each
lower-slice pin a BUFx12f_ASAP7_75t_SL of its own in the band straight above
it (tries 1 to 6), and in the end sized the span's existing driver instead
(try 7), below.

Clock slew at the window's leaves
---------------------------------

Run 79's three pins over the limit sat on window leaves that the gated-leaf
split had passed over. The tree builder hangs a dummy load (``clkload*``) on
some leaves, and the split counted it as another kind of sink, so only 3 of
the window's long leaves were split. One of them drove 10 registers over
63 um (54.9 ps at SS on the tree stage's estimate, 68.9 ps at SS and 62.2 ps
at TT routed). With dummy loads passed over, 50 leaves were split, but each
group's BUFx4 added a level, and those registers came 55 ps after the top's
mean (494.2 ps against 438.7 ps). The groups now go onto copies of the leaf
buffer fed from the same net, which adds no level (latest register
464.2 ps). A new step splits any register leaf still over 45 ps at SS on the
estimate in two, and the tree stage fails if any register clock pin reads
over 50 ps at SS. The gate was seen to fail on a tree that one try of this
run built (52.8 ps at an ungated leaf of 34 registers), which led to the
slow-leaf step.

Run 80: five tries to a clean global route
------------------------------------------

Each try rebuilt the top from its floorplan (or from its tree) in a scratch
clone. The global route stops with GRT-0116 if any overflow is left after 50
extra passes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - try
     - change
     - result
   * - 1
     - lane drivers on 509 pins a slice (no reset), 8 rows; window leaves
       split at 50 um with a BUFx4 each
     - the reset registers of slices 2 and 3 were placed in the channel
       beside their pins (y = 118 um), the tree's root followed them down
       the vertical channel, and a BUFx8 drove 23 leaf buffers up to 100 um
       away: latest register 548.1 ps against a mean of 432.6 ps, 933
       registers over 480 ps
   * - 2
     - reset pins driven too (1,020); leaves split onto copies of the leaf
       buffer, at 30 um
     - tree: latest register 472.4 ps (mean 431.4), 44.0 ps of clock slew
       at SS; global route: 50 extra passes and GRT-0116 with 146 gcells
       over (M2 58, M4 36, M6 52) in a column of the band at x = 200 to
       240 um, 837,725 um of wire against run 79's 699,171
   * - 3
     - drivers over 16 rows, neighbours starting in different rows
     - the tree stage failed its gate: 52.8 ps at SS on an ungated leaf of
       34 registers, which led to the slow-leaf step (42.4 ps after it);
       global route still over after 49 passes, stopped
   * - 4
     - as 3, window leaves split at 50 um
     - 72 copies in place of 216, 45.3 ps; global route still over after
       42 passes, stopped
   * - 5
     - as 3, install writes without drivers (868)
     - no overflow after 8 passes, 717,053 um of wire; setup -30.8 ps at SS
       on the fitted estimate, hold -8.1 ps at FF

The congestion came from where the drivers put the lanes' horizontal runs.
Without drivers, the router took a lower slice's lanes down the vertical
channel and along the horizontal channel, whose horizontal layers are
otherwise empty. With a driver above each pin, every lane of slice 3 runs
east through the band's retire region, which was already the band's most
crowded part (runs 45 and 46). The install writes, 152 of those lanes with
about 190 ps to spare, were taken out of the scheme, and that was enough.

A control try without any lane driver, on the same tree settings, routed
with no overflow after 14 passes (695,448 um) and read better on the
estimate: setup -32.3 ps (``to_slice``), ``from_slice`` 0.0 ps, ``clk``
-1.1 ps, hold 0.0 ps, TNS -109.4 ps. Its worst lane is the old failure
again: a BUFx3 on the span into slice 3, 193.5 ps after a 223.5 ps input
slew, on an M7 estimate that the fit puts at 0.123 fF/um while the lanes
with close neighbours extract at about twice that. So the drivers' worth
shows only in the extraction, and only try 5 was routed.

Try 5 at global route, against run 79 (whose figures are on the platform's
capacitance, which read 55 to 64 ps optimistic):

.. code-block:: text

   class        run 79     run 80 try 5
   clk             1.4        -17.8 ps
   sram_write     21.1         -6.0
   to_slice      -54.2        -30.8   (lane_rank[12]: INVx2 into 45.7 fF, 298.7 ps slew, ahead of its lane driver)
   from_slice    -33.8        -16.6
   hold FF         0.0         -8.1

The worst lane into slice 3 now spends 47.5 ps in its driver and span (the
BUFx12f and 120 um of M7), where run 79's spent 160 ps; what is left is the
band's run from the dispatch register to the driver, which the global
route's repair did not finish ("Unable to repair all setup violations"
after 742 passes on 491 endpoints).

Detailed route of try 5
-----------------------

Try 5's global route was taken on to detailed routing (20 passes, 8
threads). The router's violation count after each pass, against run 79's:

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9    10   11   12   13   14   15
   run 79   24125  7723   7400  1118  563   367   298   241   213   212  191  157  140  107  106   99
   try 5    32980  15583  15571 6512  3991  3004  2415  2096  1888  1433 940  785  748  655  601  553

The first pass left 37% more violations than run 79's, and the gap widened
to five or six times in the later passes, most of them on M2 and M4
(end-of-line keep-outs and shorts, at pass 12: 189 and 88 keep-outs, 119
and 40 shorts). The control try without lane drivers started the detailed
route at 24,142, as run 79 did, so the drivers and their via stacks (868
stacks from M1 to M7 in 4.3 um of band height, straight above the upper
slices' pin rows) are the likely cause. Each late pass took 10 to 20
minutes on about two cores. The route was stopped after 16 of its 20
passes, once try 7 had replaced the scheme, so its markers, extraction and
ECO were not reached.

A sixth try started the drivers four rows up, in 14 rows below the
sideband SRAMs (a first attempt 24 rows up ran into the SRAMs and the
floorplan stopped with a driver 19.87 um off its pin, over its 2 um
reach). Its global route needed more than 37 extra passes (try 5: 8), so
moving the strip into the band only moved the crowding. The flow keeps
try 5's rows.

Try 7: the span's own driver sized up
-------------------------------------

The seventh try kept the control's floorplan (no lane drivers) and sized
the span's existing driver instead: after the global route's setup repair,
the buffer or inverter that drives each request pin of slices 2 and 3 was
swapped to a BUFx12f_ASAP7_75t_SL or an INVx11_ASAP7_75t_SL where it stood,
and the span net kept from repair. 626 cells were sized (706 spans kept,
14 pins tied off). Global route, from the control's tree:

.. code-block:: text

   class        try 5 (drivers)   control   try 7 (sized)
   clk              -17.8          -1.1        +2.0 ps
   sram_write        -6.0         +14.5       +14.5
   to_slice         -30.8         -32.3       -19.9
   from_slice       -16.6           0.0         0.0
   setup TNS       -172.6        -109.4       -27.0
   hold FF           -8.1           0.0         0.0
   overflow        0 (8 passes)   0 (14)      0 (14)

The worst lane is still ``req_bank[22]`` into slice 3, now through a
BUFx12f (203.7 ps including the wire from an INVx3 that drives 53.3 fF,
since the sizing came after the setup repair that would have mended it).
With no lane drivers, the reset registers stayed in the band (none below
it) and the detailed router should start as the control and run 79 did
(24,142 and 24,125 violations at its first pass); try 7's detailed route
was not run.

An eighth try sized the spans before the setup repair instead, so that the
repair saw their larger inputs: -17.3 ps and TNS -31.8 ps, with the same
kind of worst path (an INVx3 into 54.9 fF ahead of the sized BUFx12f), so
neither order is clearly better and the repair leaves that band leg to the
ECO either way.

The flow now does what try 7 did (``flow/grt.tcl``, the span drivers step
after the setup repair, with the cells and the pin pattern in the route
settings), and the floorplan has no lane drivers. Its detailed route, ECO
and sign-off are the next run.

The slice under the changed scripts
-----------------------------------

The slice's settings use none of the new steps, but its stages read the
changed scripts (the tree, global route and ECO stages, the shared setup and
the clock report), so their stamps no longer match run 44's. Each changed
stage was run again on commit c12b6e3 in an empty clone from run 44's inputs
and compared by SHA-256 with run 44's outputs:

.. list-table::
   :header-rows: 1

   * - stage
     - outputs compared
     - result
   * - ``rfp_slice`` cts
     - ``cts.odb``
     - identical
   * - ``rfp_slice`` grt
     - ``grt.odb``
     - identical
   * - ``rfp_slice`` eco
     - ``eco.odb``, ``eco_drc.rpt``, ``eco_vt_swaps.txt`` (456 swaps)
     - identical
   * - ``rfp_slice`` abstract, SS only
     - Liberty, LEF and clock file
     - identical (the view-check loop moved into a proc)

The route, fix and final stages of the slice read no changed script of
their own and were not run again.
