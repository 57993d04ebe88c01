* The patch of the north band where the router's last passes run on about
  one thread holds the retire window's gated trees: the unit's 72 clock
  gates drive 1,688 registers through 500 buffers, 4 to 12 a gate (run 102;
  251 clock nets in the 20 x 22 um patch). The tree builder moves each gate
  towards its registers, and the window entries' registers reach across the
  band, so 45 of the 64 entry gates gather there (run 105). Held in place
  (run 106, a trial at the tree stage), the gates left the patch but their
  trees' first buffers stayed, 227 clock nets remained, and the tree came
  out 65 ps later with 672 more hold buffers; it was not routed. No layout
  with fewer clock nets there has been routed.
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

**Status: `rfp_slice` is signed off from a clean checkout, in both revisions
(SIGNOFF PASS). The top `rfp` of this commit is not finished and not signed
off: its layout with this commit's RTL and constraints has reached detailed
routing (run 102: 34 router markers; on the routed wires before the ECO,
setup -117.0 ps at SS, hold -3.3 ps at FF, 108 slew misses). Its ECO, route
fix, final stage and sign-off have not run to the end, and the ECO revision
of the top is not built on it. The last finished, signed-off top is run
97's, SIGNOFF PASS `rfp` at commit 905e067, of the design before the two
repairs below.**

Two repairs changed the design after the last signed-off top (run 97, of
the design before them): `STATUS.ins_busy` now reads 1 when an install was
in flight at any time since the previous `STATUS` read was sampled, so that
a read returning 0 covers every row taken after it started (`rfp_regs`),
and `scan_en` is no longer held at 1 in `shift`, so that its paths to every
SE pin and clock-gate test enable are timed at SS and FF with the tester's
4 ns, and repaired for hold by the layout stages. Run 97's sign-off of the
top does not carry over to them.

* Run 99: `make signoff` at 5dd2dfb in a fresh clone with an empty build
  folder, beside the locked limits. `rfp_slice` signs off (**SIGNOFF PASS,
  28 checks**, the lock check among them: setup +12.3 ps, hold +1.96 ps),
  and every slice script passes. At 9665101, on the same build folder,
  where no stage's inputs had changed, the sign-off command gives
  **SIGNOFF PASS rfp_slice (28)** and **SIGNOFF PASS rfp_slice_eco (29)**
  with the same figures, and the slice's ECO change count passes.
* Run 99's top: its global route moved 80 request-lane drivers over their
  pins' column, and the incremental route after the move left 7 of those
  nets without M7 over the upper slice: routed round slice 1 on M2 to M6
  (284 to 351 um, one of them 12.8 kOhm), -375.7 ps at SS at global route
  and -378.9 ps on the extracted wires before the ECO. Its detailed route
  took 3 h 07 min and left 138 markers. It was stopped in the ECO's
  reroute once the flow changed (below); nothing of its top after the
  clock tree is used.
* The global route now routes every net again from the new placement once
  drivers have moved (77ac1e0). On run 99's tree database (run 100, a
  trial) that stage read -50.1 ps at SS on the lanes, no FF miss and no
  GRT-0304, where run 99's read -375.7 ps. Run 101, `make all` at 77ac1e0
  on a copy of run 99's build folder, ran the slice's global route again
  (its script changed; same database byte for byte, so nothing after it
  ran) and the top's, which wrote run 100's database byte for byte. Its
  detailed route was stopped, since run 100's on the same database had
  started earlier.
* Run 102: `make all` at 7495710 on run 101's build folder. The top's
  detailed route took 3 h 22 min and left 34 markers; the router's count
  after every pass was run 100's. Before its ECO, on the extracted wires,
  setup reads -117.0 ps at SS, hold -3.3 ps at FF and 108 pins miss the
  slew limit; the project's flat timing check reads the same misses
  (func: -113.9 ps at SS, 310 endpoints; -3.3 ps hold at FF, 5 endpoints).
  The ECO's round repaired on estimates (68 slew buffers, 114 cells
  resized, 69 hold buffers); its whole reroute was stopped after 14 of
  its 20 passes (142 markers, 1 h 29 min) so that this commit could land,
  and the round was never measured.
* 31 of the route's 34 markers, and run 99's 138, stand in one patch of
  the north band (x 215 to 240 um, y 240 to 265 um) that holds the retire
  window's clock gates and their gated trees: 251 clock nets in 20 x 22 um,
  against 20 to 197 in windows of that size elsewhere in the band. The
  router's last passes run there on about one thread, which is why the
  top's detailed route, and the ECO's whole reroute after it, take about
  three hours each.
* An ECO that routes again only the nets it touches, as the ECO revision
  does, was tried on run 99's and run 102's routed databases (runs 103 and
  104): on run 99's it stood at 1,058 markers after 13 passes, where the
  whole reroute stood at 463, and on run 102's it kept pace with the
  whole reroute (205 markers after 13 passes, against 190) but was no
  faster, so the flow keeps the whole reroute.
* `scan_en` in `shift`: the sign-off command reads the cut copy of
  `scan_en` on the other clock as a crossing without a bound; the item is
  open in a pending row whose reason starts with 'tool:'
  (`rfp:constrained:crossings/shift`, and the same for the revision and the
  early run). Tried again with signoff 1.6d on run 105's synthesized
  top, it fails the same way. Its stand-in is the project's flat timing check in `shift`,
  which has run on the repaired top only before its ECO. On the slice,
  whose sign-off times `scan_en` in `shift` with no such cut, it passes.
  On run 102's routed top before its ECO, flat with the slices' final
  netlist and parasitics, `scan_en` in `shift` reads +1,868.7 ps of setup
  and +70.6 ps of hold at SS and +35.6 ps of hold at FF, none of its
  13,607 endpoints negative; `shift` as a whole misses hold by 3.3 ps at
  FF on 5 endpoints, the same scan shifts that `func` misses, which the
  ECO's hold repair is there to mend (not yet measured after it).
