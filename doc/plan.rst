Fluorspar-RFP plan
==================

Fluorspar-RFP tests each row of a table scan against up to eight blocked Bloom
filters and passes the row on with one hit bit per filter. The top level
``rfp`` hashes the four key columns, forms one probe per active filter and
sends the probes to four filter slices. Each slice (``rfp_slice``, hardened
once and placed four times as ``u_slice0`` to ``u_slice3``) holds 2,048 blocks
of 64 bits in eight single-port SRAM banks, queues the probes per bank, reads
the blocks and tests four bits of each. The top collects the hit bits in a
64-row window and releases the rows in arrival order. The unit runs at
1.125 GHz in ASAP7, and the chip holds four of them, one per HBM3E stack.

What the ports and registers show is specified in the interface document
(Fluorspar-RFP interface). This plan says how the unit does it, and derives
its sizes and budgets.

Data flow
---------

A probe names one block and four bit positions in it. The block address has
13 bits. Bits [1:0] pick the slice and bits [4:2] the bank in the slice, so
that consecutive blocks of a filter range spread over all 32 banks. Bits
[12:5] are the row in the bank. Probe lane f always carries filter f, so the
filter number travels as the lane number through both crossbars and is never
sent.

The pipeline of a row that meets no bank conflict is below. Cycle 1 is the
cycle after the edge at which ``row_valid`` and ``row_ready`` are both high,
and "register X in cycle k" means that X holds the row during cycle k.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - cycle
     - register
     - work in the cycle
   * - 1
     - port register
     - tag allocation, sideband write and window allocation; the row moves to
       the row register
   * - 2
     - row register
     - H3 hash of the four columns
   * - 3
     - hash register
     - column select, block address and positions of the eight probes
   * - 4
     - probe register
     - credit check per bank, rank of each lane among the lanes to its bank
   * - 5
     - dispatch register
     - drives the request channel; the slice writes the bank queue entry
   * - 6
     - bank queue head
     - grant stage and bank arbiter; pop; SRAM address taken at the end
   * - 7
     - SRAM output
     - bit test; result lane register; the top registers the pop pulse
   * - 8
     - result lane register
     - result crossbar and window update
   * - 9
     - window entry
     - retire check of the head row, sideband read data at the SRAM output
   * - 10
     - result register
     - ``res_valid`` is high

The latency is 10 cycles against the bound of 16, so a register may later be
added on the result return path (cycles 7 to 8), where it costs latency but no
credit. Stages 1 to 3 are elastic: the row, hash and probe registers each have
a skid register beside them and a registered ready, so a dispatch stall moves
back one stage a cycle and no ready path spans more than one stage. The
dispatch register has no stall, because the credits guarantee room in every
bank queue.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - job
   * - ``rfp_row_in``
     - top
     - port register and skid, window occupancy and tag allocation, sideband
       write, row register
   * - ``rfp_hash``
     - top, 4 copies
     - H3 hash of one key column, 37 bits kept, combinational
   * - ``rfp_probe_gen``
     - top
     - hash register, per-filter column select, block address and positions,
       probe register
   * - ``rfp_dispatch``
     - top
     - credit counters, per-lane dispatch with a sent mask, dispatch register
   * - ``rfp_return``
     - top
     - result crossbar, four slices into eight filter lanes
   * - ``rfp_retire``
     - top
     - 64-row window, sideband SRAMs, in-order release, counters, result port
   * - ``rfp_install``
     - top
     - install port register and skid, one install in flight per slice
   * - ``rfp_regs``
     - top
     - descriptors, ``CTRL``, ``STATUS``, the read multiplexer
   * - ``rfp_apb``
     - top
     - APB slave and its four-phase crossing to the core clock
   * - ``rfp_reset_ctrl``
     - top
     - core reset synchronizer, slice reset pipeline, release of the top
   * - ``rfp_slice``
     - partition
     - bank queues, grant stage, bank arbiters, SRAM banks, bit test, result
       lanes, install writes

The wrappers are ``rfp_bank_ram`` (``fakeram_256x64``), ``rfp_side_ram``
(``fakeregfile_64x64``), ``rfp_clock_gate`` (the ICG cell), ``rfp_sync_bit``
and ``rfp_reset_sync``. The shared sizes, the queue depth ``QUEUE_DEPTH`` and
the H3 matrix are in the package ``rfp_pkg``.

Hash and probes
~~~~~~~~~~~~~~~

The H3 matrix is generated in ``rfp_pkg`` by a constant function from the
xorshift sequence that the interface document gives, so the RTL, the model and
the testbench use one definition. Only the 37 bits in use are built: 13 for the
address and 24 for four 6-bit positions. With about 33 set bits a matrix row,
one column costs about 1,200 two-input XOR gates (fewer with three-input cells)
in five or six levels.

