Fluorspar-RFP integration notes
===============================

The chip holds four Fluorspar-RFP units, one beside each HBM3E stack. Each unit
is delivered as one hardened block ``rfp`` with its four filter slices inside.
These notes cover what the chip's top level must provide and what it gets. The
behaviour at the ports is in the interface document and the design itself in
the plan.

Views
-----

``make`` builds every view from the repository and the installed tools. The
hand-off set of a unit is below. The figures that rest on the SRAM views are
estimates, because ``fakeram_256x64`` and ``fakeregfile_64x64`` have only a
typical timing view and a black-box layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``build/rfp/final.gds``, ``build/rfp_slice/final.gds``
     - the top's GDS references the slice's
   * - abstract
     - ``build/rfp/rfp.lef``
     - pins and obstructions up to M7
   * - timing
     - ``build/rfp/rfp_SS.lib``, ``rfp_FF.lib``, ``rfp_TT.lib``
     - one view per corner, each written in a session of its own
   * - netlist
     - ``build/rfp/final.v``, ``build/rfp_slice/final.v``
     - the slice is instantiated four times in the top's netlist
   * - parasitics
     - ``build/rfp/final.spef``, ``build/rfp_slice/final.spef``
     - read the slice's with ``-path`` for each copy
   * - constraints
     - ``constraints/rfp_func.sdc``, ``constraints/rfp_shift.sdc``
     - in ps and fF, one file per mode

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (888 ps) and ``apb_pclk`` at 100 MHz, asynchronous
to each other. In scan shift both run at 100 MHz. The pins are on M7 at the
centre of the north edge (``clk``, ``rst_n``) and on the west edge
(``apb_pclk``, ``apb_presetn``).

The unit's clock tree is balanced inside the block, from ``clk`` to every
register of the top and the four slices, with at most 595 ps of insertion and
at most 100 ps of skew. The column decompressor to the north and the
aggregation unit to the east must be balanced to the unit's insertion at their
own port registers, because the 355 ps port budgets leave no room to borrow
skew. The insertion that the timing views report is the figure to balance to.

Both resets are asserted asynchronously and released inside the unit. ``rst_n``
must be held for at least 50 ns (five ``apb_pclk`` periods) and
``apb_presetn`` for at least 20 ns, with both clocks running.

Port budgets
------------

The unit meets these budgets, counted from its mean clock arrival at the port
registers. The chip's top level must meet the rest of each path.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the unit
   * - rows (``row_*``)
     - north
     - 355 ps
   * - results (``res_*``)
     - east, upper half
     - 355 ps
   * - install (``ins_*``)
     - south, at the vertical channel
     - 320 ps
   * - APB (``apb_*``)
     - west
     - 4 ns
   * - scan (``scan_*``)
     - west
     - 4 ns in shift

The ECO that follows the next floorplan moves the install pins to the west
edge, into a window that the base design already keeps free beside the APB and
scan pins, and tightens the row inputs to 445 ps and the result outputs to
485 ps. The row and result registers stand under their pins from the first
floorplan for that reason.

Filter installs
---------------

The build side forms every install address with the probe rule of the interface
document, ``(base & ~m) | ((h[12:0] ^ f) & m)``, so that a key inserted into
filter f sets the bits that its later probe reads. It must install every block
of a filter's range before any row uses the filter, because the filter memory
is not cleared by a reset.

An install takes effect some cycles after its handshake. Before it sends rows
that depend on a set of installs, the build side reads ``STATUS`` until
``ins_busy`` is 0, in a read that starts after the last of those installs was
taken. Without that wait a matching row can be reported as a miss.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top routes on M1 to M7 and brings its
supply pins out on M7. Each slice routes on M1 to M6 and is fed from the top's
M7 straps. The chip's grid must reach the unit's M7 straps from above. Each
bank SRAM is taken at 2.5 mW and each sideband register file at 1.5 mW at full
rate. The static IR-drop limit of 3% is shared as 1% inside a slice and 2% at
the top, measured from the unit's M7 pins.

Scan
----

There are nine chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``apb_pclk``. Each core chain runs through the top and then through
``u_slice0`` to ``u_slice3`` in order, with lockup latches between segments.
Scan shift uses ``scan_en = 1`` at 100 MHz. The ASAP7 scan flip-flop has only
an inverting output, so each chain inverts the data once per flip-flop.
