# Tideland-OFMT

Tideland-OFMT is the compressed-reference output formatter of a 4K video
decoder. It takes fixed-rate coded 4x4 blocks of 8-bit samples from the fetch
DMA over a 128-bit AXI4-Stream port, decodes them in four bit-plane engines,
restores tile order, and hands raster lines of 16 samples per beat to the
display engine. It is one flat block, `ofmt`, in ASAP7 at an 800 MHz main
clock, with two clocks divided on the block (clk_h at 400 MHz, clk_q at
200 MHz), a scan shift mode, and nine SRAM macros (a context RAM and an
eight-macro double-buffered row buffer). A 900 MHz speed grade of the same
RTL, macros, outline and floorplan (clk_h 450 MHz, clk_q 225 MHz) is built
and signed off beside it (specification 14).

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run F25 (800 MHz grade, commit
dfc3bdc): the row buffer row flush with the north edge in facing pairs, the
context RAM at the west edge, the logic in the south band, and the signal
wiring on M3 to M7. It was made with `IMAGE_STYLE=routed
IMAGE_RESOLUTION=0.4` by `flow/image.tcl` from the final database. The
routed 900 MHz grade of run F22 (release 1.2) is in
`doc/images/layout_900.png`, made the same way, with the same outline,
floorplan and macro placement.

**Commit dfc3bdc mends two faults of the status registers and is not yet a
release.** SURFACES lost a surface whose last output beat was taken as a
reset of clk or clk_q alone began, and STATUS.BUSY read 0 for one clk_h
cycle as a tile entered the row buffer. The bench has a test for each,
which fails on release 1.2's RTL (record F25). CI passed in a clean clone
of commit 88e2b7e, whose RTL, bench, constraints and flow equal dfc3bdc's
(12 passed, 28 min beside the layout runs). `make signoff NUM_CORES=8` in a
clean clone of dfc3bdc (run F25) reached GDS, and its sign-off (run S47)
passed 28 checks and failed only the record: the excepted endpoints rose
from 5,161 to 5,165, because `rst_h_n` now reaches two more registers
through the test-mode reset bypass, under the two exceptions on the reset
pins. All 16 scripts of the project passed in that run.
`signoff run --record` on F25 (run S50) renewed the grade's rows of
`runs/signoff.csv` (commit 8fe3a1e), and `signoff run --release` on F25 at
that commit gave SIGNOFF PASS with 29 checks and nothing pending (run
S51). The 900 MHz grade's build of the same commit (run F26) was killed by the kernel for memory in its routed hold stage,
so that grade has no layout of the mended RTL yet and is not signed off
at this commit (open items). The 800 MHz table below gives F25's figures,
and the 900 MHz table those of release 1.2.

**Release 1.2 is commit ae27615.** It removes the hold buffers that served
no requirement by fixing their causes (specification 15, records C01, C02,
D1 and F19). Hold is repaired one corner at a time, mode func no longer
times hold at the scan inputs, the chains are stitched in clock tree order,
the margins follow the measured error of each stage, and the last misses
are mended on the routed, extracted layout. The hold buffers fell from
9,594 to 1,764 in the 800 MHz grade and from 9,868 to 1,238 in the 900 MHz
grade, and the placed cells from 50,571 to 42,791 and from 50,977 to
42,265, with every target of both grades still met.

`make signoff NUM_CORES=8` and `make signoff GRADE=900 NUM_CORES=8` ran
end to end in two clean clones of the release commit, from empty build
folders, side by side (runs F23 and F24: 2 h 29 min and 2 h 27 min to GDS,
3 h 06 min and 3 h 04 min in all). Both gave SIGNOFF PASS with 29 checks in
modes func and shift at SS, TT and FF, the 10 ps hold margin and the record
included, and all 17 checks of the project passed in both grades (runs S43
and S44). `signoff run --release` then gave SIGNOFF PASS with 29 checks
and nothing pending on both builds (runs S45 and S46). The flow repeats
exactly at a fixed thread count: every figure of their sign-off reports
and every report of the flow equals that of runs F21 and F22
(`runs/f23_release_1_2_clean.rst`).

