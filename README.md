# Fluorspar-RFP

Fluorspar-RFP is a runtime join-filter probe unit for an analytics accelerator.
Each row of a table scan brings four 64-bit key columns, a 128-bit sideband and
a mask of up to eight active filters. The unit hashes the keys (H3), probes one
blocked Bloom filter block per active filter in four filter slices of eight
256x64 SRAM banks each, and returns the row's sideband in arrival order with a
hit bit per filter and a pass bit. It is built in ASAP7 at 1.125 GHz as a top
level `rfp` holding four copies of the hardened partition `rfp_slice`, with 34
SRAMs in all. The chip holds four units, one per HBM3E stack.

![rfp_slice after routing](runs/rfp_slice_final.png)

*`rfp_slice` after detailed routing, its routed ECO and its Vt swaps (run 99
of the run table): the eight banks in two rows of four, the cells of each
first-level module coloured, other logic grey, the lane, grant and result
logic in the north band. `runs/rfp_route.png` is the top with the two
repairs below after its detailed route (run 102), before its ECO;
`runs/rfp_final.png` is the last finished top, run 92's, of the design
before them.*

**Status: `rfp_slice` is signed off from a clean checkout, in both
revisions (SIGNOFF PASS, runs 109 and 111). The top `rfp` is not signed
off. `make signoff` from a clean checkout of 3104a0c, whose design and
flow, but for the route fix, this commit keeps, built the top to its final
database, and the sign-off command fails it on two items (run 110): setup
at SS, -131.6 ps on `u_slice0/rsp_valid[5]` to
`u_retire.g_entry[34].hit[5]`, 100 endpoints and 4.74 ns in all, and
signal slew, 4 pins over the 320 ps limit at SS (up to 653.8 ps), 3 at TT
and 2 at FF in func, with shift and func_eco failing too. Both stand as
misses in the pending list. The ECO revision of the top, `make handoff`
and release 1.0 wait for a signed-off base. The last signed-off top is run
97's, SIGNOFF PASS `rfp` at commit 905e067, of the design before the two
repairs below.**

Two repairs changed the design after run 97: `STATUS.ins_busy` reads 1 when
an install was in flight at any time since the previous `STATUS` read was
sampled, so that a read returning 0 covers every row taken after it started
(`rfp_regs`), and `scan_en` is timed in `shift` to every SE pin and
clock-gate test enable at SS and FF with the tester's 4 ns, and repaired for
hold by the layout stages. Run 97's sign-off of the top does not carry over
to them.

* Both misses of run 110 lie on one result lane. Slice 0's `rsp_valid[5]`
  drives a BUFx3 beside its pin, and that buffer drives 121 um along the
  north band's south row to the lane's decode (`_41272_`, an AND2x2). The
  slew miss is at that gate's input, and the setup miss is the path
  through it, which has +173.2 ps on placement estimates (run 111's
  global-route database). The second pin over the limit,
  `slew_fix_222086/A`, is the input of the route fix's second repeater.
* The route fix measures its own result: its slew fix runs again on the
  extracted wires of the routed rounds while pins stand over the limit, at
  most three passes in all, and the split nets of each pass are routed as
  the first pass's are. Run 110 had one pass. The passes have run on the
  slice with a tighter limit of 290 ps set for the test (52 pins over,
  mended in the first pass, none left in the second). On the top they
  have run only on the routed database before the ECO, standing in for
  the ECO's (108 pins over, 108 repeaters), and that test was stopped in
  its first round's routing, so no second pass has run on the top. The
  top has not been built to sign-off with them, so both misses stand.
* Run 111, `make all` at 3104a0c from an empty build folder on this
  machine, rebuilt the slice to its views in 60 min. The sign-off command
  gives **SIGNOFF PASS rfp_slice (29 checks)** on it, with run 99's
  figures (setup +12.3 ps, hold +1.96 ps at FF, 30,569 cells). The top
  came out as runs 101 and 109 to its global route (-50.1 ps at SS, 80
  lane drivers moved, 49,180 cells), and its detailed route, in 2 h 29
  min with 34 markers, wrote run 109's database again (setup -117.0 ps at
  SS, hold -3.3 ps at FF and 108 pins over the slew limit on its
  extracted wires). It was stopped as its ECO began, since the ECO's
  whole reroute could not end within the six-hour window.
