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
`runs/rfp_final.png` is its final database of run 114 (four slices as
blocks, the two sideband SRAMs at the north-east, the top's cells in the
north band and the channels).*

**Status: `rfp_slice` is signed off from a clean checkout, in both
revisions (SIGNOFF PASS, runs 109 and 111; 29 checks with version 1.6d of
the command, runs 112 and 114). The top `rfp` is not signed off. Run 114
(`make signoff` at 053b911 on run 112's ECO database) left it one miss
short: setup at SS, -5.6 ps on `u_dispatch.req_pos[170]` into `u_slice3`,
one endpoint; every other item of the top passed (DRC on the drawn
windows, LVS, gate-level simulation, equivalence, RTL comparison, signal
slew, hold), but for the electrical check, which failed only on a pending
slew row under which nothing failed (removed), and the `scan_en` crossing
under its 'tool:' row. This commit turns on the route fix's setup fix,
which sizes cells on the routed wires. Its trial on run 114's route fix
database (run 117) read no setup or hold miss in the flow's final timing,
in flat timing and in the sign-off command's slack check, so the pending
list no longer lists the setup miss; the whole sign-off of the top has not
run on a build of this commit. The ECO revision of the top, `make handoff`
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

* Run 110's two misses (3104a0c: setup -131.6 ps and 4 pins over the
  slew limit, up to 653.8 ps) came from the route fix's own repeaters. The
  slew fix's global route of the nets that it split ran with the level's
  layer derating, under which the routed north band reads over capacity,
  so their guides ran up to the die's north edge: run 112 routed the 52 um
  net from a repeater to `_41272_/B` 286.9 um long, and the path through
  that pin was run 110's setup miss. The slew fix now routes its split
  nets with no derating, gives the close pins over the limit of one net a
  single repeater (seven slice pins of one request-tag net 9 to 10 um
  apart took seven), and puts no repeater ahead of a driver's own pin. In
  run 114 its first pass gave the ECO database's 12 pins over the limit on
  five nets five repeaters, and its second pass read no pin over the limit
  on the routed wires.
