Fifth pass: the counters, the slice pins' slew and the ECO's estimates
======================================================================

Runs 55 to 59 of the run table.

What run 53 showed
------------------

The sign-off timing of run 53's top listed 33 setup misses at SS. A
listing of all of them (``report_checks -format end -slack_max 0`` on the
final database and SPEF) gave four groups:

* the counters' 16 increment registers, to -90.7 ps: the head select
  through the window's 64-entry head-row mux (OR4 gates on 15 to 31 fF of
  wire) and about 150 um of wire to the counters;
* the window-empty register (-67.2 ps), which took the release decision's
  64-input reduction and then a second one over the next valid bits, and
  nine entries' done flags (to -5.8 ps) behind the first;
* request lanes into the lower slices, ``u_slice2/req_pos[79]`` (-47.1 ps)
  and ``u_slice3/req_bank[0]`` (-11.3 ps);
* five probe-stage registers, to -1.9 ps.

The request lane into slice 2 ran from a BUFx2 in the band, 120 um over
slice 0 on M7 (110.7 um of its 196 um of wire), to the pin in the channel
above slice 2: 36.9 fF and 4.3 kOhm in the SPEF, 250 ps of slew at the
buffer and 355.9 ps at the pin. The SPEF's resistance and capacitance of
that net are within 15% of the platform's layer values for its wire, so the
estimate is not the cause. Sizing its two buffers up in a session on the
routed database (BUFx6f and BUFx12f, with the extracted wires kept) moved
the lane from -47.1 to +46.0 ps, yet the routed ECO of run 53 had left both
at BUFx2.

The routed ECO timed the nets it touched on a wire-load model
-------------------------------------------------------------

The ECO's repair printed ``EST-0027 no estimated parasitics. Using wire
load models.`` and took setup to 0.000 ps by its own count, from -89.5 ps;
the extraction after its reroute read -90.7 ps. With no estimate made in
the session, the resizer times each net that it touches on a wire-load
model, so it judged its moves on that model and not on the wires. A session on run 53's final database showed that estimating the global
routes and then reading the SPEF back restores the extracted timing on the
untouched nets (-90.7 ps and -47.1 ps on the lane, as before the estimate),
and that a repair then resizes the lane's buffer (BUFx2 to BUFx3) instead of
stopping. The ECO now does that where the settings ask for it (the top), and
aims 20 ps past zero. In the ECO session the global router routes no net
(the nets keep their detailed wires: 0 um of global wire in run 58's ECO
log), so what a touched net is timed on there, in place of the wire-load
model, was not established.

The slices' input pins were never checked for slew
---------------------------------------------------

The slices' timing views give their pins no slew limit, and the top's
constraints set none on the design, so the standard cells' 320 ps applied
everywhere but at the slice pins. With ``set_max_transition 320
[current_design]`` read in a session on run 53's routed top, 177 pins were
over, almost all of them slice input pins (up to 356 ps) where sign-off's
electrical check had listed 5. The global route of run 56 (the new RTL, before
the slew limit) timed a request tag into slice 2 with 727.5 ps at the pin
behind a BUFx3 on 63 fF, and its worst class, to_slice, at -113.4 ps; that
run was stopped before detailed routing. The top's constraints in both
modes now set the limit on the design.

The views' setup times at the slice pins are single values, taken with the
port driver of the slice's constraints, so a slow pin slew also costs time
inside the slice that the views do not show. That is the likely part of the
66 ps by which run 53's flat timing read the request lane into slice 2 worse
than sign-off's timing on the views; it was not traced further.

The window's gated leaves were never split
------------------------------------------

The clock-tree stage's split of the window's wide gated leaves named each
register's clock pin from the database, whose names hold escaped brackets
that ``get_pins`` reads as a pattern. Each group found no pin (272
STA-0363 warnings in run 52's clock-tree log), no buffer was inserted, and
the stage printed its split counts all the same: run 53's routed database
has no ``gated_leaf_`` instance, and the 55 register clock pins over 60 ps
at TT hung on those unsplit leaves (59 to 72 um, 14 registers on one
BUFx12f). The stage now takes the timing pins from the registers' own
database pins and stops when a split net keeps any of its registers; on
run 53's clock-tree database the fixed code split 20 nets with 45 buffers.

The counters and the window's release
-------------------------------------

The RTL change after the freeze (see the plan) registers the released row
in the counters before the increments, so that the head-row mux and its
wire end at a register and the counters take a row one edge later (an APB
read that starts after the row's result transfer still samples them later
than that). An entry's release, its next valid bit and its done flag now
come from its own head-select bit and done flag and the skid flag, the same
function as before since the head select is one-hot, so the window-empty
register and the done flags no longer wait for the 64-input release
decision. The sign-off command's lock, design, bench, coverage and mutants
checks pass at the top on the changed RTL (bench 966.9 rows per 1,000
cycles, as before).

The short at slice 1's west edge
--------------------------------

Run 53's two router markers were one wire of ``req_bank[5]`` (to slices 1
and 3) that ran down the vertical channel in the 0.54 um strip between
slice 1's outline and its obstruction, and whose M6 end reached 63 nm into
the slice's M6 VSS strap, which starts at the obstruction's edge; it was
there after detailed routing and after the ECO's reroute alike. Run 58's
global route shut those strips on M6 with obstructions on the four slices'
west and east edges. It did not help: see run 58's detailed route below.

