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

*`rfp_slice` after detailed routing (run 21 of the run table): the eight
banks in two rows of four, the registers of each bank's queue coloured in the
channel beside its pins, other logic grey, the lane, grant and result logic in
the north band. The top's placement (run 18) is in `runs/rfp_place.png`.*

**Status: not signed off.** The RTL, the testbench, the reference model and the
constraints are complete, and the sources pass the sign-off command's lock,
design, bench, coverage and mutant checks at both levels. The slice is placed
(run 15, -0.9 ps), routed and streamed to GDS (run 21) and passes signoff's
placement, macro, grid, routing, DRC and LVS checks on that layout, but misses
setup by 87.1 ps at SS in sign-off's own timing, and its clock tree spreads
over about 150 ps. A whole `signoff run` of the slice ends SIGNOFF OPEN: 24
checks pass (equivalence, gate-level simulation, crossings, power, IR drop,
DRC and LVS among them) and slack, clocks and electrical stand open in
`signoff/pending`. The top is placed with the four slices as blocks (run 18,
0.0 ps) and has a clock tree (run 20, -71.4 ps), but global routing overflows
over slices 0 and 1 (run 13), so there is no top GDS and no whole `signoff
run` of the top yet. The unit's clock insertion (about 700 ps) and skew
miss their limits. At the top, static IR drop, power, equivalence,
clock-domain crossings and gate-level simulation have not been run. Every miss stands in
`signoff/pending`. The figures below come from commit 94cf776 (the slice's RTL is that of 517a7dc) and the runs
named in `runs/README.rst`; every figure that rests on the SRAM views is an
estimate, because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | -0.9 ps placed, -87.1 ps in sign-off's timing of the routed slice (-127.9 ps in the flow's) | runs 15, 21 |
| setup at SS, top | 0 ps | 0.0 ps placed, -71.4 ps after the clock tree | runs 18, 20 |
| hold at SS and FF | 0 ps | +3.5 ps in sign-off's timing of the routed slice, met after the top's tree | runs 20, 21 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +24.2 ps, output +114.8 ps at the top after its tree | run 20 |
| clock insertion | at most 595 ps | slice 322 ps alone; unit about 700 ps | runs 20, 21 |
| clock skew | at most 100 ps | slice 145 ps alone; unit not yet measured on a routed top | run 21 |
| SLVT share | at most 28% per level | slice 0.84%, top 0.11% | runs 21, 10 |
| slice outline | 1.4:1 at 53% | 147.96 x 106.38 um (1.39:1), 53.5% on the scan netlist | run 15 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 18 |
| routing layers | M1-M6 slice, M1-M7 top | slice routed within M6 (signoff routing check) | run 22 |
| static IR drop | 1% slice, 2% top | slice 0.89% (6.2 mV), an estimate on the SRAMs' assumed power; top not run | run 21 |
| slice DRC and LVS | no marker beyond a stock block's | both pass (DRC on 36 of 165 windows) | run 22 |
| cells | about 27,000 a slice, 125,000 in all | slice 26,380, top 50,666 after its tree, about 156,000 in all | runs 20, 21 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels (mutants 27/30 and 17/20 top, 26/30 and 17/20 slice) | `make ci` |
| power | (no limit) | 51.2 mW a slice on the workload, 45.3 mW of it in the eight banks (estimate) | run 21 |
| scan | 8 core chains and 1 APB chain | stitched, flush passes on both levels' placed netlists | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |


## Building and testing

The project needs the machine's `signoff` command (the project's sign-off,
read with `signoff help`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Python 3.11 with pytest. Only
`SIGNOFF PASS` from `signoff run` is sign-off.

| command | what it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), the model's tests, the slice through global placement with the floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` |
| `make` | every level from synthesis to GDS (the top stops at global routing today, see the status) |
| `make signoff` | `make`, then `signoff run` on both configurations and the project's measurement scripts on the final layouts; hours long, outside CI, and failing today where the status says |
| `make rfp_slice-place`, `make rfp-place` | one level up to a stage (`synth`, `floorplan`, `gplace`, `stitch`, `place`, `cts`, `grt`, `route`, `gds`) |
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
