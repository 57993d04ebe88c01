Twenty-first pass: the route fix's repeaters routed round the band, and a setup fix for the last lane
======================================================================================================

Runs 112 to 117 of the run table, on this machine (15 cores), at the flow's
8 threads. Run 112 is ``make signoff`` at dfee2eb in a clone linked to run
111's build folder, which held the slice to its views and the top to its
detailed route; the later runs are ``make signoff`` in clones of their
commits linked to copies of that folder, taken once run 112's ECO stage had
written its database, so that they start at the top's route fix. Runs 113
and 116 were stopped, and runs 115 and 117 are trials of one stage in a
scratch folder, as told below.

Run 112: the route fix's slew passes on the ECO's database
----------------------------------------------------------

The slice's route fix ran again for its changed script and had nothing to
mend; its final database stood, and the sign-off command gave **SIGNOFF
PASS rfp_slice** (29 checks, version 1.6d). The top's ECO ran on run 111's
``route.odb`` (the file of runs 109 and 111), from 06:51 to 08:39. Its log,
in order:

.. code-block:: text

   eco: before, setup SS -117.0 ps, hold FF -3.3 ps, hold SS 15.4 ps, 108 slew misses
   eco: round 1, slice branch: 2 delay buffers added, 2 taken out
   eco: round 1, 16 slew misses after repair_design
   eco: round 1, 241 cells new, resized or moved
   eco: round 1, 838 clock nets keep their wires
   eco: round 1, detailed route, 21 markers left
   eco: round1, setup SS -64.0 ps, hold FF 1.0 ps, hold SS 21.1 ps, 12 slew misses
   eco: vt swap, 296 cells to SLVT (0 taken back for hold), setup SS -22.8 ps, hold FF 1.0 ps

With those swaps made on the ECO's extracted wires (a scratch session),
only three endpoints missed setup: ``u_slice3/req_pos[57]`` by 22.8 ps,
``u_slice3/req_pos[170]`` by 5.0 ps and ``u_slice2/req_tag[30]`` by 4.0
ps, the first and third on nets that had pins over the slew limit. The
path of run 110's setup miss, through ``_41272_/B``, had +65.4 ps there,
before the swaps.

The route fix at dfee2eb then ran its slew fix three times:

.. list-table::
   :header-rows: 1

   * - pass
     - on
     - read
     - did
   * - 1
     - the ECO's database
     - 12 pins over, up to 364.3 ps; setup -64.0 ps (no Vt swaps)
     - 12 repeaters, one a pin, 24 nets; its round routed them with
       the 21 markers' nets (one retry for a pin without an access
       point), 0 markers left
   * - 2
     - the routed round
     - 4 pins over: ``_41272_/B`` 653.8 ps, ``slew_fix_222086/A`` 636.3
       ps, ``_40835_/A`` 345.5 ps and ``input15328/Y`` 322.3 ps; setup
       -154.6 ps
     - 4 repeaters, one of them at the output pin of the input buffer
       ``input15328``; 0 markers left
   * - 3
     - the routed round
     - 0 pins over; setup -53.9 ps
     - nothing

The first two pins of pass 2, with the figures of run 110's failing items,
show that run 110's misses were pass 1's own work. The final stage read
-6.2 ps setup at SS (``u_dispatch.req_pos[170]`` into slice 3) and 0.0 ps
hold, 49,333 cells. The sign-off command's summary for the top:

.. code-block:: text

   SIGNOFF FAIL rfp (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, electrical, constrained; open: slack

Its failing items, in short: ``structure`` (``row_data[272]`` unread,
``slew_fix_222098.A`` undriven, ``slew_fix_4_net22099`` with drivers that
can fight), ``equiv`` (``u_row_in.port_data[272]``), ``rtl`` (357 registers
and 168 macro inputs), ``gatesim`` (12 of 24 items, the sideband's bit 16
wrong), ``constrained`` (``u_row_in.port_data[272]$_DFF_P_/D``
unconstrained, and the 'tool:' row), ``electrical`` (nothing failing under
the pending slew row) and ``slack`` (-6.198 ps, open under its row). The
project's scan flush stopped on the same net (``slew_fix_4_net22099 has
two drivers``), and flat timing read -7.5 ps at SS in func.

