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
and route fix (run 71) is in `runs/rfp_final.png`.*

**Status: not signed off.** On commit 7fa34f1's databases (the slice's from
run 44, the top's from run 71, built on the slice's measured timing views),
`rfp_slice` ends **SIGNOFF PASS** and the unit's flat timing check passes for
the first time, but the top's `signoff run` ends **SIGNOFF FAIL** on three
checks: routing and LVS (11 M6 shorts) and electrical (3 slew pins). The RTL
is frozen (see the plan's RTL freeze section; three changes since, each with
its reason).

* The top was built again from its floorplan on the slice views that the
  abstract stage now measures (each input's setup and hold timed on the
  extracted slice at three input slews, in place of `write_timing_model`'s
  values, which were 13 to 32 ps short). Its timing is met: setup 0 ps at
  SS in sign-off's timing (scan lockup latches, which borrow time), hold
  +1.3 ps, and flat timing through the hierarchy meets setup and hold in
  both modes and both corners (it read -48.3 ps on the old views).
* Routing: the router left 23 markers after the ECO's reroute, and the
  route fix stage, now one round a process so that it can route again past
  a pin that the router finds without an access point, took them to 11.
  All 11 are M6 shorts; 9 stand over the low sideband SRAM's west edge. That
  SRAM has all 208 pins on its west edge, and its read data and about half
  of its write data turn back east over it on M6 to the result column. The
  next change is a floorplan with the sideband SRAMs' pins toward the result
  column, which means building the top again from its floorplan.
* Electrical: 3 pins over the 320 ps slew limit (up to 362.6 ps), on a
  repeater hop across slice 1 and two request lanes, whose drivers the
  ECO's slew repair judged on placement estimates.
* The three failing checks stand in the pending list with their reasons;
  a `signoff run --only routing,lvs,electrical` on these databases read
  them as open items. The whole `signoff run` was made before the rows were
  written and was not repeated.

The figures below come from commit 7fa34f1's databases (the slice's from run
44, the top's from run 71) and the `make signoff` run on them. Every figure
that rests on the SRAM views is an estimate, because those views are typical
only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | met on the measured slice views: 0 ps in sign-off's timing (scan lockup latches, which borrow time); the flow's final timing +3.2 ps at the worst register and +2.9 ps at the worst slice input, after 304 Vt swaps (-35.4 ps before them); flat timing 0.0 ps, no endpoint negative | run 71 |
| hold at FF and SS | 0 ps | slice +1.9 ps, top +1.3 ps, both in sign-off's timing; flat +1.3 ps at FF | runs 44, 71 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +30.7 ps, output +144.5 ps at the routed top (the flow's final timing) | run 71 |
| clock insertion | at most 595 ps | unit 437.5 ps at SS and 262.0 ps at FF, flat; slice alone 270.3 ps | runs 44, 71 |
| clock skew | at most 100 ps | unit 82.8 ps at SS and 58.3 ps at FF, flat; slice alone 50.3 ps | runs 44, 71 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top within 60 ps at every register clock pin (sign-off clocks check) | runs 44, 71 |
| signal slew | 320 ps at SS, TT and FF | slice met (sign-off electrical check); **top fails**: 3 pins over, up to 362.6 ps at SS | runs 44, 71 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.96% | runs 44, 71 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | runs 44, 71 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 71 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 71 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top DRC passes (the deck's judged rules, on the 173 of 864 windows that it ran); **top fails**: the router left 11 M6 shorts after the route fix and LVS finds 8 shorts on those wires | runs 44, 71 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,233, 170,629 in all | runs 44, 71 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.8 mW for the unit (estimates) | runs 44, 71 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* Routing and LVS at the top (run 71): 11 M6 shorts. Nine stand over the
  low sideband SRAM's west edge, where all 208 of its pins are and from
  where its read data and about half of its write data turn back east over
  it to the result column; routing their nets again, alone or with the 196
  nets around them, does not clear them (`runs/ninth_pass.rst`). The other
  two are one wire run 0.45 um into slice 1's obstruction at its west edge.
  The planned change is a floorplan with the sideband SRAMs' pins toward the
  result column, so the top is built again from its floorplan. A trial of it
  (trial 74, scratch folder) reached global route with 22% less M6 demand
  over the low SRAM, but at -40.6 ps (run 71: -8.6 ps), in the probe stage
  far from the SRAMs; it was not routed, and the floorplan check still asks
  for the pins to face west.
* Electrical at the top: 3 slew pins, on long wires whose drivers the ECO's
  slew repair judged on placement estimates; no stage mends slew on the
  routed database yet.
* The top's DRC passes on the windows that the sign-off command drew (173
  of 864); the rest of the die was not run.
* The global route's estimate reads 55 to 64 ps better than the extracted
  wires after detailed routing (runs 63 and 65; run 71: -8.6 ps at global
  route against -67.4 ps extracted); which nets lose that time was not
  traced. The global route's slew repair takes about 70 minutes at the top.
* The ECO's sizing is judged on placement estimates of the nets that it
  touches; its setup misses are mended by Vt swaps on the rerouted wires
  (304 on run 71, from -35.4 ps to 0 ps).
* The router stops (DRT-1231) on a pin without an access point on a net it
  kept; the route fix then runs its round again with that net routed whole.
  Why the router finds no access point there was not found: its source is
  not on this machine.
* The slice's output arcs are left as `write_timing_model` writes them. Their
  latest arrival comes 2 to 10 ps after the model's value at SS, which the
  top's setup from the slices does not see; and one arc serves both the
  latest and the earliest arrival, so the top's hold check reads the
  slice's outputs 43 to 57 ps later than they can change at SS (22 to 29 ps
  at FF, the hold corner). Flat timing, which meets setup and hold in every
  mode and corner (+1.3 ps hold at FF, run 71), is the check that covers
  those paths.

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