The slice branch's balance
--------------------------

Run 57's clock-tree stage (its placement had the new slew limit) stopped
with 128 delay buffers on the slice branch: the balance had moved the
top's registers from 12.7 ps ahead of the slices' mean to 12.8 ps behind
it, and read its next step as the change in the lead's size, 0.1 ps. The
step is now read from the signed lead, the balance stops once the lead
changes sides, and more than 8 buffers in one round stop the stage.
Run 58 ran the clock-tree stage again on run 57's placement:

.. code-block:: text

   gated leaf: 1 nets split, 2 buffers
   slice pins: 138.4 142.6 226.5 226.1 ps
   slice pins: 221.0 225.3 224.1 223.7 ps
   slice pins: 6 delay buffers
   slice branch: top registers 313.7 ps, slice registers 436.9 ps (223.5 at the pins)
   slice branch: top registers 416.0 ps, slice registers 428.7 ps (215.3 at the pins)
   slice branch: top registers 441.5 ps, slice registers 428.7 ps (215.3 at the pins)
   slice branch: 5 delay buffers
   (the middle lines of each step left out)

After the tree, setup and hold were met at both corners on the placement
estimates (clk +4.4 ps, to_slice +4.0 ps at SS), with 47,861 cells.

Run 58's global route
---------------------

Global route cleared after 16 extra passes. Its slew repair, now with the
slice pins under the limit, took about 105 minutes, against a few minutes
in run 56, for 188 slew misses and 307 buffers in 182 nets: a stack sample
of the running stage showed the resizer placing a repeater, asking for the
wire's parasitics and so rerouting the dirty nets globally each time, with
the router's overflow check over the whole grid on every call.

.. code-block:: text

   [INFO RSZ-0034] Found 188 slew violations.
   [INFO RSZ-0038] Inserted 307 buffers in 182 nets.
   (the setup and hold repair's lines left out; the stage's timing report follows)
   SS: setup WNS -134.9 ps, hold WNS 0.0 ps
   FF: setup WNS 0.0 ps, hold WNS -0.6 ps
   worst of both corners: tns max -398.22, tns min -0.56 (ps)
   worst setup slack at SS by class
     clk         -4.4 ps
     to_slice    -134.9 ps
     from_slice  -8.6 ps
   (the input, output, apb_pclk, sram_read and sram_write classes, all met, left out)
   cells 49070 (taps and fill left out), cell area 6370.1 um2, SLVT 96 = 0.2%

The worst of the clk class is a probe-stage register into a dispatch
credit counter (-4.4 ps; run 56 -22.0 ps, run 52 on the old RTL -1.1 ps,
both between probe-stage registers). The counters' path never showed at
global route, even on the old RTL (run 53's -90.7 ps came with the
extracted wires), so this stage does not judge the RTL change.

The request lanes into the lower slices are worse: the worst runs
from ``u_dispatch.req_bank[21]`` through an INVx3 onto 60.1 fF of wire over
slice 1 (253 ps of slew), then a BUFx3 in the channel beside slice 3's pin
(319 ps), so the pin itself now sees 113 ps. The setup repair reported no
miss left by its own count before the legalization and the incremental
reroute that follow it, as in run 56 (-113.4 ps there); the cause of that
gap at this stage was not traced.

Run 59 ran the same stage on run 58's clock tree in a scratch folder with
the slew repair's margin at 10% instead of the top's 25%: 115 slew misses
and 187 buffers in about 70 minutes, then -89.3 ps at SS on the same
request lane (to_slice), -570.2 ps in all, hold -0.2 ps at FF and 48,959
cells. The margin was left at 25% in the settings.

Run 58's detailed route, and the ECO that stopped
-------------------------------------------------

Detailed routing ran its 20 passes in about 85 minutes and left 69 markers
(29 shorts, 24 end-of-line keep-outs, 8 metal spacing, 5 cut spacing and 3
end-of-line spacing; 50 of them on M6). The shorts sit again at slice 1's west edge,
x = 162.47 to 162.60 um, now between the channel's wires and the new
obstruction as well as VSS, so the strips were taken out of the flow again.

The ECO stage extracted the routed wires and then stopped in its first
round: ``insert_buffer``, adding a delay buffer to the slice branch, ended
on signal 8 inside the legalizer's macro check (``pointOffMacro``); the
cause was not traced.

.. code-block:: text

   eco: before, setup SS -102.6 ps, hold FF -5.8 ps, hold SS 12.5 ps, 43 slew misses
   eco: round 1, touched nets on global routes, setup SS -102.6 ps
   Signal 8 received
   (the stack trace left out)

On those extracted wires (``report_checks -format end`` on the routed
database), the worst endpoints are request pins of the lower slices
(``u_slice3/req_bank[21]`` -102.6 ps, ``u_slice3/req_pos[150]`` -83.8 ps)
and of slice 1 (-64.4 ps); then the counters' new first register
``step_probe_hit[2]`` at -76.5 ps, so the head-row mux and its wire still
meet the register far from the mux; window entry 25's mask and pending
registers (to -56.4 ps) and the probe stage (to -48.4 ps). The counters'
class went from -90.7 to -76.5 ps, which is less than the change was meant
to give. The RTL change, the slew limit and the ECO have therefore not been
shown to close the top; the next pass starts from these paths.