* From an empty build folder the flow does not reach the top's sign-off
  in one six-hour window on this machine: the slice takes about 1 h, the
  top to its global route about 50 min, its detailed route 2 h 37 min
  (run 109), and then the ECO's whole reroute, whose first 14 of 20
  passes took 1 h 29 min on the old machine (run 102). It needs a build
  folder that survives from one window to the next.
* `scan_en` in `shift`: the sign-off command reads the cut copy of
  `scan_en` on the other clock as a crossing without a bound; the item is
  open in a pending row whose reason starts with 'tool:'
  (`rfp:constrained:crossings/shift`, and the same for the revision and
  the early run). Version 1.6d of the command reads it the same way (run
  111's early run on the top's global route). Its stand-in is the
  project's flat timing check in `shift`. On run 102's routed top before
  its ECO, flat with the slices' final netlist and parasitics, `scan_en`
  in `shift` reads +1,868.7 ps of setup and +70.6 ps of hold at SS and
  +35.6 ps of hold at FF, none of its 13,607 endpoints negative; what the
  check read after the ECO in run 110 is not at hand. On the slice, whose
  sign-off times `scan_en` in `shift` with no such cut, it passes.
* Every ECO of the layout (the timing ECO, the slew fix, the route fix,
  the Vt swaps and the revision's edit) is a stage of the flow that `make`
  runs; no ECO or metal-change script or patch stands outside the build.
* Of run 110 only the sign-off command's failing lines for the top are at
  hand: the project's top scripts (flat timing, clock tree, scan flush,
  four-state reset) and the ECO revision's sign-off ran there, and their
  results are not known here. The views in `doc/integration.rst` are
  still run 79's. The top's rows of `runs/signoff.csv` are still run
  97's, of the design before the repairs.
* The top's DRC, when it last ran here (run 92), covered the 173 of the
  die's 864 windows that the sign-off command draws. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.

The slice's figures below come from run 99 (5dd2dfb and 9665101), which
runs 107 and 111 gave again. The top's come from run 110 (sign-off), run
101 (global route) and run 102 (detailed route) where the row names them,
which runs 109 and 111 gave again; the other top and unit figures are run
92's, of the design before the two repairs, and stand only as its last
finished figures. Run 110's sign-off of the top failed on no item but the
two misses and the 'tool:' row; its passing figures are not at hand, so
rows that give none for the top of this design say "not measured". Every
figure that rests on the SRAM views is an estimate, because those views
are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +12.3 ps in sign-off's timing (func; `shift` +4,651.8 ps with `scan_en` timed); -6.3 ps in the flow's final timing, whose extraction reads the input paths slower | run 99 |
| setup at SS, top | 0 ps | -131.6 ps in sign-off's timing, 100 endpoints, 4.74 ns in all: a miss (run 110); -117.0 ps on the routed wires before the ECO (run 102; flat timing -113.9 ps). Before the repairs: 0.0 ps in run 97's sign-off | runs 97, 102, 110 |
| hold at FF and SS | 0 ps | slice +1.96 ps at FF in sign-off's timing, in func and in `shift` with `scan_en` timed; top: no hold item among sign-off's failures (run 110, figure not at hand); -3.3 ps at FF on the routed wires before the ECO (run 102); run 97, before the repairs: +0.09 ps at FF, flat +0.1 ps | runs 97, 99, 102, 110 |
| slice port skew | 44.4 ps | 26.9 ps at SS (sign-off clocks check) | run 99 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | slice inputs met within sign-off's timing; at the top not measured on this design (run 92: input class +45.6 ps, output +170.0 ps) | runs 92, 99 |
| clock insertion | at most 595 ps | slice alone 263.9 ps at SS; unit not measured on this design (run 92: 464.3 ps at SS, flat) | runs 92, 99 |
| clock skew | at most 100 ps | slice alone 47.1 ps at SS; unit not measured on this design (run 92: 85.6 ps at SS, flat) | runs 92, 99 |
| clock slew | 60 ps at register pins | slice 29.5 ps at TT (sign-off clocks check); top not measured on this design (run 92: 35.5 ps) | runs 92, 99 |
| signal slew | 320 ps at SS, TT and FF | slice met (sign-off electrical check); top: 4 pins over at SS up to 653.8 ps, 3 at TT up to 623.1 ps, 2 at FF up to 607.3 ps in func, and shift and func_eco fail too: a miss (run 110) | runs 99, 110 |
| SLVT share | at most 28% per level | slice 9.04%; top 1.6% at global route (run 101) | runs 99, 101 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.66% final); top 85.93% with the slices as macros (run 92's floorplan, unchanged) | runs 92, 99 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check); top routed on M2 to M7 by the flow's settings, not judged by sign-off on this design | runs 99, 102 |
| static IR drop | 1% slice, 2% top | slice 0.60% (4.2 mV), an estimate on the SRAMs' assumed power; top not measured on this design (run 92: 1.71%) | runs 92, 99 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top: not among run 110's sign-off failures, figures not at hand (its detailed route leaves 34 router markers before the ECO, runs 102, 109) | runs 99, 102, 110 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,569; top 49,180 at global route (run 101), about 171,500 in all | runs 99, 101 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks (estimates); the unit not measured on this design | run 99 |
| scan | 8 core chains and 1 APB chain | flush passes on the slice's final netlist (8 chains); the top's ran in run 110, result not at hand | runs 99, 110 |
| four-state reset | no control output unknown | ran on this design's top in run 110, result not at hand (0 unknown samples on run 92's) | reset check |