A filter's block address is ``(base & ~m) | ((h[12:0] ^ f) & m)`` with
``m = 2^size_log2 - 1``. Four key columns carry eight filters, so two filters
usually share a column and its hash. Without the XOR with f, two such filters
with aligned ranges of equal size would land in the same bank on every row
(finding 2 of the design review). Installs use absolute block addresses, and
the build side forms them with the same rule.

Dispatch and credits
~~~~~~~~~~~~~~~~~~~~

The top keeps one credit counter per bank (32 in all), which starts at
``QUEUE_DEPTH``. In cycle 4, every lane of the row in the probe register that
is still to be sent looks at its bank. Lanes to one bank are taken in lane
order: a lane is sent when the number of earlier unsent lanes of the row to
the same bank (its rank) is below that bank's credit count. The sent lanes are
added to a sent mask, and the row leaves the probe register when every active
lane has been sent. Normally the whole row leaves in one cycle. A row with
more lanes to one bank than that bank has credits leaves over several cycles
instead of waiting for ever (finding 4).

The request channel is a broadcast of each lane to the four slices, with a
valid bit and the 3-bit rank per slice and lane. The slice writes each lane
straight into the queue entry at the bank's tail plus the rank, with no lane
register, so a bank queue takes up to eight entries in one cycle.

Each pop in a slice returns a credit. The credit loop is four cycles: a credit
spent by the decision in cycle 4 is popped at the end of cycle 6 at the
earliest, registered in the slice's ``cred_pop`` output, registered again at
the top at the end of cycle 7 and usable by the decision in cycle 8. A repeater
register on the request or credit path would add two cycles to the loop and
cost about a fifth of the throughput at depth 4 (finding 5), so none is
allowed.

Filter slice
~~~~~~~~~~~~

Each bank has a collapsing queue of ``QUEUE_DEPTH`` entries whose entry 0 is
the head register, so the arbiter reads the head straight from flip-flops. An
entry holds the filter lane (3 bits), the bank row (8), the positions (24) and
the tag (6). When the head pops, every entry moves down by one in the same
cycle as the new entries are written at the tail. The queue entries are
clock-gated, one gate an entry. A gate opens while its entry is empty or the
head pops, which covers every write, and a hold multiplexer on the entry's D
pins picks the new value or the old one. The request lanes therefore reach
only the D pins and never a gate's enable. The gate's clock pin sits ahead of
the branch that it drives, and in the routed slice of the first pass the lanes
missed the enable by 128 ps for that reason (run 21 of the run table). An empty
entry is clocked every cycle, which costs clock power in an idle bank.

The slice returns results on eight filter lanes, so that the window takes at
most four writes per filter (one per slice) in a cycle instead of 32. To keep
that true, at most one bank of a slice may be granted a probe of a given filter
in a cycle. The grant stage has a rotating priority for each filter over the
eight banks. A bank whose head loses waits a cycle.

The install register holds one write (bank, row, block). The bank arbiter
grants its SRAM either to the head probe or to a waiting install write. When
both wait they take turns. A bank that takes the install write does not ask
the grant stage that cycle. ``wr_done`` pulses in the cycle after the write
edge, when the write is in the bank. The top keeps one install in flight per
slice, so two installs to one bank can never meet inside the slice (finding
10).

In cycle 7 each filter lane selects the read data of the bank that was granted
its probe, picks the four position bits and ANDs them into the result lane
register with the tag.

Retire and the result port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window has 64 entries, addressed by the 6-bit tag that the row took at
allocation. An entry holds the row's filter mask, a pending mask and a hit
mask. Allocation loads the mask, sets pending to the mask and clears the hits.
A result clears its pending bit and records its hit bit, and the retire check
sees it in the next cycle. The head row is released when its pending mask is
empty and the result output has room. ``res_pass`` is set when the hit mask
equals the filter mask (finding 1), so a row with mask 0x03 whose filter 1
missed fails even though filter 0 hit.

The sideband (128 bits) is written in cycle 1 into two 64x64 register files,
[63:0] into one and [127:64] into the other. The head read is started one cycle
early: the read address captured at each edge is the head of the next cycle,
so the data is at the SRAM output during the retire check. A window entry is
visible to the retire check only from the second cycle after its allocation
edge, so its sideband read is captured at least one edge after its write and
a row with an empty mask never reads its sideband on the edge that writes it
(finding 6).

The result output is two entries deep, the output register and one skid
register, and ``res_ready`` drives the load enables of both directly
(finding 3). The retire unit sees only a registered flag that the skid
register is free, so a low ``res_ready`` never drops a row and a ready held
high gives one result a cycle.

