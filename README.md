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
lane, grant and result logic in the north band. The routed top after its ECO,
slew fix and route fix (run 77) is in `runs/rfp_final.png`.*

**Status: signed off at both levels on the build folder's databases; a
clean checkout rebuilds the signed-off slice but not the signed-off top
(open, runs 78 and 79). The top's flow has changed since (run 80) and has
been judged at global route only; no `make signoff` has run on it.** On
commit 7c1765a's flow and
databases (the slice's from run 44; the top's from run 71 up to its ECO and
run 77 from its route fix on), `make signoff` passed all 16 of its steps:
`rfp_slice` and `rfp` each end **SIGNOFF PASS**, and every measurement
script passes (flat timing through the hierarchy, clock insertion and skew,
SLVT share, utilization, scan flush of all 9 chains, four-state reset). The RTL is frozen (see the plan's RTL
freeze section; three changes since, each with its reason).

* Run 79, the top as a clean checkout built it on 5ba933c's flow, failed
  its signoff run on 6.0 ps of setup at two request lanes into slice 2 and
  62.2 ps of clock slew at TT (limit 60) on three window registers; both
  are pending rows (`runs/eleventh_pass.rst`).
* Run 80 (`runs/twelfth_pass.rst`) changed the top's flow at the causes.
  The estimates take per-layer capacitance fitted to the extraction of a
  routed top, which cut the global route's optimism on the worst paths from
  66 to 10 ps (top registers) and from 73 to 32 ps (the slices' results).
  The cell that drives each request lane over an upper slice into slice 2
  or 3 is sized up to a BUFx12f or INVx11 after the global route's repair,
  since run 79's miss was a BUFx4 on such a span. The sideband SRAMs are
  mirrored with their pins east. Window clock leaves, which the old split
  passed over whenever the tree builder hung a dummy load on them, are
  split onto copies of their buffer, and the tree stage fails over 50 ps
  of clock slew at SS. At global route the top reads -19.9 ps (TNS
  -27.0 ps, hold met, no overflow) on the fitted estimate, against run 79's
  -54.2 ps on the optimistic one. A first form of the lane fix, a new
  buffer above every lower-slice pin, routed globally but left the
  detailed router six times run 79's violations and was dropped. The
  landed flow's detailed route, ECO and sign-off were not run.
* The ECO revision (rows 445 ps, results 485 ps, install pins on the west
  edge) is built by `make revision` on the base's final databases and
  signed off by `make signoff` after the base. It has run only on run 79's
  top: 264 cells moved (0.55%), frozen and equivalence checks pass, setup
  -17.0 ps into slice 2, where the reroute moved neighbouring lane wires.
  It is not signed off. `make handoff` writes each revision's views
  (`doc/integration.rst`); only the base's were built, from run 79.
* The top's DRC ran on the 173 of the die's 864 windows that the sign-off
  command draws; the rest of the die was not run. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.

The figures below come from commit 7c1765a's `make signoff` run (run 77 for
the top, run 44 for the slice). Every figure that rests on the SRAM views is
an estimate, because those views are typical only.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| clock | 888 ps (1.125 GHz) | SDC at 888 ps, 25 ps setup and 8 ps hold uncertainty | constraints |
| setup at SS, slice | 0 ps | +3.9 ps in sign-off's timing; -19.2 ps in the flow's, whose extraction reads the input paths about 23 ps slower | run 44 |
| setup at SS, top | 0 ps | met on the measured slice views: 0 ps in sign-off's timing (scan lockup latches, which borrow time); the flow's final timing +3.2 ps at the worst register and +3.0 ps at the worst slice input, after 304 Vt swaps (-35.4 ps before them); flat timing 0.0 ps, no endpoint negative. The top as a clean checkout builds it: -6.0 ps in sign-off's timing (2 endpoints), flat -4.6 ps (a miss) | runs 77, 79 |
| hold at FF and SS | 0 ps | slice +1.9 ps, top +4.8 ps, both in sign-off's timing; flat +4.5 ps at FF | runs 44, 77 |
| slice port skew | 44.4 ps | 25.9 ps at SS (sign-off clocks check) | run 44 |
| port budgets (rows, results, install, APB) | 355, 355, 320 ps, 4 ns | input class +23.1 ps, output +164.7 ps at the routed top (the flow's final timing) | run 77 |
| clock insertion | at most 595 ps | unit 437.5 ps at SS and 262.0 ps at FF, flat; slice alone 270.3 ps | runs 44, 77 |
| clock skew | at most 100 ps | unit 82.8 ps at SS and 58.3 ps at FF, flat; slice alone 50.3 ps | runs 44, 77 |
| clock slew | 60 ps at register pins | slice 30.2 ps at TT (sign-off clocks check); top within 60 ps at every register clock pin (sign-off clocks check); the top as a clean checkout builds it: 62.2 ps at TT on 3 pins (a miss) | runs 44, 77, 79 |
| signal slew | 320 ps at SS, TT and FF | slice met (sign-off electrical check); top met, worst pin 308.3 ps at SS (sign-off electrical check) | runs 44, 77 |
| SLVT share | at most 28% per level | slice 10.75%, top 0.96% | runs 44, 77 |
| utilization | slice 53% | slice 53.46% on the scan netlist (57.43% final); top 85.93% with the slices as macros | runs 44, 77 |
| slice outline | 1.4:1 at 53% | 152.28 x 109.35 um (1.39:1) | run 23 |
| channels between slices | at most 10 um | 9.72 um and 9.99 um | run 36 |
| routing layers | M1-M6 slice, M1-M7 top | slice within M6 (sign-off routing check), top within M7 | runs 44, 77 |
| static IR drop | 1% slice, 2% top | slice 0.61% (4.3 mV); top 1.71% (12.0 mV); both estimates on the SRAMs' assumed power | runs 44, 77 |
| DRC and LVS | no marker beyond a stock block's | slice both pass; top both pass: no router marker after the route fix, LVS without short or open, DRC on the deck's judged rules over the 173 of 864 windows that it ran | runs 44, 77 |
| cells | about 27,000 a slice, 125,000 in all | slice 30,599, top 48,236, 170,632 in all | runs 44, 77 |
| throughput | 950 rows per 1,000 cycles (900 at depth 4) | 966.9 at the built depth 4, 999.8 at depth 8 (model 966.1 and 999.9) | bench, throughput script |
| latency | at most 16 cycles | 10 cycles | bench |
| bench, coverage, mutants | signoff bars | pass at both levels; coverage 100% of lines and branches, mutants 90% (control 85%) at both | `make ci` |
| power | (no limit) | 55.6 mW a slice on the workload, 45.3 mW of it in the eight banks; 261.8 mW for the unit (estimates) | runs 44, 77 |
| scan | 8 core chains and 1 APB chain | flush passes on both levels' final netlists (9 chains, 5,037 cycles at the top) | scan flush check |
| four-state reset | no control output unknown | 0 unknown samples | reset check |

## Open work

* The top's sign-off from a clean checkout: run 79 failed it (pending rows
  rfp:slack and rfp:clocks), and the flow of run 80 has not yet been taken
  through detailed routing, ECO and `make signoff` in one run from an empty
  build folder. At global route its worst lanes keep a weak cell (an
  INVx3 into about 55 fF) in the band ahead of the sized span driver,
  whether the sizing comes before or after the setup repair (runs 80 tries
  7 and 8); the ECO on extracted wires is left to mend it. Until then the top's sign-off rests on the build folder's
  databases of runs 71 and 77, not on the repository.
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
* The ECO revision's reroute disturbs neighbouring lane wires (-17.0 ps on
  run 79's top); it has not run on a base that signs off, and no revision
  level has a signoff run.
* The top's DRC passes on the windows that the sign-off command drew (173
  of 864); the rest of the die was not run.
* The router stops (DRT-1231) on a pin without an access point on a net it
  kept; the route fix then runs its round again with that net routed whole.
  Why the router finds no access point there was not found: its source is
  not on this machine.
* The flow's slice views keep `write_timing_model`'s single output arc, so
  the top's own stages read hold from the slices at the late arrival; flat
  timing covers those paths. The hand-off views carry both arrivals. A
  fresh model of the slice's final database differs from the flow's view
  at one pin (`cred_pop[7]` at 1.44 fF: 330.6 against 316.4 ps); the cause
  was not found.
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
