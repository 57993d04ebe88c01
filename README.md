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
(open, runs 78 and 79).** On commit 7c1765a's flow and
databases (the slice's from run 44; the top's from run 71 up to its ECO and
run 77 from its route fix on), `make signoff` passed all 16 of its steps:
`rfp_slice` and `rfp` each end **SIGNOFF PASS**, and every measurement
script passes (flat timing through the hierarchy, clock insertion and skew,
SLVT share, utilization, scan flush of all 9 chains, four-state reset). The RTL is frozen (see the plan's RTL
freeze section; three changes since, each with its reason).

* Timing: setup 0 ps at SS in sign-off's timing (scan lockup latches, which
  borrow time), hold +4.8 ps; flat timing through the hierarchy meets setup
  and hold in both modes and both corners (setup 0.0 ps at SS, hold +4.5 ps
  at FF).
* Slew: the route fix stage now starts with a slew fix, which puts a
  repeater halfway along each net with a pin over the 320 ps limit on the
  ECO's extracted wires, beside a slice where the midpoint falls on one.
  Run 71's three pins (up to 362.6 ps) took one each; the worst pin of the
  top now reads 308.3 ps at SS, under the limit by 11.7 ps.
* Routing: the route fix's first round, with the slew fix's split nets and
  a keep-out on M7 over slice 1's west edge for the net whose via the
  router had put inside the slice's obstruction, took the ECO's 23 markers
  to 0. The 9 shorts over the low sideband SRAM cleared in that round
  without a floorplan change; the mirrored-SRAM floorplan (trial 74) was
  routed clean before its ECO but is not in the flow.
* The top's DRC ran on the 173 of the die's 864 windows that the sign-off
  command draws; the rest of the die was not run. The sideband SRAMs
  (fakeregfile_64x64) have no layout, and DRC takes them as their LEF pins.
* Reproduction: every stage of both levels was run again from its inputs
  in an empty folder (run 78, `scripts/repro_stage.py`). All but one of the 25
  wrote what the build folder holds, byte for byte apart from the dates in
  the SPEF and the GDS; the one is the top's placement, whose mirroring pass turned 2
  cells fewer than run 71's scratch run did. So a clean checkout builds the
  signed-off slice, but not the signed-off top: run 79, the top's back end
  from the placement that `make` gives, stopped in its ECO on EST-0104
  (mended in 5ba933c); run again, its signoff run failed on 6.0 ps of
  setup at two request lanes and 62.2 ps of clock slew at 3 register pins
  at TT (`runs/eleventh_pass.rst`).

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

* The signed-off top (runs 71 and 77) is not what `make` gives from a clean
  checkout: its placement came from a scratch run that mirrored 2 cells
  more than the stage does here (run 78), and from there the top's back
  end takes another path. Run 79, that path on 5ba933c's flow, ends
  SIGNOFF FAIL at the top on setup (-6.0 ps at SS, 2 endpoints, request
  lanes into slice 2) and clock slew (62.2 ps at TT against 60, 3 register
  pins); both are pending rows. Until a top built by `make` from the
  committed files passes `make signoff`, the top's sign-off rests on the
  build folder's databases of runs 71 and 77, not on the repository.
* Margins are thin at the top: setup 0 ps in sign-off's timing (the scan
  lockups borrow it), hold +4.8 ps, and the worst signal slew 11.7 ps under
  its limit. The flow's final timing reaches 0 ps through 304 Vt swaps.
* The clean route rests on one draw of the route fix (run 77). The 9 shorts
  over the low sideband SRAM, whose 208 pins all sit on its west edge while
  its read data and half of its write data go east, cleared when the round
  routed the slew fix's nets with them; on run 71 the same round without
  them left those shorts. The mirrored-SRAM floorplan (trial 74, scratch
  folder, `runs/tenth_pass.rst`) routed with no marker before its ECO and
  is not in the flow; its ECO was not finished.
* The keep-out that the route fix puts over a block's edge, for a net that
  shorts against the block's obstruction, has served one net only (runs 76
  and 77).
* The ECO's slice-branch balance can stop on EST-0104 (inconsistent
  parasitics state) when it takes a delay buffer out and times the pins
  again (trial 74); run 71's ECO took one out and went on. The ECO script
  was not changed, since the slice's ECO stage reads it too.
* The top's DRC passes on the windows that the sign-off command drew (173
  of 864); the rest of the die was not run.
* The global route's estimate reads 55 to 64 ps better than the extracted
  wires after detailed routing (runs 63 and 65; run 71: -8.6 ps at global
  route against -67.4 ps extracted); which nets lose that time was not
  traced. The global route's slew repair takes about 70 minutes at the top.
* The ECO's sizing is judged on placement estimates of the nets that it
  touches; its setup misses are mended by Vt swaps on the rerouted wires
  (304 on run 71's ECO, from -35.4 ps to 0 ps).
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
  mode and corner (+4.5 ps hold at FF, run 77), is the check that covers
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
| `make signoff` | builds the slice, then runs its `signoff run` and measurement scripts while the top builds, then the top's and the unit's; hours long, outside CI |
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
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | the project's own measurements: floorplan and scan structure, scan flush, SLVT share, utilization, clock tree, flat timing, four-state reset |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