The counters count at release: ``ROWS`` by one, ``PROBES[f]`` by the mask bit
and ``HITS[f]`` by the recorded hit of an active filter. The released row's
mask and hits are registered as the head-row mux gives them, the increments
are registered from there, and the counters take them on the third edge
after the release cycle. An APB read that starts after the row's result
transfer samples the counters later than that, since its request is
synchronized into the core clock first, so the interface's counter rules
hold as written.

Installs
~~~~~~~~

The install port has a port register and a two-entry skid with a registered
ready. The head install waits until its slice has no install in flight, is sent
on that slice's write lane, and marks the slice busy until ``wr_done``. The
installs therefore reach the banks in acceptance order. The install unit is
busy while any install is in the port register, the skid or a slice.
``rfp_regs`` keeps a flag that every busy cycle sets and every read of
``STATUS`` clears when the core samples it, and ``STATUS.ins_busy`` reads
busy or the flag. A write to ``STATUS`` leaves the flag alone. The core
samples a read 30 to 40 cycles after the ``apb_pclk`` edge that starts its
setup phase, and rows taken in that time may
probe a bank ahead of an install that lands before the sample. With the flag
such a read returns 1, and a read returns 0 only when no install was in
flight since the previous ``STATUS`` sample.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The SDC uses 888 ps, the 1.125 GHz period rounded down to a whole picosecond.
The modes are ``func``, ``shift`` (scan shift at 100 MHz) and ``func_eco``,
the functional mode of the ECO database with the ECO's port budgets. Scan
capture runs at the functional clock, so ``func`` covers the capture cycle's
data paths. ``shift`` leaves ``scan_en`` free, so the enable's edges before
and after the capture cycle are timed at every SE pin and clock-gate test
enable, at both levels, against the 4 ns input budget.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

``rfp_reset_ctrl`` synchronizes ``rst_n`` (asynchronous assertion,
synchronous release) and then runs a small counter that restarts at 0 while
the synchronized reset is low and counts up to 8 after it. The slice reset is
"counter below 4", registered twice at the top and sent to every slice as an
ordinary synchronous input. The second register is built four times, one
for each slice, so that each copy stands beside its slice's pin (one register
for all four missed by 71 ps after the top's tree, run 20). The top's own logic (dispatch, credits, window,
row and install ports, registers and the core side of the APB crossing) runs
from the cycle after the counter reaches 8. For any length of the ``rst_n``
pulse, every slice is therefore in reset for at least four cycles and leaves
it at least two cycles before the top starts, so no credit pulse or result
from before the reset is counted after it (finding 8).

The datapath registers have no reset, since ASAP7 has no scan flip-flop with
one. Control registers use a synchronous reset from the sequence above. The
registers that drive ``row_ready``, ``ins_ready`` and ``apb_pready``, the
``run`` flag itself and the reset flag for the APB side take the
synchronizer's asynchronous reset, so a ready falls with the reset and not at
the next edge (finding 11). They stay off the scan chains, like the
synchronizers. Their next value is held at 0 until the top runs, so neither
port accepts a transfer while the window, credit and dispatch logic is still
held (design review, case R2-2).

APB crossing
~~~~~~~~~~~~

The APB side registers the bus inputs, and in the access phase of an access
raises a request that crosses to the core clock through a two-flop
synchronizer. The address, write data and direction are held steady in APB-side
registers while the request is up. The core side strobes ``rfp_regs``, takes
the read data two cycles later into a register, and raises an acknowledge that
crosses back through a two-flop synchronizer. The APB side then ends the access
with ``apb_pready`` and drops the request, and the core side drops the
acknowledge. A new request is raised only after the APB side has seen the
acknowledge low and the bus has left the access phase.

A four-phase handshake recovers when either side is reset alone. The APB side
learns of a core reset from a flag register in ``rfp_reset_ctrl`` through a
two-flop synchronizer. While it sees the flag it answers every access, and an
access whose request is already up, with ``apb_pslverr`` and drops the
request. After reset the core side acts on a request only once it has seen the
request low, so a request that was up across a core reset is never served
late. The shortest core reset is five ``apb_pclk`` periods, which covers the
flag's synchronizer and the response (finding 7).

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Scan uses eight chains in the ``clk`` domain and one in the ``apb_pclk``
domain. Each core chain runs through a segment at the top and then through one
segment in each slice, with a lockup latch at every boundary between segments.
Synchronizer flip-flops and the asynchronously reset registers stay off the
chains. The scan ports are in the RTL and tied off there, and the chains are
stitched after synthesis by location.

