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
beside it (specification 14). It was last signed off at release 1.2; no
build of the current flow is signed off in the 900 MHz grade (below).

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run F29 (800 MHz grade, commit
d275c95): the row buffer row flush with the north edge in facing pairs, the
context RAM at the west edge, the logic in the south band, and the signal
wiring on M3 to M7. It was made with `IMAGE_STYLE=routed
IMAGE_RESOLUTION=0.4` by `flow/image.tcl` from the final database. The
routed 900 MHz grade of run F30 (same commit) is in
`doc/images/layout_900.png`, made the same way, with the same outline,
floorplan, macro placement and pins.

**No release holds the current RTL yet.** Commit dfc3bdc mends two faults
of the status registers: SURFACES counts a surface whose last output beat
is taken as a reset of clk or clk_q alone begins, and STATUS.BUSY stays 1
while a tile enters the row buffer (interface specification 6). The bench
tests both (record F25). Commit d275c95 gives a macro clock pin that the
tree stage puts more than 40 ps ahead of the clk_h registers a delay cell
(specification 12). Both grades of that commit were built by `make
signoff` in clean clones, from empty build folders, side by side (runs F29
and F30, record F29):

- 800 MHz grade (F29): SIGNOFF PASS with 29 checks in modes func and shift
  at SS, TT and FF, the 10 ps hold margin and the record included (run
  S57), and all 16 scripts of the project passed. `signoff run --release`
  on F29 at commit 19da003 gave SIGNOFF PASS with 29 checks, the record
  included, and nothing pending (run S59). This grade meets every target.
- 900 MHz grade (F30): the clk_h skew with the macros counted fell from
  82.7 ps (run F28) to 53.5 ps at SS, and the project's clock report
  passes. The sign-off command failed one goal (run S58): the hold slack
  in mode shift at FF is +9.72 ps, 0.28 ps short of the 10 ps margin, at
  `u_regs.height_reg[8]` from the port `s_axil_wdata[8]`. Every other
  check, the record and all 16 scripts of the project passed.

The cause of F30's miss is the routed hold stage's view of the port
budgets, not its detailed route (record F31): it read the SDC before the
parasitics and, in mode shift, with `scan_en` held at 1, so its reference
register lay 4.8 ps later than sign-off's and it read that path at
+14.56 ps. Commit f401b76 reads each mode's SDC as sign-off does
(`flow/budgets.tcl`), and commit 4d29047 adds a trim stage after the routed
hold stage, which since commit 3cc413a gives delay cells only to endpoints
under 10.1 ps. These were judged by stage restarts on copies of F29's and
F30's builds, not by `make signoff` from empty build folders:

- F31 (900 MHz, the trim on F30 at 11 ps): the six tester-input misses
  were mended, but the trim's route moved a clock leaf and sign-off failed
  the hold goal at +9.742 ps in mode func at FF (run S62). Not signed off.
- F32 (800 MHz, the trim on F29): no change to the layout; SIGNOFF PASS
  and 17 of 17 project checks at commit 4d29047 (run S61).
- F33 (900 MHz, the routed hold stage with the new view, from F30's clock
  leaf database): the trim found nothing. Sign-off's parasitics and slack
  checks alone (run S63) give hold +11.42 ps at FF in both modes and setup
  +51.6 ps at SS; the goals check could not judge the other figures there,
  and DRC, LVS, the record and the project's scripts were not run, so this
  is no sign-off.
