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
(run 53) is in `runs/rfp_final.png`.*

**Status: the slice is signed off; the unit is not.** The RTL is frozen (see
the plan's RTL freeze section; three changes since, each with its reason).
`make signoff` was run on commit 836490e and ran to its end by itself: it
built every level to GDS, ran both `signoff run`s and the project's own
measurements, and failed where the top fails. Its `signoff run` of
`rfp_slice` ends **SIGNOFF PASS** with 27 checks passed: setup +3.9 ps and
hold +1.9 ps, electrical, clocks, routing, DRC, LVS, power and IR drop among
them. The top's run failed there only on a pending row for DRC that no
longer matched a miss; with that row removed, the top's `signoff run`, run
again with the command of `make signoff`, ends **SIGNOFF OPEN** (not signed
off) with 24 checks passed, DRC, equivalence, gate-level simulation,
crossings, power and IR drop among them, and five open: setup -90.7 ps at SS on 33
endpoints (the window's head-row mux into the counters, the window-empty
register and a request lane into slice 2), 5 pins over the slew limit, 55
register clock pins over 60 ps of slew behind the window's entry gates, and
one short where the router left 2 markers; hold is met. The unit's clock
tree meets its limits (skew 78.4 ps at SS, insertion 477.7 ps); flat timing
fails on setup (-113.0 ps) and meets hold. Every miss stands in
`signoff/pending` with its figure. The figures below come from commit
836490e and the runs named in `runs/README.rst`; every figure that rests on
the SRAM views is an estimate, because those views are typical only.

**Since commit 836490e** (`runs/fifth_pass.rst`): the counters register the
released row before their increments and the window's entries release on
their own flags (RTL, with its reason from run 53); the top's constraints
put the 320 ps slew limit on the design, which the slice pins had lacked
(177 pins over it on run 53's layout, not 5); the routed ECO no longer
times the nets it touches on a wire-load model; the clock-tree stage's
split of the window's gated leaves, which had placed no buffer, now works,
and the slice-branch balance no longer runs away. The slice's stages, run
again on the changed scripts, give the same databases. The top of the
current commit went through detailed routing once (run 58, with M6 strips
beside the slices that did not help and were taken out again): 69 router
markers, setup -102.6 ps and hold -5.8 ps on the extracted wires, 43 slew
misses; its ECO stopped on a crash in its first round, so it has no final
database and `make signoff` has not been run on it. The table below keeps
the figures of commit 836490e.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | -90.7 ps in sign-off's and the flow's timing (33 endpoints, -597.9 ps in all): the window's head-row mux into the counters, the window-empty register, a request lane into slice 2 | run 53 |
| hold at FF and SS | 0 ps | slice +1.9 ps, top met, both in sign-off's timing; flat +3.0 ps at FF | runs 44, 53 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +89.6 ps, output +138.1 ps at the routed top (the flow's final timing) | run 53 |
| clock insertion | at most 595 ps | unit 477.7 ps at SS and 291.0 ps at FF, flat; slice alone 270.3 ps | runs 44, 53 |
| clock skew | at most 100 ps | unit 78.4 ps at SS and 66.2 ps at FF, flat; slice alone 50.3 ps | runs 44, 53 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top 123.9 ps at TT, 55 pins over 60 ps behind the window's entry gates (sign-off clocks check) | runs 44, 53 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.47% | runs 44, 53 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.94% with the slices as macros | runs 44, 53 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 53 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 53 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top DRC passes (the deck's judged rules, on the 173 of 864 windows that it ran), LVS fails on 1 short where the router left its 2 markers | runs 44, 53 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,718, 171,114 in all | runs 44, 53 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.7 mW for the unit (estimates) | runs 44, 53 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,007 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top of the current commit: its ECO stopped on signal 8 inside
  `insert_buffer` (the legalizer's macro check) while adding a slice-branch
  delay buffer (run 58), not traced; then `make signoff`. Its global route
  spent about 105 minutes in slew repair, now that the slice pins are
  checked: the resizer reroutes the dirty nets globally for each repeater
  it places, and the routed ECO's slew repair works the same way.
* Request lanes into the lower slices: -102.6 ps on run 58's extracted
  wires before its ECO (-134.9 ps at its global route). The lanes cross
  slices 0 and 1 on M7; the worst is driven onto 60.1 fF over slice 1 by an
  INVx3, and its repeater now sits in the channel beside the pin. The setup
  repair at global route reports no miss left before its legalization and
  incremental reroute, and the report after them shows the miss; that gap
  is not traced.
* Top setup on the routed layout, -90.7 ps at SS on 33 endpoints after
  run 53's ECO; on run 58's routed wires (the RTL change in, no ECO) the
  counters' new first register still reads -76.5 ps behind the head-row
  mux and its wire, window entry 25 -56.4 ps and the probe stage -48.4 ps.
* Top clock slew: 55 register clock pins over 60 ps at TT behind the
  window's entry gates (run 53), on gated leaves that the clock-tree stage
  had meant to split and never did; the split now works (run 58 split the
  one leaf wider than 50 um), not yet through routing.
* Top routing: run 53's 2 router markers and 1 LVS short, a channel wire
  reaching into slice 1's M6 VSS strap at its west edge; run 58 left 69
  markers, 50 of them on M6 and its shorts at the same edge, with the strips
  shut on M6 (taken out again). The top's DRC passes on the windows that
  the sign-off command drew (173 of 864); the rest of the die was not run.
* Slew: 5 pins over 320 ps after run 53's ECO by sign-off's count, 177 with
  the slice pins checked.
* Flat timing reads the request lane into slice 2 at -113.0 ps (run 53), 66
  ps worse than sign-off's timing on the slice's view. The view's setup at
  that pin is a single value, taken with the slice's own port driver, while
  the pin had 355.9 ps of slew; that is the likely part of the gap, not
  traced further.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off,
read with `signoff help`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Python 3.11 with pytest. Only
`SIGNOFF PASS` from `signoff run` is sign-off.

| command | what it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), the model's tests, the slice through global placement with the floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` |
| `make` | every level from synthesis to GDS |
| `make signoff` | builds the slice, then runs its `signoff run` and measurement scripts while the top builds, then the top's and the unit's; hours long, outside CI, and failing today where the status says |
| `make rfp_slice-place`, `make rfp-place` | one level up to a stage (`synth`, `floorplan`, `gplace`, `stitch`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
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
| `tests/` | directed vectors from the model (`tests/cases/`) and the throughput script |
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | the project's own measurements: floorplan and scan structure, scan flush, SLVT share, utilization, clock tree, flat timing, four-state reset |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
