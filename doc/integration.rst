Fluorspar-RFP integration notes
===============================

The chip holds four Fluorspar-RFP units, one beside each HBM3E stack. Each unit
is delivered as one hardened block ``rfp`` with its four filter slices
(``rfp_slice``, instances ``u_slice0`` to ``u_slice3``) inside. These notes
cover what the chip's top level gets with the block, what it must provide and
the rules it must keep. The behaviour at the ports is specified in the
interface document (Fluorspar-RFP interface) and the design is explained in the
plan (Fluorspar-RFP plan).

The unit is delivered in two revisions. The base revision is the routed
database as the flow builds it. The ECO revision is made on the base's routed
database: it moves the install pins to the west edge and signs off the mode
``func_eco`` with the ECO's port budgets. The slice is the same in both.

Views
-----

``make handoff`` writes the views of both revisions into the build folder,
under ``build/handoff/base/`` and ``build/handoff/eco/``, with one folder per
level (``rfp`` and ``rfp_slice``). ``make handoff-base`` and
``make handoff-eco`` write one revision. The steps are stamped like the flow's
stages and are redone only when an input changes. Every timing session loads
one corner on 4 threads, so the target is run with ``-j2`` at most.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - files in each level's folder
     - made from
   * - layout
     - ``LEVEL.gds``
     - the flow's GDS. The top's GDS holds the slice's layout, and the SRAMs
       (``fakeram_256x64``, ``fakeregfile_64x64``) are empty cells, since the
       kit gives them no layout.
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database,
       pins and obstructions up to M7 at the top and M6 in the slice
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib`` and an
       ``_early.lib`` beside each
     - the routed database with its extracted parasitics, one OpenROAD session
       per corner (see Timing views below)
   * - netlist
     - ``LEVEL.v``
     - the final netlist, fill and tap cells included. The top's instantiates
       ``rfp_slice`` four times.
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the final extraction. ASAP7 has one set of RC rules, so the three files
       are the same. For flat timing the slice's file is read once per copy
       with ``-path``.
   * - constraints
     - ``LEVEL_MODE.sdc``, one per mode (``func`` and ``shift``, or
       ``func_eco`` and ``shift`` for the ECO's top)
     - ``write_sdc`` after the mode's SDC was read on the routed database with
       the parasitics of all three corners, so that each port delay names the
       register nearest the mean clock arrival at every corner, as the SDC
       asks

Each timing folder also holds three reports per corner: ``LEVEL_CORNER_arcs.rpt``
compares the timing model that ``write_timing_model`` wrote (kept under
``model/``) with the layout, ``LEVEL_CORNER_ports.tsv`` holds the layout's
measurements, and ``LEVEL_CORNER_check.rpt`` gives the read-back check.

Timing views
~~~~~~~~~~~~

A timing view is written in an OpenROAD session of its own for each corner.
With several corners loaded, ``write_timing_model`` gives every view the slow
corner's clock-to-output, which would hide hold at the chip. The session reads
the mode's SDC with ``set_driving_cell`` turned into a no-op, because the model
counts a port's driving cell into every arc. The views are written in the
functional mode (``func``, or ``func_eco`` for the ECO's top). The model itself
is written in a session before the one that times the layout, because
``write_timing_model`` leaves the session's output loads changed, and an output
on a small load then reads a few picoseconds early.

``write_timing_model`` gives each output one clock-to-output arc and leaves out
the OCV derates. Read as it is, the chip's hold check would take the latest
arrival at every output, and on the routed top the earliest comes tens of
picoseconds sooner. So we keep the model only for its pins and arcs and
replace each value by the routed layout's own timing, with propagated clocks
and the unit's derates:

* Outputs. The latest arrival from the clock edge goes into ``LEVEL_CORNER.lib``
  and the earliest into ``LEVEL_CORNER_early.lib``, with the slews that go
  with them, over the model's seven output loads (1.44 to 92.16 fF).
* Inputs. Each setup and hold value is timed on the layout as the plan
  describes for the slice views (section Constraints and budgets): launched at
  the clock edge with no input delay, with the capture clock's arrival and
  the register's check, and no uncertainty. The values become a table over
  the input's slew (0, 160 and 320 ps). Both files carry the same tables.

The two files of a corner are read as its max and min library. In OpenSTA:

.. code-block:: tcl

   define_corners SS FF
   read_liberty -corner SS -max build/handoff/base/rfp/rfp_SS.lib
   read_liberty -corner SS -min build/handoff/base/rfp/rfp_SS_early.lib
   read_liberty -corner FF -max build/handoff/base/rfp/rfp_FF.lib
   read_liberty -corner FF -min build/handoff/base/rfp/rfp_FF_early.lib

Read alone, ``LEVEL_CORNER.lib`` gives the latest arrival to the hold check as
well, which is the fault of the plain model. Note that OpenSTA keeps only the
first of two timing groups with the same pins and type, so the early values
cannot share one file with the late ones.

The views differ from a plain model in these ways, which the chip's timing
must respect:

* The arcs already hold the unit's OCV derates (5% early and late on cells and
  nets, 10% on the sideband register files). The chip must not derate the
  ``rfp`` cell again, for example with ``set_timing_derate -cell_delay -early
  1.0`` and ``-late 1.0`` on ``[get_lib_cells */rfp]`` after its own derates.
* The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
  give the earliest and latest arrival of each clock edge at the level's own
  registers, derated as the layout times them, with blocks and SRAMs left out
  as ``write_timing_model`` leaves them. The model writes these arcs without
  derates, and on the base top at TT and FF it gave the min arc a larger value
  than the max arc, so they are replaced like the others. They only act with
  an ideal clock, where OpenSTA takes a clock-to-output arc less the max arc.
  The unit must be timed with propagated clocks.
* Output pins carry no capacitance. OpenSTA adds an output pin's own
  capacitance to the load that the pin drives, so a table measured at the
  external load would read heavier by it.
* ``rst_n`` and ``apb_presetn`` carry one setup value, the recovery of their
  reset synchronizers against their clock, and no hold. The unit's constraints
  bound them with ``set_max_delay 888 -ignore_clock_latency`` and cut their
  hold, and the chip must do the same.
* ``scan_en`` carries no arc, since the functional mode holds it by case
  analysis. Scan shift is timed with the netlist, the parasitics and the
  ``shift`` constraints, which leave ``scan_en`` free, so its paths to every
  SE pin and clock-gate test enable are checked for setup and hold against the
  4 ns input budget.
* A load or slew between the table's points is interpolated. The read-back
  check gives the difference from the layout at the constraints' 5 fF load
  as well as on the grid.

Paths inside the unit are not in the views. They are covered by the unit's
sign-off timing and by the flat timing through the slices.

The slice views in the hand-off folders are made the same way. The slice views
that the top's own flow reads (``build/rfp_slice/rfp_slice_CORNER.lib``) are
plain models with measured input checks, so the top's hold check from the
slices' outputs rests on the flat timing.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (888 ps) and ``apb_pclk`` at 100 MHz, asynchronous to
each other. In scan shift both run at 100 MHz. The pins are on the north edge
on M5 at its centre (``clk``, ``rst_n``) and on the west edge on M4
(``apb_pclk``, ``apb_presetn``).

The unit's clock tree is balanced inside the block, from ``clk`` to every
register of the top and the four slices, within the plan's 595 ps of insertion
and 100 ps of skew. The column decompressor to the north and the aggregation
unit to the east must be balanced to the unit's mean clock arrival at its port
registers, because the port budgets count from that arrival and leave no room
to borrow skew. The generated figures give that arrival for each corner, with
the spread of the port registers about it.

Both resets are asserted asynchronously and released inside the unit.
``rst_n`` must be held for at least 50 ns (five ``apb_pclk`` periods) and
``apb_presetn`` for at least 20 ns, with both clocks running.

Port budgets
------------

A budget is the time that the chip may take outside the unit: an input delay
after the clock for an input, and an output delay before the next edge for an
output. Both count from the unit's mean clock arrival at its registers, and the
minimum delay is 0 everywhere. The unit meets these budgets, and the chip's top
level must meet the rest of each path.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - base (``func``)
     - ECO (``func_eco``)
   * - rows
     - ``row_valid``, ``row_data``, ``row_ready``
     - north
     - 355 ps
     - 445 ps into ``row_valid`` and ``row_data``, 355 ps out of
       ``row_ready``
   * - results
     - ``res_valid``, ``res_sideband``, ``res_pass``, ``res_hit``,
       ``res_ready``
     - east, upper half
     - 355 ps
     - 485 ps out of ``res_valid``, ``res_sideband``, ``res_pass`` and
       ``res_hit``, 355 ps into ``res_ready``
   * - install
     - ``ins_valid``, ``ins_block``, ``ins_addr``, ``ins_ready``
     - base south, at the vertical channel; ECO west, lower half
     - 320 ps
     - 320 ps
   * - APB
     - ``apb_*``
     - west, upper half
     - 4 ns
     - 4 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west, upper half
     - 100 ps (not sampled)
     - 100 ps (not sampled)

The ECO's constraints (``constraints/rfp_func_eco.sdc``) set the two wider
budgets and read the base's for the rest. The row and result registers stand under their pins from the first floorplan,
which is what lets the ECO leave more of those paths to the chip. In ``shift`` every port is
held to the tester's 4 ns in both revisions.

The generated figures list the budgets as each sign-off run read them from its
constraints, with the worst output slack against them.

Pin order
---------

The pins of each revision are listed edge by edge, in order along each edge,
with their layer and position, in the generated tables "Fluorspar-RFP pin
order, base revision" and "Fluorspar-RFP pin order, eco revision". They are
written from the routed top's DEF by ``make handoff-base-pins`` and
``make handoff-eco-pins`` and are kept in the repository, so that a change of
pin order shows in review. The rows sit on the north edge either side of
``clk`` and ``rst_n``, the results in the upper half of the east edge, APB and
scan in the upper half of the west edge, and the install pins at the mouth of
the vertical channel on the south edge (base) or in the lower half of the west
edge (ECO).

Power and IR drop
-----------------

The supplies are ``VDD`` and ``VSS``. The top routes on M1 to M7 and brings its
supply pins out as M7 straps over the whole die. Each slice routes on M1 to M6
and is fed from the top's M7 straps. The chip's grid must reach the unit's M7
straps from above.

The static IR-drop limit of 3% is shared as 1% inside a slice and 2% at the top,
measured from the unit's M7 pins with ideal supplies. The kit's SRAMs have no
power view, so each bank SRAM is taken at 2.5 mW and each sideband register
file at 1.5 mW at full rate. Power and IR drop are therefore estimates, as is
every timing figure of a path through an SRAM, whose views are typical only.
The generated figures give the drop per rail and the power on the bench's
sustained workload for each level.

Scan
----

There are nine chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``apb_pclk``. Each core chain runs through the top and then through
``u_slice0`` to ``u_slice3`` in order, with lockup latches between segments.
Scan shift uses ``scan_en = 1`` at 100 MHz. The ASAP7 scan flip-flop has only
an inverting output, so each chain inverts the data once per flip-flop.
``scan_out`` is not defined while ``scan_en`` is 0.

Rules for the chip
------------------

The chip's logic must keep these rules, which the interface document gives in
full (sections Installs, Registers, APB access and Resets):

* Every block of a filter's range must be installed before any row uses the
  filter, because no reset clears the filter memory.
* An install takes effect some cycles after its handshake. Before it sends rows
  that depend on a set of installs, the build side reads ``STATUS`` until
  ``ins_busy`` is 0, in a read that starts after the last of those installs
  was taken. The first such read normally returns 1, because only a
  ``STATUS`` read that samples the bit after the installs have landed clears
  it, so the loop normally reads twice. Without that wait a matching row can
  be reported as a miss.
* A change of descriptors is made while ``STATUS.idle`` is 1 when every row
  must see one set.
* Both clocks must run while either reset is low. While the APB side sees the
  core in reset, an access ends with ``apb_pslverr = 1`` and has no effect.
  ``row_ready`` and ``ins_ready`` rise within 16 ``clk`` cycles after
  ``rst_n`` rises.

Generated figures
-----------------

``make handoff-base-figures`` and ``make handoff-eco-figures`` write
``build/handoff/REVISION/figures.rst`` from the sign-off reports of the
revision's levels (``build/signoff/rfp/`` and ``build/signoff/rfp_slice/``, or
``rfp_eco`` and ``rfp_slice_eco``) and from the measurement logs of
``make signoff``. The base reads them from ``build/signoff_steps/``. The ECO
reads ``build/signoff_eco_steps/`` first and then the base's folder, whose
clock-tree log serves a level that the ECO signs off on the base's own
database, as it does the slice. They give, per level, setup and
hold at SS and FF in every mode, the flat timing of the unit, the port budgets
and the output slack against them, the mean clock arrival and port skew, the
clock insertion and skew, the IR drop per rail and the power on the workload.
Figures that rest on the SRAM views are marked as estimates. The generator
stops, and writes nothing, when a report or log is missing or lacks a figure.

What the hand-off checks
------------------------

We read each corner's timing views back in OpenSTA as the max and min library
under a wrapper that ties every port straight to the cell, and time every
output arrival and slew and every setup and hold value there against the
layout's measurement. A point on a table's grid must agree within 0.01 ps.
The session that writes a view also times the same arcs with the derates taken
off, and the arcs report records how far the plain model lies from them. The
model's input checks come back exactly. Its outputs differ by several
picoseconds, most at small loads, and its clock-tree arcs come back at SS but
not at the top's TT and FF.

These are not checked by the hand-off:

* how another timer reads the pair of Liberty files,
* the abstract LEFs against the GDS (the sign-off command compares only the
  slice's LEF that the top's flow reads),
* the constraints written by ``write_sdc``, which are neither compared with
  the project's SDC nor timed again,
* the ECO revision, until its final database and constraints exist. Its
  targets stop at the first missing input.