Clock gates (``rfp_clock_gate``, test enable on ``scan_en``) gate the bank
queue entries, the window entries and the descriptor registers. Every gate's
enable comes from registered state of its own block: a queue entry's gate
opens while the entry is empty or the head pops, and a window entry's while
it is allocated with a filter pending, or while it is the next entry to be
allocated. A one-hot allocation pointer beside the entries turns with each
allocation, as the row port's tag counts, and leaves reset at entry 0 like
the tag. The lanes that arrive from another block (requests in a slice,
results and the row port's tag at the top) go only to the D pins, which the
gate's clock reaches later than the gate itself.

Sizes
-----

The queue depth sets the size of a slice. The first synthesis of each level
(Yosys, ASAP7 LVT at SS, with ABC's buffers) gave these counts:

.. list-table::
   :header-rows: 1

   * - level
     - ``QUEUE_DEPTH``
     - cells
     - flip-flops
     - cell area
   * - ``rfp_slice``
     - 4
     - 25,979
     - 1,829
     - 2,758 um2
   * - ``rfp_slice``
     - 6
     - 36,405
     - 2,501
     - 4,059 um2
   * - ``rfp_slice``
     - 8
     - 44,321
     - 3,173
     - 5,054 um2
   * - ``rfp`` (slices as blocks)
     - any
     - 40,330
     - 5,907
     - 5,034 um2

Most of a slice is its bank queues, where every entry selects among eight
lanes and its neighbour, so the cells grow with the depth. Depth 4 comes
nearest the 27,000 cells planned for a slice, and the RTL still releases 967
rows per 1,000 cycles at that depth (the cycle model gives 966), so the build
uses ``QUEUE_DEPTH = 4``. The top's own logic is larger than first planned
(design review, finding 13). Its elastic stages hold about 2,500 flip-flops
and its 64-row window with the result decode about 18,000 cells. The whole
unit therefore comes to about 4 x 27,000 + 41,000 = 149,000 cells after
placement, against the 125,000 first estimated.

Floorplan
---------

The slice is a landscape rectangle of 152.28 x 109.35 um (1.39:1), whose
core of 151.20 x 108.27 um holds the cells and the eight banks at 53.5%
utilization, counted as (cell area + macro area) / core area on the scan
netlist of the frozen RTL. The banks stand in two rows of four along the south edge. In each row
two pairs face each other across a 40 um logic channel: the left bank of a pair
is mirrored so that its pins, which the kit puts on the left edge on M4, face
right, and the right bank is unmirrored so that its pins face left. The two
inner banks of a row stand back to back. Each channel holds the queues,
arbiters and bit tests of the four banks around it, right at their pins. A
band of about 21 um along the north edge holds the lane decode, the grant
stage, the result lanes and the install register. Every slice pin is on the
north edge on M5, and the slice routes on M1 to M6 with its supply pins on M6.

The top is a 2 x 2 array of slices under a 40 um logic band along the north
edge, on a die of 314.28 x 268.65 um. Slices 0 and 1 lie directly below the
band and slices 2 and 3 below them, all unrotated, so that the pins of slices 2
and 3 face the 10 um channel between the slice rows. The channels are 9.72 um
(vertical) and 9.99 um (horizontal) and hold only buffers and taps. The band
runs from the APB and register logic at the west end, through the row
registers and hashes under their pins, the probe generators and the dispatch
in the middle, to the retire unit and the sideband register files at the east
end beside the result pins. The register files are mirrored, so that their
pins, which the kit puts on the west edge on M4, face east to the result
registers in the column left free beside them. Unmirrored, their read data
and half their write data turned back east over them, and the router left
M6 shorts at the low file's west edge in every ECO (8 of 9 markers in run
79). The dispatch registers that drive the request
lanes are held in a fence at the band's south edge above the vertical channel,
because their wires to slices 2 and 3 cross slice 0 or 1, where no buffer can
stand, and must leave from the shortest point.

The lower slices are reached over the upper ones on M7, not down the
vertical channel, because the channel cannot carry their wires. Each lower
slice has 528 signal pins on its north edge (436 request and install
inputs, 73 credit, result and ``wr_done`` outputs, clock, reset and 17 scan
pins), and the install port adds 79 wires up the channel, so the channel
would need about 1,135 vertical tracks. ``scripts/channel_tracks.tcl`` counts
them on the floorplan after the power grid:

.. list-table::
   :header-rows: 1

   * - region
     - M3
     - M5
     - M7
   * - vertical channel (9.72 um)
     - 270
     - 194
     - 133
   * - over an upper slice (152.28 um)
     - blocked
     - blocked
     - 2,107

The channel's 597 tracks fall short of the need by half before any buffer
in the channel takes its pin access, while M7 over an upper slice carries
a lower slice's 528 pins on a quarter of its free tracks. The request lanes
therefore cross the upper slices as before, each as a single M7 span from
the last buffer or inverter in the band to the lower slice's pin, and what
matters is that cell's strength. After the global route's setup repair,
the cell that drives each request pin of slices 2 and 3 is sized up where
it stands, to a BUFx12f_ASAP7_75t_SL or an INVx11_ASAP7_75t_SL, and the
span is then kept from repair. Run 79 had shown the cause: the repair had
left a BUFx4 on the span of ``req_pos[187]`` into slice 2 (-6.0 ps at
sign-off), and a BUFx12f on that same extracted wire gained 27 ps. The
setup repair then runs once more by sizing alone, with the spans kept, so
that the cell ahead of each sized driver is sized for the driver's larger
input: on run 83's routed top an INVx3 that drove a BUFx12f and 22 fF of
wire left a lane into slice 3 5.2 ps short at sign-off, and with the second
repair the global route read 0.0 ps at SS where it had read -19.9 (run 84).

A strong buffer of its own straight above each lower-slice pin was tried
first (run 80). It routed globally once the install writes were left out,
but its 868 cells and their via stacks in the band's lowest rows, right
above the upper slices' pin rows, left the detailed router six times run
79's violations. The reset registers of slices 2 and 3 then stood in the
channel beside their pins when their pins had no driver, which drew the
root of the top's clock tree down the vertical channel; the floorplan
check's channel rule catches that.

Slices stand flush with the die edges, so a die pin facing a slice cannot be
reached. The pins therefore sit in windows on the band's edges: rows on the
north edge with ``clk`` and ``rst_n`` at its centre, results on the east edge,
APB and scan on the west edge with the ECO's install window kept free beside
them, and the base install pins on the south die edge at the mouth of the
vertical channel.

Clock tree
----------

The plan gives the unit at most 595 ps of insertion and 100 ps of skew over
every register, and splits them as 250 ps from ``clk`` to the slice clock
pins, 300 ps inside a slice and 45 ps of margin, and as 40 ps of skew within
a slice, 40 ps between the top's registers and the slices' and 20 ps of
margin. Each level's tree is built with ``clock_tree_synthesis`` on M5 wire
estimates and BUFx12-class buffers. The SRAM clock pins are kept off the
macro tree and hung on the register tree afterwards.

In the slice the banks fill the middle, where the tree builder wants its
trunk. Its trunk buffers are moved north of their bank column, each bank gets
a clock buffer of its own fed from above a register leaf, and a gated branch
that runs early gets a trim buffer ahead of its gates. The slice's clock is
routed on M5 and M6 only, as it was estimated.

At the top the slices' clock pins stay off the built tree. The ``clk`` port
drives two roots, one for the top's own tree and one for a slice branch with
a buffer at each slice clock pin, with repeaters down the channel to the
lower slices. The slice pins are first brought within 10 ps of the latest
of them by delay buffers ahead of the earlier pin buffers. The earlier of
the two roots is then delayed, one buffer at a time, until the top's
registers meet the slices' mean register arrival, which the slice's timing
views record, lie within half a buffer's delay of it, or pass it. A register that
the tree builder left more than 30 um from its leaf's driver moves to the
nearest register leaf, the leaves behind the window's entry gates are split
into groups no wider than 30 um, each on a copy of the leaf buffer fed from
the same net (so the split adds no level), and each sideband SRAM
clock pin gets a buffer of its own fed from above a register leaf, as in
the slice.

The tree builder clocks the window's 72 entry gates as macros, on a tree of
their own. Left to cluster them as it chose, it grouped them four at a time
over up to 305 um, and the entries' registers read 350.8 to 440.5 ps at SS
on the tree stage's estimates against 379.4 to 420.6 ps for the registers on
the free tree; routed, with the clock wires kept through the ECO, they set
the unit's skew at 118.3 ps (run 84). Before the slice branch is balanced each gate
whose registers run earlier than the free registers' mean by more than 12 ps
gets a delay buffer ahead of its own clock pin, round by round (each gate
has a pin of its own, so no other register moves). A builder delay buffer
with a single load whose gates all run later than that mean by more than
its own delay is taken out first. On run 81's placement the top's registers
then read 379.4 to 443.9 ps at SS after the tree stage (run 87). Clustered
six at most over at most 50 um, the gates came to 380.1 to 423.3 ps, but the
global route then stopped on GRT-0228 (an edge's usage at 65535) in its
setup repair, so the builder's own clustering stands.

The tree stage fails if any register clock pin reads over 50 ps
of slew at SS on its estimates, since routing adds about 13% (see the
repair margins).

RTL freeze
----------

The RTL is frozen at the commit that moved the queue-entry clock gates onto
registered state and gave each slice its own reset register. The outline
freezes with it: the slice die of 152.28 x 109.35 um (core 151.20 x
108.27 um, 1.4:1 at 53.5% on the scan netlist) and the top die of 314.28 x
268.65 um, which is two slices wide plus a 9.72 um channel and two slices
tall plus a 9.99 um channel and the 39.96 um band. From here on an RTL
change needs a reason from a report, a review or a failing test.

Changes after the freeze:

* The retire window's entry clock gates open on registered state, the
  entry's valid bit with a pending filter, or its allocation, in place of
  the decoded slice results. Reason: the top's routed timing of run 40, in
  which the worst setup class (-136.9 ps at SS) ran from the slices' result
  ports into those gates' enables, whose clock pins sit about 120 ps ahead
  of the top's registers. The results now reach only the entries' D pins.
  The outline does not change.
* The window's entry gates open on a one-hot allocation pointer, a register
  beside the entries that follows the row port's tag, in place of the
  decode of that tag with the port's valid. Reason: the top's routed timing
  of run 48, in which the worst setup class (-119.3 ps at SS, 447 endpoints)
  ran from the row port's tag register through that decode into the gates'
  enables, with 265 ps on one gate behind a long wire. The tag now reaches
  only the entries' D pins; a gate that opens with no allocation and no
  result holds its entry. The outline does not change.
* The counters register the released row before their increments, one
  edge more from release to count, and an entry's release, next valid bit
  and done flag come from its own head-select bit, done flag and the skid
  flag instead of the window-wide release decision (the same function, as
  the head select is one-hot). Reason: the top's routed timing of run 53,
  in which the worst setup class (-90.7 ps at SS, 16 endpoints) ran from
  the head select through the head-row mux and 150 um of wire into the
  counters' increment registers, and the window-empty register (-67.2 ps)
  and nine entries' done flags (to -5.8 ps) took the release decision's
  64-input reduction and then a second one. The outline does not change.

Constraints and budgets
-----------------------

Each level has one SDC for each mode under ``constraints/``. All four read
``constraints/rfp_environment.tcl`` for the port drivers, the port loads and
the OCV derates. The SDCs are in ps and fF, like the ASAP7 Liberty files,
while the sign-off configurations and the design descriptions keep ns.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - file
     - ``clk``
     - ``apb_pclk``
   * - ``rfp``
     - ``func``
     - ``constraints/rfp_func.sdc``
     - 888 ps
     - 10 ns
   * - ``rfp``
     - ``shift``
     - ``constraints/rfp_shift.sdc``
     - 10 ns
     - 10 ns
   * - ``rfp_slice``
     - ``func``
     - ``constraints/rfp_slice_func.sdc``
     - 888 ps
     - none
   * - ``rfp_slice``
     - ``shift``
     - ``constraints/rfp_slice_shift.sdc``
     - 10 ns
     - none

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM views are typical only, so their
delays are derated by 10% early and late and their checks by 10% in both
directions, at every corner. The 218 ps clock-to-output of ``fakeram_256x64``
then reads as 240 ps and its 50 ps setup and hold as 55 ps. Every port is
driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF, the clock
ports included. ``scan_en`` is held at 0 by case analysis in ``func`` and is
free in ``shift``, where it has the tester's 4 ns on ``clk`` and, since chain 8
shifts on ``apb_pclk``, on that clock as well. Each clock's copy is timed to
that clock's own scan enables (the SE pins of its registers and clock gates and, for ``clk``,
the slices' ``scan_en`` pins), and the other copy is cut at them. The layout stages that
repair hold free ``scan_en`` in ``func`` too, so its paths get the same hold
repair as the rest, and leave its setup to ``shift``. The top's SDCs set the standard cells' 320 ps slew limit on the
design, since the slice's timing views carry none on its pins; without it the
slices' input pins were never checked (177 over 320 ps on run 53's routed
top). The views' setup and hold values at those pins are tables over the
pin's input slew (0, 160 and 320 ps), which the abstract stage times on the
extracted slice: the timing model's own single values, taken with no input
slew, fell 13 to 32 ps short of the slice's timing of the same paths, and a
slow pin costs its first gate more (the run records, eighth pass). The views
are written with ``scan_en`` free, so they carry its setup and hold for the
top's ``shift`` mode. The top's functional modes hold the pin at 0. The
model's output arcs are kept, one for the latest and the earliest arrival
alike, so hold from the slices' outputs is judged by the flat timing.

Stage budgets
~~~~~~~~~~~~~

A stage has 888 - 25 = 863 ps before derates. An unloaded SDFH flip-flop has
about 52 ps from clock to output at SS, and one that drives a few gates and a
short wire has 70 to 100 ps with the late derate. We take 90 ps, and a
register with a large fanout must be duplicated or buffered early. The setup
of the capturing flip-flop is about 25 ps. Within a level the clocks of a
path part late in the tree, so OCV costs about 20 ps and neighbouring
registers see about 20 ps of skew. Between the top and a slice the clocks part
near the root, so OCV costs about 50 ps and the 40 ps skew share between the
levels counts in full.

.. list-table::
   :header-rows: 1

   * - ps
     - within a level
     - between levels
   * - stage (888 - 25)
     - 863
     - 863
   * - clock to output
     - 90
     - 90
   * - setup
     - 25
     - 25
   * - OCV
     - 20
     - 50
   * - skew
     - 20
     - 40
   * - left for logic and wire
     - 708, about 700
     - 658, about 660

An SRAM read starts from the derated 240 ps clock-to-output, so the bit test
and the result lane mux have 863 - 240 - 20 - 20 = 580 ps, after 20 ps of OCV
and 20 ps for the setup of the result lane register.

Repair margins
~~~~~~~~~~~~~~

Each stage repairs against the parasitics it has, and those read better than
the extraction after detailed routing. So each repair aims past the sign-off
limit by a margin that covers what the next stages will lose, and sign-off
is expected to keep part of it. The margins of the top are:

.. list-table::
   :header-rows: 1

   * - figure
     - stage
     - margin
     - reason
   * - setup
     - placement
     - 0 ps
     - wires are estimated from placement alone, and the clock is ideal
   * - setup
     - global route
     - 10 ps, and the slices' output arcs derated 1.15 in place of 1.05
     - on the fitted capacitance the global route still reads the top's
       registers about 10 ps and the slices' result lanes about 30 ps
       better than the extraction (run 79); the derate adds about 20 ps to
       the result lanes alone
   * - setup
     - ECO
     - 20 ps, then Vt swaps to 10 ps
     - the nets that the ECO touches are estimated, not extracted, until its
       own reroute
   * - hold
     - clock tree and global route
     - 10 ps
     - hold buffers go in before the wires are known
   * - hold
     - ECO
     - 6 ps
     - on extracted wires, the flat timing of the hierarchy reads hold 4 to
       6 ps worse inside a slice than the slice alone
   * - signal slew and capacitance
     - placement, global route, ECO
     - 20%, 25%, 10%
     - the top's long wires grew most from estimate to route (106 pins over
       the limit on run 48's routed top)
   * - clock slew
     - clock tree
     - gated leaves no wider than 30 um, registers within 30 um of their leaf
       buffer, and at most 50 ps at SS on the tree stage's estimates (the
       stage fails over it)
     - on run 79 the worst register clock pin read 54.9 ps at SS on the
       tree stage's estimates and 68.9 ps at SS and 62.2 ps at TT routed,
       so TT routed is about 1.13 times the estimate and 50 ps leaves about
       3 ps under the 60 ps limit

