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

*`rfp_slice` after detailed routing, its routed ECO and its Vt swaps (run 81
of the run table, whose slice databases are those of run 44 byte for byte):
the eight banks in two rows of four, the registers of each bank's queue
coloured in the channel beside its pins, other logic grey, the lane, grant
and result logic in the north band. The routed top of run 81, after its
ECO, slew fix and route fix, is in `runs/rfp_final.png`.*

**Status: one `make signoff` from a clean checkout (run 81: commit 039e99a
in a fresh clone with an empty build folder) signs off `rfp_slice` and not
`rfp`.** `rfp_slice` ends **SIGNOFF PASS** (27 checks) and every slice
script passes. `rfp` ends **SIGNOFF FAIL**: hold misses by 12.7 ps at FF
and 4.2 ps at TT on 77 endpoints, scan shifts of the result window (slack, open), and
the clocks check fails only because the pending row rfp:clocks has nothing
left under it. Flat timing fails on the same hold. Everything else at the
top passes: setup (0 ps, where the scan lockups borrow), clock slew (33.6 ps
against run 79's 62.2), signal slew, DRC, LVS, routing, IR, insertion and
skew (464.4 and 94.5 ps at SS, flat), scan flush of all 9 chains, four-state
reset, SLVT share and utilization. The RTL is frozen (see the plan's RTL
freeze section; three changes since, each with its reason).

* Run 81's top misses hold because the ECO takes every wire off and
  routes the top again: one clock trunk net of the window came back 22 ps
  slower at FF, after the ECO's hold repair had met those paths on the
  wires before. Run 82, the same top built ahead of run 81 in a scratch
  clone from the same global route database, showed it first
  (`runs/thirteenth_pass.rst`).
* The flow at this commit keeps the clock nets' wires through the ECO's
  reroute. On run 82's routed top (run 83) hold then reads +5.6 ps after
  the reroute and passes sign-off in every mode, but one request lane into
  slice 3 misses setup by 5.2 ps, and the unit's clock skew reads 110.1 ps
  at SS against the 100 ps limit: the routed tree's own skew, which run
  81's reroute had lowered by chance. The global route now sizes again
  the cells ahead of the sized lane drivers. With both, from run 81's
  clock tree (run 84), the global route reads setup 0.0 ps at SS with no
  overflow, the final stage meets setup and hold, and every slack item of
  the top's signoff run passes; the unit's clock skew reads 118.3 ps at SS
  on those kept wires, a miss. Neither change has been built from a clean
  checkout.
* The ECO revision (rows 445 ps, results 485 ps, install pins on the west
  edge) is built by `make revision` on the base's final databases, and
  `make signoff` signs it off after the base. In run 81 its edit stage
  stopped on DRT-1231 (a pin without an access point, on a net that it had
  not touched), and the slice's ECO configuration failed only on frozen:
  the sign-off command stops with "frozen.start is the final layout
  itself" for a level that the ECO leaves unchanged (pending row
  rfp_slice_eco:frozen, a 'tool:' row; `checks/eco_changes.tcl` stands in
  and passes, 0 of 30,599 cells changed). The edit stage now runs again
  with such a pin's net routed whole: on run 81's base (run 85) the
  revision moved 261 cells and Vt-swapped 18 (0.57%), kept the clock tree
  and outline (frozen passes), met setup (port paths +140.1 ps) and
  carried the base's hold misses. No revision is signed off, and release
  1.0 is not made. `make handoff` was not run on run 81; the base's views
  in `doc/integration.rst` are still run 79's.
* The top's DRC ran on the 173 of the die's 864 windows that the sign-off
  command draws; the rest of the die was not run. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.
* Run 81's clone stood outside the project's work area, so its signoff
  runs found no locked limits to compare (lock: not applicable); the
  limits files at this commit pass the lock check where the locked limits
  are present.

The figures below come from commit 039e99a's `make signoff` run (run 81).
Every figure that rests on the SRAM views is an estimate, because those
views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | runs 44, 81 |
| setup at SS, top | 0 ps | 0 ps in sign-off's timing (scan lockup latches, which borrow time); the flow's final timing +0.5 ps at the worst register and 0.0 ps from the slices, after 28 Vt swaps; flat timing met at SS | run 81 |
| hold at FF and SS | 0 ps | slice +1.9 ps in sign-off's timing; top -12.7 ps at FF and -4.2 ps at TT (a miss: 77 endpoints, scan shifts of the window; +7.5 ps at SS); flat -12.7 ps at FF (a miss) | run 81 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 81 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +52.2 ps, output +145.8 ps at the routed top (the flow's final timing) | run 81 |
| clock insertion | at most 595 ps | unit 464.4 ps at SS and 274.5 ps at FF, flat; slice alone 270.3 ps | run 81 |
| clock skew | at most 100 ps | unit 94.5 ps at SS and 58.4 ps at FF, flat; slice alone 50.3 ps. With the clock wires kept through the ECO (this commit's flow): 110.1 ps (run 83) and 118.3 ps (run 84) at SS, misses | runs 81, 83, 84 |
| clock slew | 60 ps at register pins | slice 30.2 ps, top 33.6 ps, both at TT (sign-off clocks check) | run 81 |
| signal slew | 320 ps at SS, TT and FF | slice met; top met, worst pin 316.2 ps at SS (sign-off electrical check) | run 81 |
| SLVT share | at most 28% per level | slice 10.75%, top 1.63% | run 81 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | run 81 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | run 81 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | run 81 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top both pass: no router marker after the route fix, LVS without short or open, DRC on the deck's judged rules over the 173 of 864 windows that it ran | run 81 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,950, 171,346 in all | run 81 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 263.4 mW for the unit (estimates) | run 81 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's sign-off from a clean checkout: run 81 failed it on hold
  (pending row rfp:slack). This commit's flow keeps the clock wires
  through the ECO and sizes the cells ahead of the lane drivers at global
  route (runs 83 and 84), and has not been built from a clean checkout.
* The unit's clock skew on the routed tree, before any ECO, is 110.1 ps at
  SS (run 83; 118.3 ps in run 84), from 348.4 ps at one window register to 458.5 ps at
  another. On the latest, the clock gate's first buffer drives 8 loads
  (45.2 fF, 58.7 ps of slew at SS) and the split leaf after it takes
  60.5 ps with its wire. Run 81 met the limit (94.5 ps) only because the
  ECO's reroute slowed the branch of the earliest.
* The global route's estimate still reads the slices' result lanes about
  30 ps better than their extraction on the fitted capacitance; the global
  route's repair derates the slices' output arcs for it, which was judged
  at global route only. Dense M7 lanes with close neighbours keep about
  half their coupling out of any per-layer value.
* The lower slices' output pins are driven by the slice's own output cells,
  which its constraints size for 5 fF, into about 120 um of M7 and a lane
  driver.
* The clock slew gate of the tree stage reads register clock pins only, not
  every pin of the tree.
* The ECO revision: its top has not run from a base that signs off, and
  its edit stage's retry on DRT-1231 has run once (run 85). The slice's
  ECO configuration stays open on the command's frozen check (a 'tool:'
  row), so `signoff run --release` cannot pass on it.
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
