Fluorspar-RFP interface
=======================

Fluorspar-RFP takes rows of a table scan, tests each row against up to eight
Bloom filters and returns the row's sideband with one hit bit per filter and a
pass bit. The filters live in an 8,192-block filter memory that the build side
fills through the install port. The APB port carries the filter descriptors, a
control and a status register and the counters. This document gives everything
that can be seen at the ports and registers. The plan explains how the unit
does it.

All data ports are synchronous to ``clk``. The APB port is synchronous to
``apb_pclk``, which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz (888 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``row_valid``
     - in
     - 1
     - a row is offered
   * - ``row_ready``
     - out
     - 1
     - the unit takes a row at this edge if ``row_valid`` is high
   * - ``row_data``
     - in
     - 392
     - key 0 in [63:0], key 1 in [127:64], key 2 in [191:128], key 3 in
       [255:192], sideband in [383:256], filter mask in [391:384]
   * - ``res_valid``
     - out
     - 1
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - the receiver takes the result at this edge if ``res_valid`` is high
   * - ``res_sideband``
     - out
     - 128
     - the row's sideband, unchanged
   * - ``res_pass``
     - out
     - 1
     - every active filter of the row hit (set for an empty mask)
   * - ``res_hit``
     - out
     - 8
     - bit f set when filter f is active in the row and hit
   * - ``ins_valid``
     - in
     - 1
     - an install is offered
   * - ``ins_ready``
     - out
     - 1
     - the unit takes the install at this edge if ``ins_valid`` is high
   * - ``ins_block``
     - in
     - 64
     - the new contents of the filter block
   * - ``ins_addr``
     - in
     - 13
     - absolute block address
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - the access ends at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - the access ended with an error and had no effect
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - chain inputs, chains 0 to 7 in the ``clk`` domain, chain 8 in the
       ``apb_pclk`` domain
   * - ``scan_out``
     - out
     - 9
     - chain outputs, not defined while ``scan_en`` is 0

Every output is driven straight from a register. Every input except
``res_ready`` and ``scan_en`` goes straight into a register. ``res_ready``
drives the load enables of the two result registers directly.

Handshakes
----------

Every data port is a valid/ready interface. A transfer takes place at a rising
edge of ``clk`` at which both valid and ready are high. Once valid is raised,
the sender must hold it and the data steady until the transfer. Ready may rise
and fall at any time, with or without valid. The unit never waits for valid
before it raises ready, so a sender may wait for ready before it raises valid.

Filter memory and addresses
---------------------------

The filter memory holds 8,192 blocks of 64 bits. A block address has 13 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - [1:0]
     - slice
   * - [4:2]
     - bank in the slice
   * - [12:5]
     - row in the bank

An install writes ``ins_block`` to block ``ins_addr`` and replaces its old
contents. A reset does not clear the filter memory, and a block that has never
been installed since power-up holds an unknown value, so the build side must
install every block of a filter's range before rows use that filter.

Probing a row
-------------

Each filter f (0 to 7) has a descriptor that names a key column ``c``, a base
``base`` and a size ``size_log2``. A filter owns the aligned range of
``2^size_log2`` blocks that contains ``base``. Values of ``size_log2`` above 13
act as 13.

For each active filter f of a row (mask bit f set), the unit:

1. hashes key column ``c`` with the H3 hash below, giving the 37-bit value ``h``;
2. forms the block address ``block = (base & ~m) | ((h[12:0] ^ f) & m)`` with
   ``m = 2^size_log2 - 1``;
3. reads the 64-bit word ``w`` of that block;
4. records a hit when ``w[h[18:13]]``, ``w[h[24:19]]``, ``w[h[30:25]]`` and
   ``w[h[36:31]]`` are all 1.

The result of the row then has ``res_hit[f] = mask[f] & hit[f]`` and
``res_pass = 1`` exactly when every active filter hit. A row with an empty
mask passes with ``res_hit = 0``. Filters that share a column share its hash,
and the XOR with f sends them to different blocks of their ranges.

The H3 hash
~~~~~~~~~~~

Bit i of the hash (i from 0 to 36) is the parity of the key bits selected by a
64-bit matrix row ``M[i]``, that is ``h[i] = ^(key & M[i])``. The rows are the
successive outputs of the xorshift64 generator with shifts 13, 7 and 17,
started from the seed ``0x9E3779B97F4A7C15``:

.. code-block:: text

   x = 0x9E3779B97F4A7C15
   for i in 0 .. 36:
       x = x ^ (x << 13)     (64 bits, high bits dropped)
       x = x ^ (x >> 7)
       x = x ^ (x << 17)
       M[i] = x

The first rows are ``M[0] = 0xDC1B77AE0BF34DAD``, ``M[1] =
0x64F0EEB9026E6076`` and ``M[2] = 0x7B07CE91E5906136``, and the last is
``M[36] = 0x7AC78FB373FFBFF6``. The same matrix serves all four columns.

Example. Key ``0x0123456789ABCDEF`` hashes to ``h = 0x3DD6B02FB``, so
``h[12:0] = 0x2FB`` and the four positions are 24, 45, 46 and 7. For filter 3
with ``base = 0x1000`` and ``size_log2 = 10``, ``m = 0x3FF`` and the block is
``0x1000 | (0x2F8 & 0x3FF) = 0x12F8``, which is slice 0, bank 6, row 0x97.
The keys 1 and all ones hash to ``0x4FD3EDD61`` and ``0x838884B26``, and the
key 0 hashes to 0.

Rows and results
----------------

Every accepted row produces exactly one result, and results leave in the order
in which the rows were accepted. The window holds 64 rows, and with the row port
and the result output at most 68 accepted rows wait for their transfer at the
result port. A row meets a bank conflict when another probe or an install
needs one of its banks while its probe waits there. Rows that use the same
banks on consecutive cycles meet none. With ``res_ready`` high, a row gives
``res_valid`` at most 16 cycles after the edge that took it (10 cycles in the
plan's pipeline) when neither it nor any row still ahead of it in the unit met
a bank conflict. A bank conflict, a full bank queue or an install can delay a
row without bound in principle, never reorder it.

With eight active filters, two on each key column with aligned ranges of equal
size, at least 32 blocks each (``size_log2`` 5 or more), uniform keys and
``res_ready`` held high, the unit releases at least 950 rows in every 1,000
cycles at queue depths 8 to 10, and at least 900 at depths 4 to 7.

``res_ready`` may be low in any cycle. No result is lost or repeated, and a
single low cycle costs at most one cycle of throughput.

Installs
--------

Installs are written in the order in which they are accepted, so of two
installs to one block the later one stands. Every install is in its bank at
most 64 cycles after its handshake, whatever the row traffic, because a bank
that has both a probe and an install waiting serves them in turn. A row
accepted 64 or more cycles after an install's handshake therefore sees the
installed block. In acceptance order, rows never see an older block, or an
older descriptor of a filter, after a newer one.

A probe and an install of the same block meet in a free order while the
install is in flight. An install is in flight from the edge that takes it until
its write is in the bank. ``STATUS.ins_busy`` keeps a record of this from one
``STATUS`` read to the next (Registers), so a read returns 0 only when every
install taken before the previous ``STATUS`` read ended was in its bank by
then. After a set of installs, the first read normally returns 1 and the
second 0. To make later rows see a set of installs, the build side waits
until a ``STATUS`` read that started after the last of those installs was
taken returns ``ins_busy = 0``. Every row accepted after that read started
sees the installed blocks. Without that wait, a row accepted shortly after an
install can report a miss on an installed key, which a Bloom filter must
never do.

Registers
---------

Registers are 32 bits wide at word addresses. Addresses not listed read 0 and
ignore writes, and a write to a read-only register has no effect, in both
cases without an error. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``count_enable``, reset 1: the counters count. [1]
       ``count_clear``: writing 1 clears every counter, reads 0
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``ins_busy``: an install was in flight at some time since the
       core sampled this bit for the previous ``STATUS`` read, or since the
       core reset for the first read after it. [1] ``idle``: no accepted
       row is waiting for its result to leave the window
   * - 0x008
     - ``ROWS``
     - RO
     - rows released from the window, modulo 2^32
   * - 0x00C
     - ``CONFIG``
     - RO
     - [3:0] queue depth of the build (4 to 10)
   * - 0x020 + 4f
     - ``DESC[f]``
     - RW
     - descriptor of filter f: [1:0] column, [14:2] base, [18:15]
       ``size_log2``, reset 0
   * - 0x040 + 8f
     - ``PROBES[f]``
     - RO
     - released rows in which filter f was active, modulo 2^32
   * - 0x044 + 8f
     - ``HITS[f]``
     - RO
     - released rows in which filter f was active and hit, modulo 2^32

A row is released when it leaves the window for the result output, and the
counters count it then, if ``count_enable`` is 1. At most two released rows
wait in the result output before their transfer at ``res_valid`` and
``res_ready``, so after the last result is taken the counters are exact. A
write of ``count_clear`` in the cycle of a release clears the counters and
does not count that row. A write of ``count_enable`` applies from the release
after the cycle of the write.

A counter read returns the value of one cycle between the start of the access
and its end, all 32 bits from that cycle. A descriptor write changes a filter
as a whole: each probe uses the whole old or the whole new descriptor of its
filter, never a mix. Rows accepted after the write's ``apb_pready`` use the new
descriptor, rows that were released before the write started used the old one,
and rows in between can use either. A change of descriptors is therefore made
while ``STATUS.idle`` is 1 if every row must see one set.

APB access
----------

The port is an APB slave with wait states (``apb_pready``) and errors
(``apb_pslverr``). Each access crosses to the core clock and back, so it takes
several ``apb_pclk`` cycles. With ``clk`` at its rated frequency an access has
at most six wait states. ``apb_prdata`` and ``apb_pslverr`` are valid in
the cycle where ``apb_pready`` is high and are 0 in every other cycle, except
the ``apb_pclk`` cycle in which ``apb_presetn`` falls. There ``apb_pready``
falls at once with the reset, while the other two keep their values until the
next edge.

An access ends with ``apb_pslverr = 1`` and has no effect while the APB side
sees the core in reset (reads return 0). That window starts at most three
``apb_pclk`` edges after ``rst_n`` falls and ends within five ``apb_pclk``
periods after ``rst_n`` rises. An access that starts in that window or meets
its start may also end normally. In both cases ``apb_pslverr`` tells which
happened: with 0 the access took effect exactly once, with 1 it had none. An
access in flight when ``rst_n`` falls ends, with or without an error, by the
fourth ``apb_pclk`` edge after the fall, or by the fifth when ``rst_n`` falls
before the second ``apb_pclk`` edge after ``apb_presetn`` rises.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
unit. Both clocks must run while either reset is low. ``apb_pclk`` may stop
between accesses, and ``clk`` while no row, result, install or access is in
flight.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 5 ``apb_pclk`` periods (50 ns)
     - Clears every row in the unit (those not yet transferred at the result
       port are lost), the descriptors, ``CTRL`` (to its reset value), the
       counters and the install queue. An install that was accepted before the
       reset may or may not be written. The filter memory keeps its contents.
       APB accesses behave as in APB access above.
   * - ``apb_presetn``
     - 2 ``apb_pclk`` periods (20 ns)
     - Ends the APB side of an access in flight without a response. A write in
       flight may or may not take effect. The core side, its registers and
       rows are not touched.

While ``rst_n`` is low, and until the logic behind each port has left reset,
``row_ready`` and ``ins_ready`` are low. They fall with ``rst_n`` itself, with
no clock edge needed, so no transfer is taken at or after the edge where
``rst_n`` is seen low. ``res_valid`` is low from the first ``clk`` edge after
``rst_n`` falls. After ``rst_n`` rises, ``row_ready`` and ``ins_ready`` rise
within 16 ``clk`` cycles, and a row or install offered in the first cycle
after the reset simply waits for ready. While ``apb_presetn`` is low
``apb_pready`` is low, and an access that starts in the first ``apb_pclk``
cycle after ``apb_presetn`` rises is served normally.

The minimum length of ``rst_n`` comes from the APB side, which learns of a
core reset through a two-flop synchronizer and must see it to answer with an
error. The core side needs fewer than 16 ``clk`` cycles.

Scan
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` at 1. There are
nine chains: chains 0 to 7 are clocked by ``clk`` and chain 8 by
``apb_pclk``. Each core chain runs through the top and then through each of
the four slices. Synchronizer flip-flops and the registers that drive
``row_ready``, ``ins_ready`` and ``apb_pready`` are not on the chains. The
chains are inserted after synthesis, so the RTL ties ``scan_out`` to 0.