The ECO's reroute keeps the wires of every clock net whose pins it does not
change, so that the hold that it repairs on the extracted tree stands after
the reroute. Routed again with the rest, one trunk net of run 82's top came
out 22 ps slower at FF, and 77 scan shifts under it missed hold at sign-off
by up to 12.7 ps; with the clock wires kept (run 83), hold read +5.6 ps at FF
after the reroute. The extraction that judges each round then runs in a
process of its own, since an extraction drops the router's patches from the
wires that it reads in memory.

The estimates themselves are brought near the extraction first. At the top
the per-layer wire capacitance is fitted to the extraction of a routed top
(``scripts/fit_layer_rc.py``, fitted on run 79), since the platform's values
read M6 46% and M4 17% low there, and the nets of the worst paths came out
12 to 17% short of their extracted capacitance. The slice keeps the
platform's values, which sum within 4% of its extraction.

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's budgets are the specification's. An input delay is the time that
the outside takes after the clock, and an output delay is the time that the
outside needs before the next edge. Both count from the mean clock arrival at
the registers, which ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl`` finds
once the tree is built. The minimum delay is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - ``func``
     - ``shift``
   * - rows
     - ``row_valid``, ``row_data``
     - ``row_ready``
     - ``clk``
     - 355 ps
     - 4 ns
   * - results
     - ``res_ready``
     - ``res_valid``, ``res_sideband``, ``res_pass``, ``res_hit``
     - ``clk``
     - 355 ps
     - 4 ns
   * - install
     - ``ins_valid``, ``ins_block``, ``ins_addr``
     - ``ins_ready``
     - ``clk``
     - 320 ps
     - 4 ns
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - 4 ns
     - 4 ns
   * - scan chains 0 to 7
     - ``scan_en``, ``scan_in[7:0]``
     - ``scan_out[7:0]``
     - ``clk``
     - 100 ps
     - 4 ns
   * - scan chain 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``apb_pclk``
     - 100 ps
     - 4 ns

