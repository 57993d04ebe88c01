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

*`rfp_slice` after detailed routing, its routed ECO and its Vt swaps (run 44
of the run table): the eight banks in two rows of four, the registers of each
bank's queue coloured in the channel beside its pins, other logic grey, the
lane, grant and result logic in the north band. The routed top after its ECO
(run 68's cells, which run 69 kept) is in `runs/rfp_final.png`.*

**Status: not signed off.** Both levels ended SIGNOFF PASS in `signoff
run` on commit 44ee100's databases, but the top's pass rests on slice
timing views that this commit shows were optimistic, and the unit's own
flat timing check fails. The RTL is frozen (see the plan's RTL freeze
section; three changes since, each with its reason).

* On commit 44ee100, `make signoff` ran to its end on that commit's
  databases (the top's route from run 63, its ECO from run 68 and its new
  route fix from run 69). `rfp_slice` ends **SIGNOFF PASS** with 27 checks
  passed (setup +3.9 ps, hold +1.9 ps). The top's routing check passed for
  the first time: the route fix stage took off the strips that the global
  route shuts beside the slices' edges, which hold no slice metal, and
  routed again the 8 nets of the router's last 13 markers, which left
  none. With the emptied pending row for routing removed, the top's whole
  `signoff run` ends **SIGNOFF PASS** with 29 checks passed: setup 0 ps at
  SS (scan lockup latches, which borrow time), hold +2.0 ps, routing,
  electrical, clocks, DRC on the 173 of 864 windows that it drew, LVS,
  equivalence, gate-level simulation, crossings, power and IR drop. Flat
  timing fails on setup (-48.3 ps) and meets hold, so `make signoff`
  fails.
* The flat miss is traced (`runs/eighth_pass.rst`). On the worst path,
  30.3 ps come from the 230 ps slew at the slice's pin, which a single
  setup value cannot carry, and 29.3 ps from the value itself:
  `write_timing_model` put each input's setup 13 to 32 ps and its hold 14
  to 23 ps under the slice's own timing of the same paths at SS (8 to 22
  and 8 to 16 ps at FF). This commit's
  abstract stage times every input's setup and hold on the extracted slice
  at input slews of 0, 160 and 320 ps and writes them over the model's as
  tables over the input's transition.
* Timed with those views, run 69's top misses setup by 50.9 ps at SS on
  89 endpoints (the flow's session, not a `signoff run`), against flat
  timing's 48.3 ps on the same path; hold stays met. Every stage of the
  top reads the views, so the top is being built again from its
  floorplan (run 71, in the run table as far as it has gone). Its first
  ECO stopped on EST-0104 after taking out a slice-branch delay buffer, a
  case no earlier run had met; the ECO stage now estimates the touched nets
  again after such a change, and run 71's ECO went past that point.

The figures below come from commit 44ee100's databases (the slice's from
run 44, the top's from run 69), built with the old views; the build folder
is behind this commit, whose views start the top again. Every figure that
rests on the SRAM views is an estimate, because those views are typical
only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | met: 0 ps in sign-off's timing (scan lockup latches, which borrow time); the flow's final timing +2.4 ps at the worst register and +0.2 ps at the worst slice input, after 285 Vt swaps (-35.8 ps before them), all on the old slice views; with this commit's views the same layout reads -50.9 ps (the flow's session) | runs 68, 69 |
| hold at FF and SS | 0 ps | slice +1.9 ps, top +2.0 ps, both in sign-off's timing; flat +2.0 ps at FF | runs 44, 69 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +53.9 ps, output +156.5 ps at the routed top (the flow's final timing) | run 69 |
| clock insertion | at most 595 ps | unit 463.2 ps at SS and 276.9 ps at FF, flat; slice alone 270.3 ps | runs 44, 69 |
| clock skew | at most 100 ps | unit 77.7 ps at SS and 52.8 ps at FF, flat; slice alone 50.3 ps | runs 44, 69 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top within 60 ps at every register clock pin (sign-off clocks check) | runs 44, 69 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.90% | runs 44, 69 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | runs 44, 69 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 69 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 69 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top DRC passes (the deck's judged rules, on the 173 of 864 windows that it ran), LVS passes, and the router left no marker after the route fix | runs 44, 69 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,405, 170,801 in all | runs 44, 69 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.9 mW for the unit (estimates) | runs 44, 69 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's DRC passes on the windows that the sign-off command drew (173
  of 864); the rest of the die was not run.
* On the old slice views, the top's setup was met by 285 Vt swaps on the final wires, with a few ps
  left (+2.4 ps at the worst register, +0.2 ps at the worst slice input,
  in the flow's final timing). The ECO's sizing is judged on placement
  estimates of the nets that it touches, which read run 64's worst path
  109 ps better than its extraction; scaling them by the whole design's
  ratios took 6.5 ps of that (run 66) and is not in the flow.
* The global route's estimate reads 55 to 64 ps better than the extracted
  wires after detailed routing (runs 63 and 65); which nets lose that time
  was not traced. The global route's slew repair takes about 70 minutes
  at the top: the resizer reroutes the dirty nets globally, with the
  router's congestion passes over the whole grid, for each repeater.
* The top on the measured slice views: run 69's layout misses setup by
  50.9 ps with them, and run 71 builds the top again from its floorplan.
  Until it is signed off on them, the unit is not.
* Flat timing reads a request lane into slice 2 at -48.3 ps (run 69) on
  1,694 endpoints. Traced: 30.3 ps of input slew and 29.3 ps of
  `write_timing_model`'s setup value, which the new views take out; the
  view-based timing now reads that path at -50.9 ps.
* The slice's output arcs are left as `write_timing_model` writes them. Their
  latest arrival comes 2 to 10 ps after the model's value at SS, which the
  top's setup from the slices does not see; and one arc serves both the
  latest and the earliest arrival, so the top's hold
  check reads the slice's outputs 43 to 57 ps later than they can change
  at SS (22 to 29 ps at FF, the hold corner). Flat timing, which meets hold in every mode and corner (+2.0 ps
  at FF), is the check that covers those paths. Why the model's values
  fall short was not found: the tool's source is not on this machine.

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
| `make signoff` | builds the slice, then runs its `signoff run` and measurement scripts while the top builds, then the top's and the unit's; hours long, outside CI, and failing today where the status says |
| `make rfp_slice-place`, `make rfp-place` | one level up to a stage (`synth`, `floorplan`, `gplace`, `stitch`, `place`, `cts`, `grt`, `route`, `eco`, `fix`, `final`, `gds`) |
| `python3 tests/throughput.py` | the workload from the RTL at queue depths 4 and 8, beside the cycle model |
| `python3 model/rfp_model.py --help` | the reference model: hash, throughput, latency, directed vectors |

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
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | the project's own measurements: floorplan and scan structure, scan flush, SLVT share, utilization, clock tree, flat timing, four-state reset |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
