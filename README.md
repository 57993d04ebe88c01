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
of the run table, whose slice databases are those of runs 44 and 92 byte for byte):
the eight banks in two rows of four, the registers of each bank's queue
coloured in the channel beside its pins, other logic grey, the lane, grant
and result logic in the north band. The routed top of run 92, after its
ECO, slew fix and route fix, is in `runs/rfp_final.png`.*

**Status: `rfp_slice` is signed off from a clean checkout; `rfp` is signed off (SIGNOFF PASS) on run 97's build, which reused run 92's build folder, and not yet from a clean checkout.**
The last clean run (run 92: `make signoff` at f8e81ab in a fresh clone
with an empty build folder, beside the locked limits) signs off
`rfp_slice` (**SIGNOFF PASS**, 28 checks, the lock check among them; every
slice script passes) and ends `rfp` **SIGNOFF OPEN** on slack alone: setup
-1.4 ps at SS on one endpoint, the request lane from
`u_dispatch.req_bank[15]` to `u_slice3`. Its other 28 checks pass, hold
among them (+0.09 ps at FF).

* Run 92's project scripts: the unit's clock tree passes for the first
  time on a top built from a clean checkout (skew 85.6 ps and insertion
  464.3 ps at SS, against 118.3 ps of skew on run 84's tree), as do the
  floorplan, SLVT share, utilization, scan flush and four-state reset
  checks. Flat timing fails on the same lane: -1.3 ps at SS, 4 of 29,952
  endpoints.
* The request lanes: the global route now moves a lane driver that stands
  more than 10 um across from its slice pins' column over that column (73
  of 626 in run 92). Run 89's worst lane, -88.9 ps after its ECO with its
  driver 116.5 um off, came out on M7 with 16 vias; the ECO's before-repair
  setup went from -30.2 ps to -18.0 ps and its worst misses are no longer
  lanes. What is left: a moved driver's own input net runs across the
  north band, and the ECO's reroute took one of them (`req_bank[15]`)
  through M2 to M5 with 166 vias.
* The ECO's Vt swaps may now take a register that launches a missing path
  (a clock sink, not part of the tree; clock buffers and gates are never
  swapped). Run 97, `make signoff` at a00a089 on a copy of run 92's build
  folder (so that only the stages whose inputs changed ran again: the
  slice's ECO, final stage and views, each writing the same database, and
  the top's ECO and later), swapped the lane's launching registers among
  26 cells and met setup: every slack item of the top passes (setup 0 ps,
  hold +0.09 ps at FF), flat timing passes (0.0 ps at SS, +0.1 ps hold at
  FF), and every project script passes. Its sign-off verdict was FAIL on
  one item alone: the pending row rfp:slack had nothing left under it. The
  row is removed at this commit, and the sign-off command run again on run
  97's build with it gives **SIGNOFF PASS rfp: 30 passed** (lock
  included). Both levels of this commit's flow are thus signed off on
  run 97's build, but not from a clean checkout.
* Estimates against extraction: on the 1,412 slice request pins of run 93
  the global route's slack less the extracted slack has a median of -0.2
  ps, a 90th percentile of 35.0 ps and a largest gap of 130.8 ps, all on
  lanes into the lower slices.
* The ECO revision, on run 92's base (not signed off): the slice's revision
  signs off (**SIGNOFF PASS**, its frozen check passing from the base's
  DEF). The top's revision built (261 cells moved for the install pins, 2
  Vt swaps) with setup -16.7 ps and hold -0.4 ps at FF in its own timing,
  on the same lane; flat timing fails on it (-16.5 ps at SS, -0.4 ps hold at
  FF), and the revision flow's swaps do not take registers. Run 97's
  revision was stopped unfinished. Release 1.0 is
  not made, and `make handoff` has not run on a signed-off base; the views
  in `doc/integration.rst` are still run 79's.
* The top's DRC ran on the 173 of the die's 864 windows that the sign-off
  command draws; the rest of the die was not run. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.

The figures below come from commit f8e81ab's `make signoff` run (run 92).
Every figure that rests on the SRAM views is an estimate, because those
views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | runs 44, 92 |
| setup at SS, top | 0 ps | -1.4 ps in sign-off's timing (a miss: 1 endpoint, the lane `u_dispatch.req_bank[15]` to `u_slice3`), the flow's final timing the same after 15 Vt swaps; flat -1.3 ps at SS (a miss, 4 endpoints) | run 92 |
| hold at FF and SS | 0 ps | slice +1.9 ps in sign-off's timing; top +0.09 ps at FF, +11.3 ps at TT, +16.6 ps at SS; flat +0.1 ps at FF | run 92 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 92 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +45.6 ps, output +170.0 ps at the routed top (the flow's final timing) | run 92 |
| clock insertion | at most 595 ps | unit 464.3 ps at SS and 274.1 ps at FF, flat; slice alone 270.3 ps | run 92 |
| clock skew | at most 100 ps | unit 85.6 ps at SS and 51.6 ps at FF, flat, with the window's gate balance and the clock wires kept through the ECO (run 84's tree without the balance: 118.3 ps, a miss); slice alone 50.3 ps | run 92 |
| clock slew | 60 ps at register pins | slice 30.2 ps, top 35.5 ps, both at TT (sign-off clocks check) | run 92 |
| signal slew | 320 ps at SS, TT and FF | slice met; top met (sign-off electrical check, 19 of 19 items) | run 92 |
| SLVT share | at most 28% per level | slice 10.75%, top 1.63% | run 92 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | run 92 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | run 92 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | run 92 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top both pass: no router marker after the route fix, LVS without short or open, DRC on the deck's judged rules over the 173 of 864 windows that it ran | run 92 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,704, 171,100 in all | run 92 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 263.5 mW for the unit (estimates) | run 92 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's sign-off from a clean checkout: run 92 misses setup by 1.4 ps
  on one lane. Run 97 closes it on run 92's build folder with this commit's
  flow, but no `make signoff` of this commit has run in a fresh clone with
  an empty build folder.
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
* The ECO revision: its top has run only on run 92's base, which is not
  signed off, and missed setup there on the base's lane (-16.7 ps) and
  hold by 0.4 ps at FF; the revision flow's Vt swaps do not take
  registers. Its edit stage's retry on DRT-1231 ran again there (two
  pins). Release 1.0 and `make handoff` wait for a signed-off base.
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