A row input therefore has 863 - 355 = 508 ps to its port register, and
``res_ready`` has the same 508 ps to the load enables of both result
registers. The chains only capture in ``func``, where ``scan_out`` is not
sampled, so the scan ports get a token 100 ps there. That is still met when a
lockup latch, which passes its data only after the falling edge, ends or
starts a segment. In ``shift`` they are held to the tester's 4 ns like every
other port.

Resets and the APB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``apb_presetn`` are asynchronous and reach only their reset
synchronizers. They are bounded by ``set_max_delay 888 -ignore_clock_latency``
and have no removal check. The clocks are asynchronous, so every path between
them is bounded the same way, in both directions, with its hold check cut.
The request, the acknowledge and the core reset flag pass two-flop
synchronizers, and the held address, data, direction and read data are sampled
only behind those synchronizers, at least two ``clk`` cycles or two
``apb_pclk`` cycles after they were loaded. One core period is therefore
ample for them to settle, and it is also the specification's longest
``set_max_delay`` (0.888 ns). No clock groups or full false paths are used,
because they would drop the bound. The same exceptions stand in ``shift``.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice budgets split the 660 ps between levels over the two sides of each
boundary path. The first synthesis at SS, with no wires, gave these figures
for the two heaviest paths.

* Request lanes. The top's dispatch register drives the lanes straight to the
  slice pins, and the longest wire, to slice 3, is about 300 um or 150 ps
  buffered. Inside the slice the queue write (rank decode, tail plus rank and
  the entry select up to the entry's D pins) took about 440 ps, and the lanes still have to spread from the north band into the bank
  channels. We give the top 160 ps and the slice 500 ps.
* Result lanes. The slice drives them from the result lane registers in its
  north band, so the slice needs little more than a wire to its pins. At the
  top a result from slice 2 runs about 430 um (220 ps) to the window, and the
  window update behind it took about 310 ps. We give the slice 100 ps and the
  top 560 ps.

The slice's own run sees its own clock-to-output, setup and 20 ps of OCV, but
not the top's register, the extra 30 ps of OCV between levels or the 40 ps
skew share. The input delay is therefore 90 + 160 + 30 + 40 = 320 ps, which
leaves the slice 863 - 320 = 543 ps for its 500 ps, its setup and its OCV. The
output delay is 560 + 25 + 30 + 40 = 655 ps, which we round to 650 ps, so an
output must leave the slice within 863 - 650 = 213 ps of the clock, which
covers the 90 ps clock-to-output, 20 ps of OCV and the 100 ps wire.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``func``
     - ``shift``
   * - ``req_*``, ``wr_valid``, ``wr_bank``, ``wr_row``, ``wr_block``,
       ``rst_n``
     - in
     - 320 ps
     - 4 ns
   * - ``cred_pop``, ``rsp_*``, ``wr_done``
     - out
     - 650 ps
     - 4 ns
   * - ``scan_en``, ``scan_in``
     - in
     - 100 ps
     - 4 ns
   * - ``scan_out``
     - out
     - 100 ps
     - 4 ns

The install lanes and the slice reset come from registers in the top's band
and go straight into slice registers or a synchronous reset tree, so they take
the request budget with room to spare. The credit pulses and ``wr_done`` are
registered in the slice and go straight into top registers, so they take the
result budget with room to spare. The minimum delay is 0 on every slice port,
so the slice pads its own hold only for data that arrives with its mean clock.
A top register can be clocked up to 40 ps before that, and where its
clock-to-output and wire at FF do not make up the difference, the top pads the
path. The top's hold check reads the slice's timing views, so it sees those
paths.

The request path is the tight one. After the first synthesis the slice had
only about 60 ps left for the lanes' wire from its pins to the queues, and the
routed slice of the first pass showed the queue-entry clock gates clocked 125
to 160 ps ahead of the mean, which took more than that margin. The lanes now
end on the entries' D pins, clocked with the other flip-flops. The slice must
keep its margin with repair and SLVT where needed. If it cannot, the budget
moves to the slice only if the top's placed request wire comes in under 160 ps. The
slice's budgets are not part of the specification's limits, so they stand in
the slice's own sign-off configuration and are matched in its SDC.