## Open work

* The top of this design signed off at every level of both revisions,
  then the project's top scripts, the ECO revision of the top and `make
  handoff`. Run 110's two misses (above) lie on one lane net; the route
  fix's further slew passes are the first step taken against them, and
  have not run on the top. A build folder that holds the routed top lets
  `make` start again at the ECO. The route's passes after its 12th take
  its markers from 327 to 34 in 93 min (run 109), and the ECO then routes
  every net again, so a smaller pass count for the first route might save
  that time, at the cost of the ECO's repair reading a route with more
  markers; it has not been tried.
* The slew fix gives each pin over the limit a repeater of its own,
  halfway to its driver, and leaves the driver as it is: a lane with
  several far pins then gets several repeaters on one weak driver's net
  (52 repeaters on four nets in the slice's test at 290 ps).
* The route fix's check for shorts against a block reads the level's
  gcell size, which only the top's settings give, before it looks for a
  short: a slice route fix that had nets to route stopped on it (the
  slice's test at 290 ps, with the size set for the test). The slice's
  own route and ECO leave no marker and no pin over the limit, so its
  route fix routes nothing.
* The patch of the north band (x 215 to 240 um, y 240 to 265 um) where the
  top's router spends its last passes holds 45 of the retire window's 64
  entry gates and 251 clock nets in 20 x 22 um, against 20 to 197 in
  windows of that size elsewhere in the band: the tree builder moves each
  gate to the centre of its registers, and each entry's registers reach
  across the band. Two remedies were tried at the tree stage and rejected.
  Gates held in place (run 106): 227 clock nets stayed, the tree came out
  65 ps later with 672 more hold buffers. Each gate copied over groups of
  its registers no wider than 30 um (run 108, `flow/gate_clone.tcl`, which
  no level's settings name): 297 copies, 2,052 clock nets against 841, 300
  to 343 clock nets in every such window from x = 195 to 275 um, the free
  registers' clock 65.7 ps later, and the second global route still short
  of clearing its overflow after 34 extra passes, where the flow's tree needs
  12. Neither was routed.
* `scan_en` in `shift`: the sign-off command's crossing item stays open
  (a 'tool:' pending row) for the cut copy of `scan_en` on the other clock;
  the flat timing check in `shift` stands in, and has run on the repaired
  top only before its ECO (above).
* The request lanes into the lower slices: a moved lane driver's input net
  crosses the north band unbuffered, and the ECO's slew repair buffers it
  beside its source, leaving up to 100 um of cross wire that the whole
  reroute can take through the lower layers (run 93: 166 vias, 6.5 kOhm).
  Running the slew repair again after the moves made the global route's
  setup worse (-26.5 ps, run 94); a repeater halfway along each such net
  was tried and did not finish (run 95).
* The unit's clock skew passes (85.6 ps at SS), but its late end is still
  the window gates behind the tree builder's delay buffers: the gate
  balance only delays early gates.
* The global route stopped on GRT-0228 (an edge's usage at 65535) with the
  window's gates clustered six at most over 50 um; why was not found, as
  the router's source is not on this machine.
* The global route's estimate still reads the slices' result lanes about
  30 ps better than their extraction on the fitted capacitance, and on
  the request pins into the lower slices it reads up to 130.8 ps better
  (run 93; median -0.2 ps over all 1,412 request pins); the global
  route's repair derates the slices' output arcs for it, which was judged
  at global route only. Dense M7 lanes with close neighbours keep about
  half their coupling out of any per-layer value.
* The lower slices' output pins are driven by the slice's own output cells,
  which its constraints size for 5 fF, into about 120 um of M7 and a lane
  driver.
* The clock slew gate of the tree stage reads register clock pins only, not
  every pin of the tree.
* The ECO revision: its top was built on this design only in run 110,
  whose result for it is not at hand. On run 92's base it missed setup on
  the base's lane (-16.7 ps) and hold by 0.4 ps at FF; its Vt swaps may now take registers too (bb7be78), not yet run on a
  base. Its edit stage's retry on DRT-1231 ran there (two pins). Release 1.0
  and `make handoff` wait for a signed-off base.
* The top's DRC passes on the windows that the sign-off command drew (173
  of 864); the rest of the die was not run.
* The router stops (DRT-1231) on a pin without an access point on a net it
  kept; the route fix then runs its round again with that net routed whole.
  Why the router finds no access point there was not found: its source is
  not on this machine.
* The flow's slice views keep `write_timing_model`'s single output arc, so
  the top's own stages read hold from the slices at the late arrival; flat
  timing covers those paths. The hand-off views carry both arrivals.
  `write_timing_model` gives different values in a fresh session than after
  a timing update: on the slice's final database at SS, 162 of the 1,040
  delay and check tables of its model read up to 16 ps earlier when it runs first (`cred_pop[7]` at
  1.44 fF: 316.4 ps, against 330.6 after an update, and 333.7 that the
  layout's own timing measures). The flow's slice views are written after
  an update; the hand-off views keep only the model's structure and take
  every value from the layout. Why the fresh session reads early was not
  traced.
* The stage budgets of the plan add up to 865 ps against the 863 ps stage,
  and the slice's input share is 2 ps short of its request path's need on
  paper; the slice meets its 320 ps input budget in sign-off's timing.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off,
read with `signoff help`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Tcl (`tclsh`), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Python 3.11 with pytest. Only
`SIGNOFF PASS` from `signoff run` is sign-off.

| command | what it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), the model's tests, the view writer's patch test, the slice through global placement with the floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` |
| `make` | every level from synthesis to GDS |
| `make signoff` | builds the slice, then runs its `signoff run` and measurement scripts while the top builds, then the top's and the unit's, then the ECO revision's of both levels; hours long, outside CI |
| `make revision` | the ECO revision on the base's final databases, into `build/rfp_eco` |
| `make handoff` | the hand-off views of each revision into `build/handoff` |
| `make rfp_slice-place`, `make rfp-place` | one level up to a stage (`synth`, `floorplan`, `gplace`, `stitch`, `place`, `cts`, `grt`, `route`, `eco`, `fix`, `final`, `gds`) |
| `python3 tests/throughput.py` | the workload from the RTL at queue depths 4 and 8, beside the cycle model |
| `python3 model/rfp_model.py --help` | the reference model: hash, throughput, latency, directed vectors |
| `python3 scripts/repro_stage.py --build DIR --work DIR --stage LEVEL/STAGE` | one stage run again in an empty folder from a build folder's inputs, its outputs compared with that folder's (exit 1 when any differs) |

The test command is `make ci`. Its last line counts the passed and failed
steps, and each step's log is in `build/ci/`.

`build/` is created by the flow. Every stage writes a database and is redone
only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface specification, integration notes, the design-review table |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/sim/` holds the simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its test plan |
| `model/` | the Python reference model and its tests |
| `tests/` | directed vectors from the model (`tests/cases/`), the throughput script and the test of the slice view writer's Liberty patch |
| `constraints/` | SDC by level and mode, the ECO revision's included |
| `eco/` | the ECO revision's make rules (its stage script is in `flow/`) |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | the project's own measurements: floorplan and scan structure, scan flush, SLVT share, utilization, clock tree, flat timing, four-state reset |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