Those earlier builds came first: the clean builds of commit cc0594b (runs
F19 and F20) missed the hold goal in the 900 MHz grade by 0.46 ps, at a
register behind an engine clock gate that the routed hold stage did not
time in mode shift. Commit 4a2c82f fixed that stage and split routing into
three restartable stages, and both build folders were continued from the
hold stage (runs F21 and F22, `runs/f19_release_1_2.rst`), where `signoff
run --record`, `make signoff-checks` and `signoff run --release` passed
(runs S35 to S42).
CI passed in a clean clone of the release commit with an empty HOME
(12 passed, 25 min, beside the sign-off runs of F21 and F22), and in a
clean clone of commit 7a2e49e, which records runs F23 and F24 (12 passed,
23 min, alone on the machine). The commits after it up to 3bbd604 change
records and documents only, and dfc3bdc changes the RTL.

**Release 1.1 is commit 7c8f621.** It adds the 900 MHz grade and keeps the
800 MHz grade exactly as release 1.0 built it. `make signoff` and `make
signoff GRADE=900` ran end to end in two clean clones of that commit, from
empty build folders, on 8 threads each (runs F15 and F16, 101 and 123 min
side by side). Both gave SIGNOFF PASS with 29 checks in modes func and shift
at SS, TT and FF, the 10 ps hold margin and the record included, and every
script of the project passed in both grades. `signoff run --release` gave
SIGNOFF PASS on both builds (runs S27 and S29). F15's final database is
release 1.0's bit for bit, and F16's that of run F14. Later commits change
records and documents, and one comment in `flow/clock_eco.tcl`
(`runs/f16_release.rst`).

**Release 1.0 is commit 7514369.** `make signoff` ran end to end in a clean
clone of that commit, from an empty build folder (run F11, on 8 threads).
The sign-off command's verdict was SIGNOFF PASS with 29 checks in modes
func and shift at SS, TT and FF, the 10 ps hold margin and the record
included, and every script of the project passed, the comparison of the
hand-off timing models with the routed block among them. `signoff run
signoff/ofmt.toml --release` on the same build, with nothing pending, gave
SIGNOFF PASS too (run S22). CI passed in a clean clone of the release
commit with an empty HOME. The RTL was frozen at commit 14080cb and
changed at dfc3bdc (`runs/index.rst`, section 4).

## Targets and results, 800 MHz grade