So pass 2 had put a repeater ahead of an input buffer's own output pin,
which ``insert_buffer`` took as a load, and the netlist held two drivers on
that net. dfee2eb, the route fix's repeated passes, is that flow.

Where run 110's slew misses came from
-------------------------------------

The routed nets of pass 1, on the database that pass 2 read (per layer,
the project's scratch reading of the wires):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - routed
   * - ``slew_fix_5_net22088`` (repeater to ``_41272_/B``)
     - 52 um apart on one row
     - 286.9 um, 250 vias (M5 89.4 um, M7 83.0 um)
   * - ``slew_fix_6_net22089`` (repeater to ``_40835_/A``)
     - 52 um apart on one row
     - 196.2 um, 194 vias
   * - ``net15327`` (``input15328`` to ``slew_fix_222086``)
     - 43 um apart
     - 240.7 um, 248 vias

The router took the guides that the slew fix's global route gave them.
Those guides ran up to the die's north edge (y = 268.6 um) from pins at
y = 233.7 um. The slew fix's repair, run alone on the ECO's database with
the guides of the split nets listed, gave:

.. list-table::
   :header-rows: 1

   * - global route of the split nets
     - guides of the grouped net to ``_41272_/B`` and ``_40835_/A``
   * - the level's settings (derating 0.25, M4 0.1, M6 0; resistance-aware)
     - y 228.6 to 268.6 um; 101 M2, 65 M3, 51 M4, 38 M5, 16 M6 boxes
   * - the same, resistance-aware assignment off
     - the same guides
   * - no derating
     - y 228.6 to 236.0 um; 68 M2 and 26 M3 boxes

The global router's report reads no demand on a routed database (``Routed
nets: 0``), yet only the derating changed the guides; the routed wires
count against its capacity, and derated, the band reads full. That is read
off this behaviour, not off the router's source, which is not on this
machine.

Fixes
~~~~~

* 6ba98a5: a net's pins over the limit within 20 um of one another,
  chained, share one repeater, halfway between the driver and the
  group's middle. On the ECO's database: 5 repeaters and 10 nets in
  place of 12 and 24, no pin over the limit and -53.0 ps setup on
  placement estimates, as before.
* 053b911: the slew fix's global route runs with no layer derating, and a
  driver's own pin over the limit gets no repeater (it is printed).

Run 113, ``make signoff`` at 6ba98a5, was stopped in its first route fix
round once the guides above were read: its grouped net's guides were the
derated ones.

Run 114: the top one lane short
-------------------------------

``make signoff`` at 053b911 on a copy of run 112's folder up to the ECO.
The slice's route fix ran again and mended nothing, and the sign-off
command gave **SIGNOFF PASS rfp_slice** (29 checks) again. The top's route
fix:

.. code-block:: text

   slew fix: 12 pins over the limit on the extracted wires
   slew fix: 7 pins up to 350.8 ps on net net15727: slew_fix_322087 at 114.937 118.340 um, ...
   slew fix: 2 pins up to 348.9 ps on net net21999: slew_fix_422088 at 196.825 234.360 um, ...
   slew fix: 5 repeaters, 10 nets to route: ...
   route fix: round 1, 21 markers before it
   route fix: round 1, 0 markers left
   slew fix: extracted wires, setup SS -52.0 ps, hold FF 0.9 ps, hold SS 21.8 ps
   slew fix: 0 pins over the limit on the extracted wires

The round's router met 886 violations after its first pass and none after
its last. Routed, the grouped net to ``_41272_/B`` and ``_40835_/A`` is
84.4 um (M2 51.5 um, M3 30.1 um), ``net15327`` 75.0 um, and the request-tag
group's net to seven pins of slice 2 80.4 um. The final stage read -5.6 ps
setup at SS on ``u_dispatch.req_pos[170]`` into slice 3 and 0.0 ps hold;
49,322 cells, 2.25% SLVT.

