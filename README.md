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
lane, grant and result logic in the north band. The routed top (run 48) is in
`runs/rfp_final.png`.*

**Status: the slice is signed off; the unit is not.** The RTL is frozen (see
the plan's RTL freeze section; one change since, with its reason). `make
signoff` was run on commit c2062e2. Its whole `signoff run` of `rfp_slice`
ends **SIGNOFF PASS** with 27 checks passed: setup +3.9 ps and hold +1.9 ps,
electrical, clocks, routing, DRC, LVS, power and IR drop among them. It then
stopped, as it should, at the top's final stage, because detailed routing of
the top (run 48) left 27 markers; the top's GDS, its `signoff run` and the
unit's measurement scripts were run by hand with the commands of `make
signoff`. The top ends SIGNOFF FAIL with 23 checks passed (equivalence,
gate-level simulation, crossings, power, IR drop and the levels check among
them): setup -119.3 ps at SS on 447 endpoints (window clock-gate enables
from the row port's tag decode), hold -3.6 ps at FF on 3, 106 pins over the
slew limit, the router's 27 markers (eight shorts in LVS, six markers in the
rule deck), and its routed ECO held back because a whole reroute of the top
did not fit the pass. Every miss stands in `signoff/pending` with its
figure. The figures below come from commit c2062e2 and the runs named in
`runs/README.rst`; every figure that rests on the SRAM views is an estimate,
because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | -119.3 ps in sign-off's and the flow's timing (447 endpoints), row-port tag decode into the window's clock-gate enables | run 48 |
| hold at FF and SS | 0 ps | slice +1.9 ps; top -3.6 ps at FF (3 endpoints), both in sign-off's timing | runs 44, 48 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +67.8 ps, output +64.4 ps at the routed top | run 48 |
| clock insertion | at most 595 ps | unit 453.1 ps at SS and 283.4 ps at FF, flat; slice alone 270.3 ps | runs 44, 48 |
| clock skew | at most 100 ps | unit 145.2 ps at SS and 103.0 ps at FF, flat; slice alone 50.3 ps | runs 44, 48 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top 143.4 ps at TT on 70 pins over 60 ps (sign-off clocks check) | runs 44, 48 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.20% | runs 44, 48 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.86% with the slices as macros | runs 44, 48 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 48 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 48 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top fails DRC on 6 markers at the router's, LVS fails on 8 shorts where the router left markers | runs 44, 48 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,322, 170,718 in all | runs 44, 48 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.4 mW for the unit (estimates) | runs 44, 48 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,007 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's window clock gates now open on registered state for results,
  but their allocation term still decodes the row port's tag on the enable,
  and their clock pins sit about 150 ps ahead of the top's registers
  (270.3 ps against 424.2 ps on the worst path, run 48). The next step is
  the same move for allocation (a registered allocation, or the gate
  clocked later), with run 48 as its reason.
* The top's routed ECO is held back. Run 48 left 106 slew misses (worst
  488.9 ps), hold -3.6 ps and the setup misses above to it; one round
  reroutes the whole top, more than 40 minutes of detailed routing.
* Top routing: the router left 27 markers (8 shorts, 8 metal spacing, the
  rest end-of-line and cut spacing) at the window's east end and beside the
  western sideband SRAM, where global route needed 50 extra passes. The
  band is fuller than in run 38 whatever the clock's layers (run 47).
* The unit's skew is 145.2 ps at SS against 100 ps: routing the top's clock
  on M4 to M7 did not bring the top's tree nearer the slice branch.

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
