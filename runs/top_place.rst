Top placement: request wires and scan lockups
=============================================

Runs 5, 10, 12, 18 and 20 of the run table.

The first top placement, on slice views from an earlier slice, missed setup
by 127.9 ps, all of it on the request lanes to slice 3 (``req_rank[17]``).
Those wires leave the dispatch registers in the band and cross slice 1, where
no buffer can stand, and one reached 416 ps of slew at the slice pin. The
335 dispatch registers that drive the request lanes are now packed in a fence
of 48 x 6.5 um at the band's south edge, above the vertical channel (run 5).
The placer's own region fence diverged (GPL-0305), so the flow places and
fixes them itself. The class from the top to the slices went from -127.9 ps
to +15.3 ps with ideal clocks.

Run 10, the first with stitched chains, failed by up to 148.3 ps on scan
paths in ``func``: a lockup latch at the end of each slice segment drives
48 fF across a slice (531 ps of slew) into the next slice's ``scan_in``, and
the last lockup before ``scan_out`` missed its 100 ps budget. The stitch now
ends each slice chain on its last flip-flop, with the lockups on the top side
only, and the ``func`` SDC cuts paths through the slices' ``scan_in`` pins,
which are never sampled while ``scan_en`` is held at 0. With that, run 18
placed the top with every class positive at SS and ideal top clocks:

.. list-table::
   :header-rows: 1

   * - class
     - run 5
     - run 10
     - run 18
   * - top to slice
     - +15.3 ps
     - -134.9 ps
     - +75.5 ps
   * - slice to top
     -
     -
     - 0.0 ps
   * - output
     -
     - -148.3 ps
     - +62.0 ps
   * - within the top
     -
     - +30.5 ps
     - +7.2 ps
   * - SRAM write
     -
     - +118.7 ps
     - +81.0 ps

After the clock tree (run 20) the worst classes are the slice reset
(-71.4 ps: one register in ``u_reset_ctrl`` drives ``rst_n`` of all four
slices) and a window clock-gate enable from the row tag (-25.1 ps). The first
needs one slice reset register per slice, which is an RTL change that has not
been made.