* Run 105: `make all` at c2915ae in a fresh clone with an empty build
  folder rebuilt the slice and the top up to its global route with run 99's
  and run 101's results (tree stage -5.1 ps, global route -50.1 ps at SS);
  its detailed route had started, as run 102's, when this commit landed.
* Every ECO of the layout (the timing ECO, the slew fix, the route fix,
  the Vt swaps and the revision's edit) is a stage of the flow that `make`
  runs; no ECO or metal-change script or patch stands outside the build.
* Not run on this commit's design: the top's sign-off, its flat timing
  after the ECO, the unit's clock tree, scan flush and four-state reset
  checks, the ECO revision of the top, `make handoff` and release 1.0. The
  views in `doc/integration.rst` are still run 79's. The top's rows of
  `runs/signoff.csv` are still run 97's, of the design before the repairs;
  the top's next sign-off run replaces them.
* The top's DRC, when it last ran (run 92), covered the 173 of the die's
  864 windows that the sign-off command draws. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.

The slice's figures below come from run 99 (5dd2dfb and 9665101). The top's
come from run 101 (global route, 77ac1e0) and run 102 (detailed route,
7495710) where the row names them; the other top and unit figures are run
92's, of the design before the two repairs, and stand only as its last
finished figures. Every figure that rests on the SRAM
views is an estimate, because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +12.3 ps in sign-off's timing (func; `shift` +4,651.8 ps with `scan_en` timed); -6.3 ps in the flow's final timing, whose extraction reads the input paths slower | run 99 |
| setup at SS, top | 0 ps | not measured after the ECO on this design: -117.0 ps on the routed wires before it (run 102; flat timing -113.9 ps). Before the repairs: -1.4 ps in run 92's sign-off, 0.0 ps in run 97's | runs 92, 97, 102 |
| hold at FF and SS | 0 ps | slice +1.96 ps at FF in sign-off's timing, in func and in `shift` with `scan_en` timed; top not measured after the ECO on this design (-3.3 ps at FF on the routed wires before it, run 102; run 97, before the repairs: +0.09 ps at FF, flat +0.1 ps) | runs 97, 99, 102 |
| slice port skew | 44.4 ps | 26.9 ps at SS (sign-off clocks check) | run 99 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | slice inputs met within sign-off's timing; at the top not measured on this design (run 92: input class +45.6 ps, output +170.0 ps) | runs 92, 99 |
| clock insertion | at most 595 ps | slice alone 263.9 ps at SS; unit not measured on this design (run 92: 464.3 ps at SS, flat) | runs 92, 99 |
| clock skew | at most 100 ps | slice alone 47.1 ps at SS; unit not measured on this design (run 92: 85.6 ps at SS, flat) | runs 92, 99 |
| clock slew | 60 ps at register pins | slice 29.5 ps at TT (sign-off clocks check); top not measured on this design (run 92: 35.5 ps) | runs 92, 99 |
| signal slew | 320 ps at SS, TT and FF | slice met (sign-off electrical check); top not measured on this design | run 99 |
| SLVT share | at most 28% per level | slice 9.04%; top 1.6% at global route (run 101) | runs 99, 101 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.66% final); top 85.93% with the slices as macros (run 92's floorplan, unchanged) | runs 92, 99 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check); top routed on M2 to M7 by the flow's settings, not judged by sign-off on this design | runs 99, 102 |
| static IR drop | 1% slice, 2% top | slice 0.60% (4.2 mV), an estimate on the SRAMs' assumed power; top not measured on this design (run 92: 1.71%) | runs 92, 99 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top not run on this design (its detailed route left 34 router markers before the ECO, run 102) | runs 99, 102 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,569; top 49,180 at global route (run 101), about 171,500 in all | runs 99, 101 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks (estimates); the unit not measured on this design | run 99 |
| scan | 8 core chains and 1 APB chain | flush passes on the slice's final netlist (8 chains); the top's not run on this design | run 99 |
| four-state reset | no control output unknown | not run on this design's top (0 unknown samples on run 92's) | reset check |

## Open work

* The top of this design, laid out and signed off at every level of both
  revisions: run 102's ECO (its whole reroute), route fix, final stage and
  sign-off, then the project's top scripts (flat timing in `func` and
  `shift` after the ECO, clock tree, scan flush, four-state reset) and the
  ECO revision of the top, then `make handoff`. On a build folder that
  holds run 102's routed top, `make` starts again at the ECO. The ECO's
  whole reroute takes about as long as the detailed route (3 h 22 min on
  run 102), so the ECO, the sign-off and the revision do not fit one
  six-hour window after it.
* The patch of the north band where the router's last passes run on about
  one thread holds the retire window's gated trees: the unit's 72 clock
  gates drive 1,688 registers through 500 buffers, 4 to 12 a gate, and
  each retire entry's gate has 24 registers (run 102; 251 clock nets in
  the 20 x 22 um patch). A tree with fewer nets under each gate there might
  shorten the route; it has not been tried, and the window's gate balance
  (run 87) rests on the present tree.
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
* The ECO revision: its top has not been built on this design. On run 92's
  base it missed setup on the base's lane (-16.7 ps) and hold by 0.4 ps at
  FF; its Vt swaps may now take registers too (bb7be78), not yet run on a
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