The targets of the specification and the measured figures are listed below.
Each figure names its run (records in `runs/`). F25 is the build of this
grade at commit dfc3bdc (record F25), S47 the sign-off inside its `make
signoff`, with the project's scripts beside it, and S49 `signoff run
--release` on the same build. Both passed every check but the record
(28 checks), which S50 renewed. The CI run is that of commit 88e2b7e.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S49 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S49 | met |
| Setup, 5% OCV, both modes | >= 0 | +141.3 ps (func, SS) | S49 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +12.5 ps, shift +12.3 ps (FF); +27.7 ps at SS | S49 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +141.3 ps at SS; hold cut only at the SI pins in mode func (specification 15.2) | S47 | met |
| clk insertion delay | <= 350 ps | 320.5 ps at SS, 211.9 ps at FF | S47 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 354.7 ps, clk_q 346.7 ps at SS | S47 | met |
| Skew within a domain, macros counted | <= 80 ps | 60.7 ps at SS, 47.3 ps at FF (clk_h, macro pins 32 to 40 ps early at SS) | S47 | met |
| Divided edge against coincident clk edge | <= 80 ps | -6.9 to +50.1 ps at SS, -10.4 to +50.2 ps at FF | S47 | met |
| Register clock slew at TT | <= 60 ps | 43.8 ps | S49 | met |
| Signal slew | <= 0.32 ns | no pin over | S49 | met |
| SLVT share of cells | <= 32% | 14.33% | S47 | met |
| Static IR drop per rail | <= 3% | 1.64% VDD, feed points on M9 at 40 um | S49 | met |
| Outline at RTL freeze | die area <= 33,700 um2 | 33,675.4 um2 | S49 | met |
| Starting utilization | 53% | 52.81% (53.29% with taps) | CI, 88e2b7e | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.273 (202.2 x 158.8 um core) | CI, 88e2b7e | met |
| Placed cells | about 42,800 (specification 10, corrected from 48,000) | 42,076, ENGINES = 4, of them 1,229 hold buffers (9,594 in release 1.1) | F25 | met |
| Hold buffers | at most half of release 1.1's 9,594 | 1,229 (89.6 um2), 13% | F25 | met |
| DRC, LVS | clean | both pass | S49 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | S49 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S49 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | S39 | met |
| Power in the sustained workload | reported | 29.1 mW (29.1 mW in release 1.2) | S49 | - |

Release 1.2's figures of this grade are those of run F21, rebuilt by F23,
and the table of F25 against them, with hold slack at every mode and
corner, is in `runs/f25_status_mend.rst`. Release 1.1's against release
1.2's are in `runs/f19_release_1_2.rst`.

## Targets and results, 900 MHz grade

This table is that of release 1.2 (commit ae27615), whose RTL lacks the
mend of SURFACES and BUSY; the grade has no layout of commit dfc3bdc yet
(open items). The grade's limits are those of the 800 MHz grade at clock
periods of
1.111, 2.222 and 4.444 ns, with setup uncertainty of 34, 67 and 134 ps
(`signoff/ofmt_900.limits.toml`). F22 is the grade's release 1.2 build,
S36 the sign-off run with `--record` on it and S40 the `make
signoff-checks` at the release commit on the same build. Setup is at SS
with the 5% OCV derate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S36 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S36 | met |
| Setup, 5% OCV, both modes | >= 0 | +21.6 ps (func, SS) | S36 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +11.7 ps, shift +11.3 ps (FF); +30.6 ps at SS | S36 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +21.6 ps at SS; hold cut only at the SI pins in mode func | S40 | met |
| clk insertion delay | <= 350 ps | 331.5 ps at SS, 213.6 ps at FF, 251.9 ps at TT | S40 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 351.2 ps, clk_q 324.4 ps at SS | S40 | met |
| Skew within a domain, macros counted | <= 80 ps | 57.0 ps at SS (clk_h, macro pins 34 to 42 ps early), 46.7 ps at FF (clk_q) | S40 | met |
| Divided edge against coincident clk edge | <= 80 ps | -59.5 to +53.2 ps at SS, -38.8 to +42.7 ps at FF | S40 | met |
| Register clock slew at TT | <= 60 ps | 47.5 ps | S36 | met |
| Signal slew | <= 0.32 ns | no pin over | S36 | met |
| SLVT share of cells | <= 32% | 11.33% | S40 | met |
| Static IR drop per rail | <= 3% | 1.77% VDD | S36 | met |
| Outline | die area <= 33,700 um2 | 33,675.4 um2, the 800 MHz grade's | S36 | met |
| Placed cells | <= 96,000 (planned about 42,300 in this grade) | 42,265, of them 1,238 hold buffers (9,868 in release 1.1) | F22 | met |
| Hold buffers | at most half of release 1.1's 9,868 | 1,238 (90.2 um2), 13% | F22 | met |
| DRC, LVS, gate-level simulation, equivalence, crossings | pass | all pass | S36 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S36 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | S40 | met |
| Power in the sustained workload | reported | 31.0 mW (31.1 mW in release 1.1) | S36 | - |

The grade needed no change of RTL. Synthesis at 1,111 ps gives the 800 MHz
grade's netlist bit for bit, and the worst paths, the bit-plane loops of
the decode engines, close by repair after the clock tree. The first build
of release 1.1 missed the register clock slew at one clock leaf, which the
routing stage now splits when needed (records F12 and F14). In release 1.2
no leaf needed it.

## Open items

`signoff/pending` is empty for both grades. The following points remain open
or weak. Those that concern the layout hold for both grades unless noted.

- The 900 MHz grade has no layout of commit dfc3bdc. Its `make signoff`
  (run F26) was killed by the kernel for memory in the routed hold stage,
  because a second sign-off run was started beside it and the first
  (record F25). `make signoff GRADE=900 NUM_CORES=8` must run again in a
  clean clone, with nothing else beside it but one other flow, followed by
  `signoff run --record` for the grade's rows of `runs/signoff.csv`, which
  still hold release 1.2's figures, and `signoff run --release`. Until
  then that grade is signed off only at release 1.2, whose RTL has both
  status faults.
- No release holds the mended RTL yet. The 800 MHz grade passed `signoff
  run --release` (run S51) on F25 at commit 8fe3a1e, but `make signoff`
  in a clean clone of a commit that holds the renewed rows of
  `runs/signoff.csv` has not run, and F25's own sign-off at dfc3bdc (S47)
  failed the record that S50 then renewed.
- The block keeps 2.3 ps (800 MHz, run F25) and 1.3 ps (900 MHz, release
  1.2) of hold slack above sign-off's 10 ps margin, in mode shift at FF,
  against 7.4 and 4.1 ps in release 1.1. The routed hold stage's fresh
  detailed route costs the worst endpoint part of the 3.3 ps that its
  margin allows, at least 1.0 ps in F25 and 2.0 ps in F22.
- Mode func cuts hold to the 5,001 SI pins (specification 15.2). The
  requirement of no false path among clk, clk_h and clk_q does not name this
  case: the cut is hold only, removes no path that stores data, rests on the
  proof `scan_select_proof`, and `path_groups` accepts it and no other
  exception among the clocks.
- `make hold-census` and `scripts/hold_calibration.tcl` measure a build's
  hold buffers and each stage's hold error against sign-off. The census's
  slack of a scan hop without its buffers leaves out the wire that would
  replace them, so it reads high.
- The hold margin rests on a top whose extraction lies within 10% of the
  block's wire delays beyond the 5% derate, and whose input drivers are no
  stronger than BUFx16f (specification 12, integration notes 6).
- The flow's placement estimate gives the wires from the functional input
  pins more hold delay than extraction (16.8 ps at the 99th percentile of
  those paths in mode shift, record C02). The shift stage keeps 18.2 ps on
  them and the routed hold stage mends the rest; the estimate itself is
  unchanged.
- With both corners in one session, OpenSTA gives the divided clocks the
  other corner's delay up to and through the divider (record C02). Hold is
  therefore repaired one corner at a time, but the setup repair after the
  tree and after global routing still runs with both corners, so its view
  of paths to and from clk_h and clk_q is off by up to about 50 ps. Sign-off
  times one corner at a time and is the only judge of those paths.
- The hold margins of the stages before routing, and the 13.3 ps of the
  routed hold stage, rest on one build of each kind (records C02 and F16).
- The kit's hold cells (HB1xp67 to HB4xp67) were probed but not adopted:
  the probe's detailed route did not finish, and its pin access report was
  not seen to fail on a planted fault (specification 15.6).
- Output arcs of the timing models are scalars at 10 fF, the latest delay in
  the SS model and the earliest in the FF model. The reset pins keep the
  arcs of `write_timing_model`, which the model comparison does not judge.
- The clk_q tree's worst clock-path slew is 130.1 ps at SS and 139.3 ps at
  FF at the input of one leaf buffer (`clkbuf_leaf_2_clk_q/A`, run F25). No limit
  applies there, and sign-off's clock slew at the registers passes.
- The placed-database gate accepts the second clock that OpenSTA's clock
  network gives the clk_core registers in mode shift only behind the clk
  mux instance `u_clocks.u_clk_mux.u_cell`, by name. A renamed mux makes the
  gate fail, not pass (`runs/g01_placed_gate.rst`).
- In capture mode (test_mode = 1, scan_en = 0) the crossings see no mid edge,
  so the clk and clk_h domains stay flushed and only the control port works
  (specification 7.5). A functional test at scan_clk cannot exercise the
  datapath.
- 900 MHz grade: the worst setup slack is +21.6 ps at SS, against +119.0 ps
  in the 800 MHz grade (+33.6 ps in release 1.1). The timing models and
  integration figures of this grade have been compared with its routed
  block only (integration notes 10).
- The clock leaf split routes the changed nets with a full detailed route
  of the routed database, which starts from about 170 markers that the
  change does not cause and cleared them in four iterations (19 min) in run
  F14. The routed hold stage takes out every wire and routes the layout
  afresh from its guides, because with the old wires standing the router
  stopped with DRT-1231 in a probe (record D1). Either stage fails on any
  marker left.
- Mutants 12 (scan clock at the clk mux) and 90 (engine flush in the loop
  control) survive. The bench now runs capture mode, but the clk domain
  reaches no pin there, and no specified flush ends before the loop does
  (`runs/m02_surviving_mutants.rst`).

## Test command

`make ci` runs what every landing is held to: the model's self-test, the
check that the bench cases regenerate unchanged, the check that
`design_900.json` is what `scripts/grade_design.py` writes, the four-state
reset simulation, the sign-off command's function checks (lock, design,
bench, coverage, mutants), the bench again at the 900 MHz grade's period,
and for each grade the flow from synthesis to global placement with the
placed-database gate, early sign-off of the placed database, and the
floorplan and scan targets. Coverage and mutants run for the 800 MHz grade
only, since both grades share RTL and bench. `.ci/run` installs what it
needs and calls it. In a clean clone with an empty HOME it passed in
23 min (12 passed, commit 7a2e49e), and in 28 min at lowest priority beside
two layout runs (12 passed, commit 88e2b7e).

`make signoff` rebuilds every stage from a clean build folder to GDS and the
hand-off views, and runs the full sign-off with the project's own scripts
(scan shift, the proof that every scan flop takes D in mode func
(`scripts/scan_select_proof.sh`), four-state reset, clock report at SS, TT
and FF and path
groups in both modes, SLVT share, and the comparison of each hand-off
timing model with the routed block). The flow reached GDS in 2 h 29 min
and 2 h 27 min on 8 threads for each grade side by side (runs F23 and F24),
of which each of the two detailed routes of the whole layout (the first and
that of the routed hold stage) takes 45 to 55 minutes, and sign-off and the
scripts take about 38 minutes more. In run F25 the same steps took 3 h
22 min to GDS, each detailed route about 1 h 19 min. The machine's memory
(47 GB) holds two detailed routes or two sign-off runs at once, but not a
detailed route beside two sign-off runs (run F26) nor four sign-off runs. It is not part of CI. `make handoff` builds the views alone from the final
database, into `build/handoff/`. With `GRADE=900` every one of these
targets builds and signs off the 900 MHz grade instead, in `build/flow_900/`
and `build/handoff_900/` with `signoff/ofmt_900.toml`, so the two grades
never share a database. The clock periods of both grades are in
`constraints/grade.sdc`.

## Tools

The following tools must be installed. The sign-off command is required: only
its verdict SIGNOFF PASS counts as signed off.

| Tool | Use |
|---|---|
| `signoff` | block sign-off (function, logic, timing, layout, decks) |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | implementation flow |
| Yosys (with read_slang) | synthesis |
| Verilator, Icarus Verilog | bench and four-state simulation |
| KLayout | GDS |
| Python 3 | reference model and case generator |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog RTL, one module per file; `rtl/cells/` wraps the kit cells |
| `sim/` | simulation models of the macros and kit cells |
| `model/` | bit-exact reference model and case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | bench cases, four-state and scan simulations |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow configuration and Tcl stages |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |

The build folder `build/` is created by the flow and never committed.
