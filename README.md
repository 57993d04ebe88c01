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
(run 61) is in `runs/rfp_final.png`.*

**Status: the slice is signed off; the unit is not.** The RTL is frozen (see
the plan's RTL freeze section; three changes since, each with its reason).
`make signoff` was run on the current commit's top and slice databases (the
top routed in run 58, its ECO in run 61) and ran to its end by itself; it
rebuilt only the top's GDS and placement picture, every other stage being
up to date, ran both `signoff run`s and the project's own measurements, and
failed where the top fails. Its `signoff run` of `rfp_slice` ends
**SIGNOFF PASS** with 27 checks passed: setup +3.9 ps and hold +1.9 ps,
electrical, clocks, routing, DRC, LVS, power and IR drop among them. The
top's ends **SIGNOFF OPEN** (not signed off) with 24 checks passed, DRC,
equivalence, gate-level simulation, crossings, power and IR drop among
them, and five open: setup -39.1 ps at SS on 113 endpoints (86 of them
probe-stage registers, then request pins of the lower slices, slice 3's
outputs into the window and the counters), 11 pins over the slew limit, 10
register clock pins over 60 ps of slew, and 15 router markers with 3 LVS
shorts, most of them at slice 0's east edge; hold is met (+4.6 ps). The
unit's clock tree meets its limits (skew 87.2 ps at SS, insertion
491.7 ps); flat timing fails on setup (-104.3 ps) and meets hold. Every
miss stands in `signoff/pending` with its figure. The figures below come
from the current commit's databases and the runs named in
`runs/README.rst` (the slice's from run 44, the top's from run 61); every
figure that rests on the SRAM views is an estimate, because those views
are typical only.

**What the sixth pass found** (`runs/sixth_pass.rst`): the global-route
stage's repair is judged on the estimates that the resizer makes while it
repairs, and the incremental reroute at its end moves the repaired nets
again: from run 58's clock tree the resizer's view read 0.0 ps after the
reroute and the same routes estimated afresh -91.8 ps. With the router's
resistance-aware layer assignment the unrepaired global route of the same
clock tree reads -23.4 ps and 47 slew misses, against -173.1 ps and 114;
the request lanes had been routed through the band on M2 and M3 (300.7 um
of detailed route where the lane's ends are 162 um apart). Neither change
is in the current commit's flow yet.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | -39.1 ps in sign-off's and the flow's timing (113 endpoints, -1,593 ps in all): request lanes into the lower slices, the probe stage, slice 3's outputs into the window, the result skid into a sideband SRAM | run 61 |
| hold at FF and SS | 0 ps | slice +1.9 ps, top +4.6 ps, both in sign-off's timing; flat +4.5 ps at FF | runs 44, 61 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +48.9 ps, output +157.9 ps at the routed top (the flow's final timing) | run 61 |
| clock insertion | at most 595 ps | unit 491.7 ps at SS and 295.1 ps at FF, flat; slice alone 270.3 ps | runs 44, 61 |
| clock skew | at most 100 ps | unit 87.2 ps at SS and 63.2 ps at FF, flat; slice alone 50.3 ps | runs 44, 61 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top 63.8 ps at TT, 10 of 6,015 pins over 60 ps behind the window's entry gates (sign-off clocks check) | runs 44, 61 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.37% | runs 44, 61 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | runs 44, 61 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 61 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 61 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top DRC passes (the deck's judged rules, on the 173 of 864 windows that it ran), LVS fails on 3 shorts where the router left 15 markers | runs 44, 61 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 49,170, 171,566 in all | runs 44, 61 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 262.4 mW for the unit (estimates) | runs 44, 61 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* Top setup, -39.1 ps at SS on 113 endpoints after run 61's ECO: a
  request lane into slice 2 is the worst (the lanes cross slices 0 and 1
  on M7, and their drivers' nets in the band had been routed on M2 to M4),
  86 probe-stage registers (to -35.2 ps) carry most of the total, then
  slice 3's outputs into the window's done flags (to -26.0 ps), the
  counters' first registers (-28.2 ps) and the result skid into a
  sideband SRAM (-12.6 ps). The next
  pass's global route is meant to take the resistance-aware layer
  assignment and repair in rounds on routes estimated afresh (run 62), not
  yet in the flow nor through detailed routing.
* The global route's slew repair takes 70 to 100 minutes at the top: the
  resizer reroutes the dirty nets globally, with the router's congestion
  passes over the whole grid, for each repeater it places.
* Top routing: 15 router markers and 3 LVS shorts after run 61's ECO, most
  at slice 0's east edge on the nets of two repeaters that the ECO's slew
  repair placed against the slice; run 53's 2 markers sat at slice 1's west
  edge. The M6 strips beside the slices are in the flow as they were when
  run 58 was routed. The top's DRC passes on the windows that the sign-off
  command drew (173 of 864); the rest of the die was not run.
* Slew: 11 pins at SS over 320 ps after run 61's ECO (worst 414.0 ps at a
  slice pin).
* Top clock slew: 10 register clock pins over 60 ps at TT (worst 63.8 ps)
  behind the window's entry gates.
* Flat timing reads the request lanes into slices 2 and 3 at -104.3 ps
  (run 61), 65 ps worse than sign-off's timing on the slice's view. The
  view's setup at a pin is a single value, taken with no input slew, while
  the routed lanes reach the pins with up to 414 ps; that is the likely
  part of the gap, not traced further.
* The counters' first register read -76.5 ps on run 58's wires before the
  ECO (107.6 ps between its launch and capture clock arrivals, x1 gates on
  the head-row mux) and -28.2 ps after it.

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