* Run 112, `make signoff` at dfee2eb (the route fix's repeated slew
  passes, before the slew fix's changes above) on run 111's build folder, ended its
  passes with no pin over the limit, but its second pass had read the
  output pin of an input buffer (`input15328/Y`) as a pin over the limit
  and put a repeater ahead of it: the final netlist held a net with two
  drivers on `row_data[272]`. The sign-off command failed that top on
  structure, equivalence, RTL comparison, gate-level simulation and
  constraints, and the project's scan flush failed on the same net. The
  driver pin is now left out of the repair.
* Run 114's setup miss is a request lane into the lower slice 3 whose
  cells are all SLVT already (-5.6 ps in sign-off's timing, -6.9 ps flat),
  out of the ECO's Vt swaps' reach. The route fix stage now ends with a
  setup fix: on its own extracted wires, with the ECO's Vt swaps made in
  memory, the resizer sizes cells up on the paths below 5 ps, and the
  sized cells' nets are routed again in rounds; the final stage keeps the
  sizes. Its first trial (run 115) routed those nets on guides with no
  layer derating, as the slew fix does, and lost 8.6 ps of wire delay on
  another lane (-2.8 ps). Its second (run 117), on the level's derated
  guides, sized the same 7 cells and routed their 13 nets with no marker
  left: the final timing reads the request lanes into the slices at +5.1
  ps, flat timing no negative slack at SS or FF (setup 0.0 ps, hold +0.9
  ps at FF), and the sign-off command's slack check (`--only slack`)
  passes every timing item, setup 0 ps and hold +0.94 ps, failing only on
  the two setup rows then in the pending list. The trial ran the stage's
  setup fix and rounds on run 114's route fix database in a scratch
  folder, and the final stage after it; no `make` build has run the stage
  whole with the fix on, and the other sign-off checks have not read its
  result.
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
  project's flat timing check in `shift`. On run 114's final top, flat
  with the slices' final netlist and parasitics, `shift` reads +569.4 ps
  of setup and +14.4 ps of hold at SS and +0.9 ps of hold at FF, no
  endpoint negative, and the command's crossing item reads as before. On
  the slice, whose sign-off times `scan_en` in `shift` with no such cut,
  it passes.
* Every ECO of the layout (the timing ECO, the slew fix, the route fix,
  the Vt swaps and the revision's edit) is a stage of the flow that `make`
  runs; no ECO or metal-change script or patch stands outside the build.
* The project's own scripts on run 114's top: floorplan, SLVT share
  (2.25%), utilization (85.94%), clock tree (unit insertion 452.3 ps and
  skew 92.3 ps at SS), scan flush (9 chains) and four-state reset (no
  unknown control sample) pass; flat timing fails on the same lane,
  -6.9 ps at SS in func (hold +14.4 ps at SS and +0.9 ps at FF). The ECO
  revision of the top on this base has not been built (below). The views
  in `doc/integration.rst` are still run 79's.
* The top's DRC covers the 173 of the die's 864 windows that the sign-off
  command draws (run 114: passes). The sideband SRAMs (fakeregfile_64x64)
  have no layout, and DRC takes them as their LEF pins.

The slice's figures below come from run 99 (5dd2dfb and 9665101), which
runs 107, 111, 112 and 114 gave again. The top's come from run 114
(`make signoff` at 053b911; sign-off, its final database and the project's
scripts), run 117 (the setup fix's trial), run 101 (global route) and run
102 (detailed route) where the row names them, which runs 109, 111 and 112
gave again. The top's rows of
`runs/signoff.csv` are run 114's, written by the sign-off command's
`--record`. Every figure that rests on the SRAM views is an estimate,
because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +12.3 ps in sign-off's timing (func; `shift` +4,651.8 ps with `scan_en` timed); -6.3 ps in the flow's final timing, whose extraction reads the input paths slower | run 99 |
| setup at SS, top | 0 ps | -5.6 ps in sign-off's timing, 1 endpoint (`u_dispatch.req_pos[170]` into slice 3): a miss (run 114, flat -6.9 ps); with the setup fix, 0 ps in sign-off's slack check and flat timing, to_slice +5.1 ps in the flow's final timing (run 117's trial, not a `make` build). Before the repairs: 0.0 ps in run 97's sign-off | runs 97, 114, 117 |
| hold at FF and SS | 0 ps | slice +1.96 ps at FF in sign-off's timing, in func and in `shift` with `scan_en` timed; top +0.94 ps in sign-off's timing, flat +0.9 ps at FF and +14.4 ps at SS | runs 99, 114 |
| slice port skew | 44.4 ps | 26.9 ps at SS (sign-off clocks check) | run 99 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | slice inputs met within sign-off's timing; at the top not measured on this design (run 92: input class +45.6 ps, output +170.0 ps) | runs 92, 99 |
| clock insertion | at most 595 ps | slice alone 263.9 ps at SS; unit 452.3 ps at SS, flat | runs 99, 114 |
| clock skew | at most 100 ps | slice alone 47.1 ps at SS; unit 92.3 ps at SS, flat (64.0 ps at FF) | runs 99, 114 |
| clock slew | 60 ps at register pins | slice 29.5 ps at TT, top 35.1 ps at TT (sign-off clocks check) | runs 99, 114 |
| signal slew | 320 ps at SS, TT and FF | met at both levels (sign-off electrical check; the top's check failed only on the pending slew row, which nothing failed under) | runs 99, 114 |
| SLVT share | at most 28% per level | slice 9.04%; top 2.25% | runs 99, 114 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.66% final); top 85.94% with the slices as macros | runs 99, 114 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6, top within M7 (sign-off routing check) | runs 99, 114 |
| static IR drop | 1% slice, 2% top | slice 0.60% (4.2 mV), top 1.71% (12.0 mV), estimates on the SRAMs' assumed power | runs 99, 114 |
| DRC and LVS | no marker beyond a stock block's | both pass at both levels; the top's DRC on the 173 windows of 864 that the command draws | runs 99, 114 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,569; top 49,322 at its final database, about 171,600 in all | runs 99, 114 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; the unit 263.5 mW (estimates) | runs 99, 114 |
| scan | 8 core chains and 1 APB chain | flush passes on the slice's final netlist (8 chains) and the top's (9 chains) | runs 99, 114 |
| four-state reset | no control output unknown | 0 unknown control samples on the top's final netlist | run 114 |

## Open work

* The top of this design built by `make` with the setup fix on and
  signed off at every level of both revisions, then the ECO revision of
  the top and `make handoff`. The setup fix has one trial that met timing
  (run 117) and one that did not (run 115, on guides with no derating);
  it does not read its routed result again. A build folder that holds the
  routed top lets `make` start again at the ECO. The route's passes after
  its 12th take its markers from 327 to 34 in 93 min (run 109), and the
  ECO then routes every net again, so a smaller pass count for the first
  route might save that time, at the cost of the ECO's repair reading a
  route with more markers; it has not been tried.
* The slew fix puts its repeater halfway between the driver and the
  middle of a group of pins and leaves the driver as it is; a group can
  span up to the chaining distance times its pin count (the seven slice
  pins of run 114's request-tag net span 56 um behind one BUFx4f). On run
  114 its routed result read no pin over the limit; a longer group has not
  been met.
* The route fix's rounds print the nets they route as "nets of the slew
  fix to route" also when the setup fix named them (runs 115 and 117).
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
* The ECO revision on this design's base: run 114 went on to it after the
  base's checks (the slice's revision and its change check passed) and
  was stopped in the top's edit stage, so its top has not been built or
  signed off here. On run 92's base it missed setup on the base's lane
  (-16.7 ps) and hold by 0.4 ps at FF; its Vt swaps may now take
  registers too (bb7be78), not yet run on a base. Release 1.0 and `make
  handoff` wait for a signed-off base.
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
