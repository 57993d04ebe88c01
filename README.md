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

*`rfp_slice` after detailed routing and its routed ECO (runs 30 and 41 of the
run table): the eight banks in two rows of four, the registers of each bank's
queue coloured in the channel beside its pins, other logic grey, the lane,
grant and result logic in the north band. The routed top is in
`runs/rfp_final.png`.*

**Status: not signed off.** The RTL is frozen (see the plan's RTL freeze
section). Both levels are routed and streamed to GDS, and the sign-off command
has been run whole on each. The slice ends SIGNOFF FAIL with 25 checks passed
(equivalence, gate-level simulation, crossings, clocks, routing, DRC, LVS,
power and IR drop among them): its setup misses by 0.37 ps at SS on 2 of
4,346 endpoints and 15 pins exceed the 320 ps slew limit, both listed in
`signoff/pending`. The top is routed with two router markers (one M6 short at
the west edge of slice 1), misses setup by 136.9 ps at SS and hold by 20.6 ps at FF in
the sign-off command's timing, and its routed ECO was held back for time. A
whole sign-off run of the top ends SIGNOFF FAIL with 20 checks passed
(equivalence, RTL, gate-level simulation, crossings, structure and the bench
among them). Its power and IR checks, which stopped on a misnamed workload in
that run, pass in a run of their own (261.0 mW, 1.71% drop). Routing, DRC,
LVS, slack, clocks and electrical fail or stand open. The unit's clock
insertion meets its 595 ps (509.9 ps at SS), but its skew over every register
is 138.4 ps against 100 ps. Every miss stands in `signoff/pending` with its
figure. The figures below come from commit db00b86 and the runs named in
`runs/README.rst`; every figure that rests on the SRAM views is an estimate,
because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | -0.37 ps in sign-off's timing (2 endpoints), -23.3 ps in the flow's | runs 30, 41 |
| setup at SS, top | 0 ps | -136.9 ps in sign-off's and the flow's timing (416 endpoints), slice results into the window's clock-gate enables | run 40 |
| hold at FF and SS | 0 ps | slice +1.4 ps; top -20.6 ps at FF (126 endpoints), both in sign-off's timing | runs 40, 41 |
| slice port skew | 44.4 ps | 27.9 ps at SS (sign-off clocks check) | run 41 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +18.4 ps, output +98.6 ps at the routed top | run 40 |
| clock insertion | at most 595 ps | unit 509.9 ps at SS and 335.9 ps at FF, flat; slice alone 269.8 ps | runs 40, 41 |
| clock skew | at most 100 ps | unit 138.4 ps at SS and 106.0 ps at FF, flat; slice alone 51.6 ps | runs 40, 41 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check) | run 41 |
| SLVT share | at most 28% per level | slice 5.08%, top 2.36% | runs 40, 41 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.35% final); top 85.88% with the slices as macros | runs 36, 41 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 39, 41 |
| static IR drop | 1% slice, 2% top | slice 0.60% (4.2 mV), an estimate on the SRAMs' assumed power; top 1.71% (12.0 mV at the sideband SRAMs), both estimates on the SRAMs' assumed power | runs 40, 41 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; the top fails both (one M6 short, nine M2 shapes missing from the GDS, several thousand corner-spacing markers) | runs 40, 41 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,588, top 50,139, 172,491 in all | runs 40, 41 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.5 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.0 mW for the unit (estimates) | runs 40, 41 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,007 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's window clock gates take the slice results on their enables, and
  their clock pins sit about 120 ps ahead of the top's registers. The slice's
  queue gates had the same fault and now open on registered state. The same
  RTL change in the retire window is the next one, with run 40 as its reason.
* The top's clock should be routed on M5 and M6 like the slice's, since its
  tree parted from the slice branch by about 40 ps after global route, and the
  slice branch needs a repeater (410.9 ps of slew at one of its buffers).
* The top's routed ECO was switched off in this pass. Its hold misses
  (-20.6 ps at FF) need it.
* Sign-off's routing rule check finds several thousand corner-spacing and
  minimum-area markers on the top that the detailed router did not report,
  and nine M2 shapes are missing from the top's GDS. The cause is not found.
* `make signoff` was not run end to end in this pass. The stages ran from make,
  some with the slice's stages marked as made (`make -o`), and `signoff run`
  and the measurement scripts were run one by one on the results.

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
| `make signoff` | `make`, then `signoff run` on both configurations and the project's measurement scripts on the final layouts; hours long, outside CI, and failing today where the status says |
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