- F34 (800 MHz, the same from F29's): stopped unfinished.

The tables below stay those of F29 and F30, the last builds by `make
signoff`. Neither grade of the current flow has been built that way, so
`signoff/pending` keeps the 900 MHz grade's hold goal.

CI passed in a clean clone of commit 56affe1 with an empty HOME (12
passed, 28 min); the flow that CI runs, up to global placement, is the
same at commit d275c95.

Releases, each with its record in `runs/`:

- Release 1.2, commit ae27615 (record F23), the last release of both
  grades: hold repaired at its causes (specification 15), the hold buffers
  cut from 9,594 to 1,764 (800 MHz) and from 9,868 to 1,238 (900 MHz);
  `make signoff` of both grades in clean clones of the release commit and
  `--release` passed (runs F23, F24, S43 to S46). Its RTL has the two
  status faults that dfc3bdc mends.
- Release 1.1, commit 7c8f621 (record F16): adds the 900 MHz grade (runs
  F15, F16, S27, S29).
- Release 1.0, commit 7514369 (record F11): the 800 MHz grade (runs F11,
  S22).

The RTL was frozen at commit 14080cb and changed at dfc3bdc
(`runs/index.rst`, section 4).

## Targets and results, 800 MHz grade

The targets of the specification and the measured figures are listed below.
Each figure names its run (records in `runs/`). F29 is this grade's build
of commit d275c95 by `make signoff` in a clean clone (record F29), S57 the
sign-off inside it, with the project's scripts beside it, and S59 `signoff
run --release` on the same build. The CI run is that of commit 56affe1,
whose flow up to global placement equals d275c95's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S57 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S57 | met |
| Setup, 5% OCV, both modes | >= 0 | +139.6 ps (func, SS) | S57 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +11.2 ps, shift +11.5 ps (FF); +28.3 ps at SS | S57 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +139.6 ps at SS; hold cut only at the SI pins in mode func (specification 15.2) | S57 | met |
| clk insertion delay | <= 350 ps | 321.3 ps at SS, 210.4 ps at FF | F29 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 354.7 ps, clk_q 347.6 ps at SS | F29 | met |
| Skew within a domain, macros counted | <= 80 ps | 57.1 ps at SS, 45.4 ps at FF (clk_h, macro pins 14 to 35 ps early at SS) | F29 | met |
| Divided edge against coincident clk edge | <= 80 ps | +1.0 to +45.2 ps at SS, -8.6 to +34.8 ps at FF | F29 | met |
| Register clock slew at TT | <= 60 ps | 42.5 ps | S57 | met |
| Signal slew | <= 0.32 ns | no pin over | S57 | met |
| SLVT share of cells | <= 32% | 14.30% | F29 | met |
| Static IR drop per rail | <= 3% | 1.64% VDD, feed points on M9 at 40 um | S57 | met |
| Outline at RTL freeze | die area <= 33,700 um2 | 33,675.4 um2 | S57 | met |
| Starting utilization | 53% | 52.81% (53.29% with taps) | CI, 56affe1 | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.273 (202.2 x 158.8 um core) | CI, 56affe1 | met |
| Placed cells | about 42,100 (specification 10, corrected from 48,000) | 42,224, ENGINES = 4, of them 1,395 hold buffers (9,594 in release 1.1) | F29 | met |
| Hold buffers | at most half of release 1.1's 9,594 | 1,395 (101.7 um2), 15% | F29 | met |
| DRC, LVS | clean | both pass | S57 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | S57 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S57 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | F29 | met |
| Power in the sustained workload | reported | 29.1 mW (29.1 mW in release 1.2) | S57 | - |

Release 1.2's figures of this grade are those of run F21, rebuilt by F23.
The table of the mended RTL's layout against them, with hold slack at every
mode and corner, is in `runs/f25_status_mend.rst` (run F25, whose layout
F27 repeats), F29's against F27's in `runs/f29_macro_clock_lead.rst`, and
release 1.1's against release 1.2's in `runs/f19_release_1_2.rst`.

## Targets and results, 900 MHz grade

The grade's limits are those of the 800 MHz grade at clock periods of
1.111, 2.222 and 4.444 ns, with setup uncertainty of 34, 67 and 134 ps
(`signoff/ofmt_900.limits.toml`). F30 is the grade's build of commit
d275c95 by `make signoff` in a clean clone (record F29), and S58 the
sign-off inside it, with the project's scripts beside it. Setup is at SS
with the 5% OCV derate. Release 1.2's figures of the grade (run F22) and
those of run F28 stand beside F30's in record F29.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S58 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S58 | met |
| Setup, 5% OCV, both modes | >= 0 | +55.2 ps (func, SS) | S58 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +11.5 ps, shift +9.7 ps (FF); +34.0 ps at SS | S58 | missed |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +55.2 ps at SS; hold cut only at the SI pins in mode func | S58 | met |
| clk insertion delay | <= 350 ps | 323.9 ps at SS, 218.0 ps at FF, 253.8 ps at TT | F30 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 354.8 ps, clk_q 321.9 ps at SS | F30 | met |
| Skew within a domain, macros counted | <= 80 ps | 53.5 ps at SS, 52.4 ps at FF (clk_h) | F30 | met |
| Divided edge against coincident clk edge | <= 80 ps | -53.4 to +63.9 ps at SS, -38.4 to +53.4 ps at FF | F30 | met |
| Register clock slew at TT | <= 60 ps | 46.6 ps | S58 | met |
| Signal slew | <= 0.32 ns | no pin over | S58 | met |
| SLVT share of cells | <= 32% | 14.05% | F30 | met |
| Static IR drop per rail | <= 3% | 1.79% VDD | S58 | met |
| Outline | die area <= 33,700 um2 | 33,675.4 um2, the 800 MHz grade's | S58 | met |
| Placed cells | <= 96,000 (planned about 42,700 in this grade) | 43,019, of them 2,086 hold buffers (9,868 in release 1.1) | F30 | met |
| Hold buffers | at most half of release 1.1's 9,868 | 2,086 (152.1 um2), 21% | F30 | met |
| DRC, LVS, gate-level simulation, equivalence, crossings | pass | all pass | S58 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S58 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | F30 | met |
| Power in the sustained workload | reported | 31.1 mW (31.0 mW in release 1.2) | S58 | - |

The grade needs no change of RTL. Synthesis at 1,111 ps gives the 800 MHz
grade's netlist bit for bit, and the worst paths, the bit-plane loops of
the decode engines, close by repair after the clock tree. The routing stage
splits a clock leaf whose register clock pins slew over 55 ps at TT on the
routed wires (records F12 and F14): F30 split one, of engine 0's gated
clock. The grade's tree leaves the registers of its western branches far
behind the level that the macro clock buffers hang on, so the tree stage
gives all nine macro clock pins a delay cell (specification 12), which
keeps the clk_h skew with the macros at 53.5 ps at SS. The sign-off
command's clock checks count registers only; the skew target is judged by
the project's clock report.

## Open items

`signoff/pending` lists the 900 MHz grade's hold goal (record F31); nothing
is pending for the 800 MHz grade. The following points remain open or
weak. Those that concern the layout hold for both grades unless noted.

- The 900 MHz grade is not signed off at the current flow (record F31).
  The next work is `make signoff NUM_CORES=8` and `make signoff GRADE=900
  NUM_CORES=8` in clean clones of the current commit, then `--release` on
  both builds. The 800 MHz grade keeps 1.2 ps above the hold margin in mode
  func at FF (run F29).
- Any detailed route of a routed database here, the clock leaf split, the
  routed hold stage and the trim, starts from about 178 markers on M1 and
  M2 that the edit does not cause, and the nets that the router routes
  again to clear them move endpoints by a few ps (2.4 ps at a clock leaf in
  run F31). The cause of the markers was not traced.
- The tree stage's hold sessions and the hand-off SDC of mode shift still
  set the port budgets with `scan_en` held at 1; the hand-off SDC's
  reference register in mode shift differs from sign-off's (record F31,
  section 6).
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
- The clk_q tree's worst clock-path slew is 126.4 ps at SS and 135.7 ps at
  FF at the input of one leaf buffer (`clkbuf_leaf_4_clk_q/A`, run F29),
  and in run F30 the clk_h tree's is 123.2 ps at SS and 125.3 ps at FF
  (`clkbuf_leaf_8_clk_h/A`). No limit applies there, and sign-off's clock
  slew at the registers passes.
- The placed-database gate accepts the second clock that OpenSTA's clock
  network gives the clk_core registers in mode shift only behind the clk
  mux instance `u_clocks.u_clk_mux.u_cell`, by name. A renamed mux makes the
  gate fail, not pass (`runs/g01_placed_gate.rst`).
- In capture mode (test_mode = 1, scan_en = 0) the crossings see no mid edge,
  so the clk and clk_h domains stay flushed and only the control port works
  (specification 7.5). A functional test at scan_clk cannot exercise the
  datapath.
- 900 MHz grade: the worst setup slack is +55.2 ps at SS (run F30), against
  +139.6 ps in the 800 MHz grade (run F29). The timing models and
  integration figures of this grade have been compared with its routed
  block only (integration notes 10).
- The clock leaf split routes the changed nets with a full detailed route
  of the routed database, which starts from about 170 markers that the
  change does not cause and cleared them in four iterations (19 min) in run
  F14; the whole stage took 58 min in run F30. The routed hold stage takes out every wire and routes the layout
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
23 min (12 passed, commit 7a2e49e), and in 28 min (12 passed, commit
56affe1).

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
scripts take about 38 minutes more. In runs F27 and F28 the same steps
took 3 h 29 min and 4 h 16 min to GDS, each detailed route of the whole
layout 1 h 20 min to 1 h 23 min, and the whole `make signoff` of F27
4 h 14 min. In runs F29 and F30 they took 3 h 57 min and 4 h 59 min to
GDS, each detailed route 1 h 27 min to 1 h 34 min, and the whole `make
signoff` of F29 4 h 52 min. The machine's memory (47 GB) holds two detailed routes or two
sign-off runs at once, or one of each, but not a detailed route beside two
sign-off runs (run F26) nor four sign-off runs. It is not part of CI. `make handoff` builds the views alone from the final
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