The sign-off command on the top:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row rfp:electrical:slew/*: remove the row
   OPEN  slack        70 of 72 items passed
           fail setup/func/SS: -0.005592 ns (at least 0), u_dispatch.req_pos[170]$_DFF_P_/QN to u_slice3/req_pos[170]; 1 of 13924 endpoints miss, by 0.005592 ns in all
           fail setup/func_eco/SS: -0.005592 ns (at least 0), ...; 1 of 13924 endpoints miss, by 0.005592 ns in all
   OPEN  constrained  25 of 26 items passed
   SIGNOFF FAIL rfp (not signed off): 26 passed; failed: electrical; open: slack, constrained

Every other check passed: structure, equivalence, RTL, gate-level
simulation (24 of 24), bench, mutants, LVS, routing, DRC (173 of 864
windows), IR drop (1.71%), clocks (skew of the slice ports 24.7 ps at SS,
clock slew 35.1 ps at TT) and hold (+0.94 ps). The open ``constrained``
item is the 'tool:' row on ``scan_en``'s crossing in shift, read as
before. The pending list now has no slew row, and its setup rows give
this miss.

The project's scripts on the top: floorplan, SLVT share (2.25%),
utilization (85.94%), clock tree (unit insertion 452.3 ps and skew 92.3
ps at SS, 272.7 ps and 64.0 ps at FF), scan flush (9 chains) and
four-state reset (no unknown control sample) passed; flat timing failed,
-6.9 ps at SS in func (hold +14.4 ps at SS and +0.9 ps at FF; shift +569.4
ps setup, no endpoint negative). ``make signoff`` then went on to the ECO
revision; the slice's revision and its change check passed, and the run
was stopped in the top's edit stage.

The lane: ``u_dispatch.req_pos[170]`` (SDFHx1, SLVT), an INVx4 (SLVT)
driving 31.1 fF, a BUFx3 (SLVT) of 58.8 ps, and two BUFx12f (SLVT) across
the band, the second taking 130.5 ps into the lower slice's pin (run 112's
path; every cell already SLVT, so the ECO's Vt swaps could not reach it).
Sized in place on run 112's final wires, with no new wire, the INVx4 as
INVx6 and the BUFx3 as BUFx6f read +1.1 ps.

Run 115: a setup fix on the routed wires (trial)
------------------------------------------------

c195f59 adds a setup fix to the route fix stage: on the stage's own
database, extracted, with the ECO's Vt swaps made in memory, the resizer
sizes cells up (no insertion, no pin swap) on the paths below a margin,
the sized cells are legalized with every other cell locked, and their nets
are routed in rounds as the slew fix's are; the sized cells go to a list
that the final stage reads, so that it leaves them as sized.

Its trial ran in a scratch folder on run 114's route fix database, with
the stage's own code at a 5 ps margin:

.. code-block:: text

   setup fix: extracted wires with the ECO's 296 Vt swaps, setup SS -5.6 ps, hold FF 0.9 ps, hold SS 17.9 ps
   setup fix: _39857_ INVx4_ASAP7_75t_SL to INVx5_ASAP7_75t_SL at 131.814 231.660 um
   setup fix: place13927 BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL at 160.056 233.280 um
   (and five more)
   setup fix: 7 cells sized, their nets on placement estimates, setup SS 0.0 ps, hold FF 0.9 ps, hold SS 17.9 ps
   setup fix: 7 cells sized, 13 nets to route: ...

Its first round left 2 markers, a short of ``net14542`` against slice 1 on
M6, which the second round mended with the route fix's guide copies (0
markers). The final stage on that database read -2.8 ps at SS, on
``u_dispatch.req_pos[43]`` into slice 3, which had +1.7 ps before:

.. list-table::
   :header-rows: 1

   * - on the path to ``u_slice3/req_pos[43]``
     - run 114's final
     - after the setup fix
   * - register's QN (its load)
     - 77.4 ps (2.9 fF)
     - 80.4 ps (3.4 fF)
   * - ``_39984_``, INVx3 sized to INVx4
     - 29.4 ps
     - 22.5 ps
   * - wire to ``load_slew21403``
     - 14.3 ps
     - 21.7 ps
   * - ``load_slew21403`` and its output wire
     - 37.5 + 17.5 ps
     - 38.4 + 18.6 ps
   * - ``place13546``, BUFx3 sized to BUFx4f
     - 37.8 ps
     - 36.2 ps
   * - clock at ``u_slice3/clk``
     - 167.8 ps
     - 166.5 ps
   * - slack
     - +1.7 ps
     - -2.8 ps

The sizes gained 9.2 ps on this path, the rerouted nets lost 8.6 ps, and
the larger inverter's load cost the register 3.0 ps. So the fix moved the
worst slack from -5.6 to -2.8 ps and made a lane that had passed 4.5 ps
worse. 4d28f91 leaves it off at the top (``fix_setup_margin`` not set).
With it off, the stage writes an empty size list, and the final stage on
run 114's route fix database wrote run 114's ``final.odb``, ``final.v``
and ``final.def`` again byte for byte (MD5 compared).

Two ``make signoff`` runs were stopped here: one at 53c99cf, where the
list reader sat in the ECO's common file, whose change made both levels'
ECO stages run again (c195f59 moved it to a file of its own), and one at
c195f59 once the trial had read -2.8 ps.

Run 116
-------

``make signoff`` at 4d28f91 (setup fix off) on the folder of run 115's
stopped build, where the slice's final stage and views had already run
again for the new final script (byte-identical databases, Liberty and LEF;
the slice's parasitics differ only in their date line). The top's route
fix ran from the ECO's database as in run 114 (pass 2: ``slew fix: nothing
to mend``; ``setup fix: not asked by the settings``), and its final stage
wrote run 114's ``final.odb`` and ``final.v`` again (MD5 compared): -5.6
ps at SS. The project's scripts on the top (floorplan, SLVT share,
utilization, reset, scan flush, clock tree) passed again; the run was
stopped in the top's sign-off at landing.

Run 117: the setup fix on the level's derated guides (trial)
------------------------------------------------------------

The same trial as run 115, on the same database, with the setup fix's
global route keeping the level's layer derating (the lines that set it to
zero taken out, in a scratch clone). The resizer made the same 7 sizes
(0.0 ps on placement estimates), and one round routed the 13 nets with no
marker left. The final stage then read:

.. code-block:: text

   vt swap: 294 cells swapped, 2 left as the setup fix sized them (7 sized)
   SS: setup WNS 0.0 ps, hold WNS 0.0 ps
   FF: setup WNS 0.0 ps, hold WNS 0.0 ps
     to_slice    5.1 ps
     from_slice  0.0 ps

On a copy of run 116's build folder with the trial's route fix and final
databases in place of the top's, the project's flat timing passed in func
and shift at SS and FF (func: setup 0.0 ps and hold +14.4 ps at SS, hold
+0.9 ps at FF), and the sign-off command's slack check alone (``signoff run
signoff/rfp.toml --only slack``, its own output folder) read:

.. code-block:: text

   FAIL  slack        72 of 74 items passed, 272 s
           fail pending/setup/func/SS: nothing fails under the pending row rfp:slack:setup/func/SS: remove the row
           fail pending/setup/func_eco/SS: nothing fails under the pending row rfp:slack:setup/func_eco/SS: remove the row
   figures: period_ns=0.888 setup_slack_ns=0 hold_slack_ns=0.000941

So the setup fix goes on at the top, on the derated guides, and the
pending list loses its setup rows. No other check of the sign-off command
read this database (its GDS was not written), and no ``make`` build has
run the route fix stage whole with the fix on.
