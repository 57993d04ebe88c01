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

**Status: neither level of the landed flow is signed off from a clean
checkout at this commit.** The last clean run (run 89: `make signoff` at
615bf09 in a fresh clone with an empty build folder, beside the locked
limits) signs off `rfp_slice` (**SIGNOFF PASS**, 28 checks, the lock check
among them; every slice script passes) and did not finish `rfp`: its top
build stopped in the route fix. The top's last full sign-off run is run
81's at 039e99a, **SIGNOFF FAIL** on hold (-12.7 ps at FF), whose figures
the table below keeps.

* Run 89's top: global route setup 0.0 ps with no overflow, detailed
  route 0 markers, then the ECO's whole reroute took one request lane
  (`req_bank[19]`, one net from a sized span driver to slices 1 and 3)
  from -30.2 ps to -88.9 ps at SS, with 662 ps of slew at slice 3's pin,
  and the route fix's slew fix stopped on RSZ-3017: `insert_buffer`
  refuses the do-not-touch mark that the global route puts on the spans.
  This commit lifts the mark for the slew fix's repeater; that has not
  run, and the lane's setup still rests on how the router takes that one
  net (`runs/fourteenth_pass.rst`).
* The unit's clock skew: the tree builder clocks the window's 72 entry
  gates on a tree of their own and left their registers 93 ps apart. The
  tree stage now delays each gate that runs early of the free registers
  at its own clock pin (run 87): on run 81's placement the top's registers
  read 379.4 to 443.9 ps at SS after the tree stage against 349.8 to
  443.9, and 402.0 to 464.7 ps at global route against 360.6 to 465.6. No
  routed top of this tree has been extracted, so the unit's skew on it
  is not measured. Clustering the gates more tightly gave a narrower tree
  but stopped the global route on GRT-0228.
* Reproduction (run 90): every slice stage and the top's stages from
  synthesis to detailed route, run again from run 89's inputs, write the
  same databases, but for the top's placement, whose repeater
  orientations differ from run to run; the tree stage gives one database
  from either.
* The ECO revision (rows 445 ps, results 485 ps, install pins on the west
  edge) is built by `make revision` on the base's final databases, and
  `make signoff` signs it off after the base. It has not run on a base
  from this flow. On run 81's base (run 85) it moved 261 cells and
  Vt-swapped 18 (0.57%), kept the clock tree and outline (frozen passes)
  and met setup. The slice's ECO configuration now holds the slice
  against the DEF that the base's final stage writes, since the sign-off
  command refuses the database as its own start; on run 81's build its
  frozen check passes (4 of 4 items). No revision is signed off, release
  1.0 is not made, and `make handoff` has not run on a signed-off base;
  the views in `doc/integration.rst` are still run 79's.
* The top's DRC ran on the 173 of the die's 864 windows that the sign-off
  command draws; the rest of the die was not run. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.

The figures below come from commit 039e99a's `make signoff` run (run 81), the last with a signed-off top run, but for the slice's sign-off count and the ECO notes.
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
  (pending row rfp:slack), and run 89 stopped in the route fix. The next
  clean run is `make signoff` at this commit.
* The request lanes into the lower slices: setup on them rests on how the
  router takes each lane. Run 89's ECO reroute left `req_bank[19]` at
  -88.9 ps (run 84: a lane at -6.7 ps, mended by the slew fix's repeater).
  The spans are kept from repair at global route, so the ECO cannot size
  or buffer them, and its whole reroute takes their wires too.
* The unit's clock skew on a routed tree with the gate balance is not
  measured yet (run 87 judged it at the tree stage and global route only).
  The late end is the window gates that the builder put behind its delay
  buffers; the balance only delays early gates.
* The global route stopped on GRT-0228 (an edge's usage at 65535) with the
  window's gates clustered six at most over 50 um; why was not found, as
  the router's source is not on this machine.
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
  ECO configuration's frozen check starts from the base's final DEF; it
  passed on run 81's build, and has not run inside `make signoff`.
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
