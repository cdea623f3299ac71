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
beside it (specification 14). Release 1.3 signs off the 800 MHz grade of the
current RTL; the 900 MHz grade's build of the same commit misses one
sign-off item (below), and its last release stays 1.2.

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run F35 (800 MHz grade, commit
75d8216): the row buffer row flush with the north edge in facing pairs, the
context RAM at the west edge, the logic in the south band, and the signal
wiring on M3 to M7. It was made with `IMAGE_STYLE=routed
IMAGE_RESOLUTION=0.4` by `flow/image.tcl` from the final database. The
routed 900 MHz grade of run F36 (same commit) is in
`doc/images/layout_900.png`, made the same way, with the same outline,
floorplan, macro placement and pins.

**Release 1.3 is commit 75d8216, 800 MHz grade** (record F35). Both grades
were built by `make signoff` in clean clones of that commit, from empty
build folders, side by side (runs F35 and F36):

- 800 MHz grade (F35): SIGNOFF PASS with 29 checks in modes func and shift
  at SS, TT and FF, the 10 ps hold margin and the record included (run
  S64), and all 16 scripts of the project passed. `signoff run --release`
  on F35 gave SIGNOFF PASS with 29 checks and nothing pending (run S66).
- 900 MHz grade (F36): not signed off. Sign-off (run S65) failed the
  electrical check on one pin: `_55789_/B` slews 0.3229 ns at SS against
  the 0.32 ns limit, in both modes, on a net that an OR5x1 SLVT cell drives
  over about 81 um. The slew stage after the detailed route reports that
  driver as over the limit with no faster flavour and leaves it; in run F30
  the fresh route of the routed hold stage happened to bring the pin under
  the limit, in F36 it did not. The hold goal now passes: +11.42 ps at FF
  in both modes (+9.72 ps in F30), so the goals check failed only on the
  then-listed pending row of that goal, which is now dropped. Every other
  check, the record and all 16 scripts of the project passed. The two slew
  items stand in `signoff/pending` (run S67: electrical OPEN on them
  alone); `--release` was not run on F36.

Release 1.3 holds the RTL of commit dfc3bdc, which mends two faults of the
status registers of release 1.2: SURFACES counts a surface whose last
output beat is taken as a reset of clk or clk_q alone begins, and
STATUS.BUSY stays 1 while a tile enters the row buffer (interface
specification 6; the bench tests both, record F25). Its flow gives a macro
clock pin that the tree stage puts more than 40 ps ahead of the clk_h
registers a delay cell (specification 12, record F29), reads each mode's
port budgets in the routed hold stage as sign-off does, and ends with a
trim stage for endpoints under 10.1 ps (specification 15.3, record F31).

CI passed on a clean checkout of commit 75d8216 in 27 min (1,636 s).

Releases, each with its record in `runs/`:

- Release 1.3, commit 75d8216 (record F35), 800 MHz grade only: the
  mended status registers, the macro clock pins within the tree plan's
  lead, and the routed hold stage's port budgets as sign-off reads them
  (runs F35, S64, S66).
- Release 1.2, commit ae27615 (record F23), the last release of the
  900 MHz grade: hold repaired at its causes (specification 15), the hold buffers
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
Each figure names its run (records in `runs/`). F35 is this grade's build
of release 1.3 by `make signoff` in a clean clone (record F35), S64 the
sign-off inside it, with the project's scripts beside it, and S66 `signoff
run --release` on the same build. The CI run is that of commit 56affe1,
whose flow up to global placement equals 75d8216's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S64 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S64 | met |
| Setup, 5% OCV, both modes | >= 0 | +135.1 ps (func, SS) | S64 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +11.6 ps, shift +11.6 ps (FF); +27.8 ps at SS | S64 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +135.1 ps at SS; hold cut only at the SI pins in mode func (specification 15.2) | S64 | met |
| clk insertion delay | <= 350 ps | 322.3 ps at SS, 213.2 ps at FF | F35 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 352.9 ps, clk_q 348.3 ps at SS | F35 | met |
| Skew within a domain, macros counted | <= 80 ps | 55.6 ps at SS, 43.3 ps at FF (clk_h, macro pins 14 to 35 ps early at SS) | F35 | met |
| Divided edge against coincident clk edge | <= 80 ps | -0.2 to +43.1 ps at SS, -11.6 to +33.7 ps at FF | F35 | met |
| Register clock slew at TT | <= 60 ps | 42.0 ps | S64 | met |
| Signal slew | <= 0.32 ns | no pin over | S64 | met |
| SLVT share of cells | <= 32% | 14.29% | F35 | met |
| Static IR drop per rail | <= 3% | 1.64% VDD, feed points on M9 at 40 um | S64 | met |
| Outline at RTL freeze | die area <= 33,700 um2 | 33,675.4 um2 | S64 | met |
| Starting utilization | 53% | 52.81% (53.29% with taps) | CI, 56affe1 | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.273 (202.2 x 158.8 um core) | CI, 56affe1 | met |
| Placed cells | about 42,100 (specification 10, corrected from 48,000) | 42,225, ENGINES = 4, of them 1,396 hold buffers (9,594 in release 1.1) | F35 | met |
| Hold buffers | at most half of release 1.1's 9,594 | 1,396 (101.8 um2), 15% | F35 | met |
| DRC, LVS | clean | both pass | S64 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | S64 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S64 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | F35 | met |
| Power in the sustained workload | reported | 29.1 mW (29.1 mW in release 1.2) | S64 | - |

Release 1.2's figures of this grade are those of run F21, rebuilt by F23.
The table of the mended RTL's layout against them, with hold slack at every
mode and corner, is in `runs/f25_status_mend.rst` (run F25, whose layout
F27 repeats), F29's against F27's in `runs/f29_macro_clock_lead.rst`,
F35's against F29's in `runs/f35_release_1_3.rst`, and
release 1.1's against release 1.2's in `runs/f19_release_1_2.rst`.

## Targets and results, 900 MHz grade

The grade's limits are those of the 800 MHz grade at clock periods of
1.111, 2.222 and 4.444 ns, with setup uncertainty of 34, 67 and 134 ps
(`signoff/ofmt_900.limits.toml`). F36 is the grade's build of commit
75d8216 by `make signoff` in a clean clone (record F35), and S65 the
sign-off inside it, with the project's scripts beside it. Setup is at SS
with the 5% OCV derate. Release 1.2's figures of the grade (run F22) and
those of run F30 stand beside F36's in records F29 and F35.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S65 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S65 | met |
| Setup, 5% OCV, both modes | >= 0 | +51.6 ps (func, SS) | S65 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +11.4 ps, shift +11.4 ps (FF); +33.9 ps at SS | S65 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +51.6 ps at SS; hold cut only at the SI pins in mode func | S65 | met |
| clk insertion delay | <= 350 ps | 324.4 ps at SS, 218.3 ps at FF, 254.2 ps at TT | F36 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 356.0 ps, clk_q 324.6 ps at SS | F36 | met |
| Skew within a domain, macros counted | <= 80 ps | 54.5 ps at SS, 53.7 ps at FF (clk_h) | F36 | met |
| Divided edge against coincident clk edge | <= 80 ps | -0.5 to +65.7 ps at SS, -11.7 to +55.4 ps at FF | F36 | met |
| Register clock slew at TT | <= 60 ps | 44.5 ps | S65 | met |
| Signal slew | <= 0.32 ns | one pin over at SS in both modes, `_55789_/B` at 0.3229 ns | S65 | missed |
| SLVT share of cells | <= 32% | 14.05% | F36 | met |
| Static IR drop per rail | <= 3% | 1.79% VDD | S65 | met |
| Outline | die area <= 33,700 um2 | 33,675.4 um2, the 800 MHz grade's | S65 | met |
| Placed cells | <= 96,000 (planned about 42,700 in this grade) | 43,030, of them 2,097 hold buffers (9,868 in release 1.1) | F36 | met |
| Hold buffers | at most half of release 1.1's 9,868 | 2,097 (152.9 um2), 21% | F36 | met |
| DRC, LVS, gate-level simulation, equivalence, crossings | pass | all pass | S65 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S65 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | F36 | met |
| Power in the sustained workload | reported | 31.1 mW (31.0 mW in release 1.2) | S65 | - |

The grade needs no change of RTL. Synthesis at 1,111 ps gives the 800 MHz
grade's netlist bit for bit, and the worst paths, the bit-plane loops of
the decode engines, close by repair after the clock tree. The routing stage
splits a clock leaf whose register clock pins slew over 55 ps at TT on the
routed wires (records F12 and F14): F36 split one, of engine 0's gated
clock. The grade's tree leaves the registers of its western branches far
behind the level that the macro clock buffers hang on, so the tree stage
gives all nine macro clock pins a delay cell (specification 12), which
keeps the clk_h skew with the macros at 54.5 ps at SS (F36). The sign-off
command's clock checks count registers only; the skew target is judged by
the project's clock report.

## Open items

`signoff/pending` lists the 900 MHz grade's two signal slew items (record
F35); nothing is pending for the 800 MHz grade. The following points remain
open or weak. Those that concern the layout hold for both grades unless
noted.

- The 900 MHz grade of the current RTL is not signed off (run S65, record
  F35). The slew stage after the detailed route (`flow/eco.tcl`) swaps a
  driver over the limit to its SLVT flavour and changes no wire; a driver
  that is SLVT already is reported (`eco.rpt`: `_55788_
  (OR5x1_ASAP7_75t_SL) has no faster flavour`) and left over the limit,
  and no later stage checks signal slew, although the routed hold stage
  routes the whole layout afresh. The same driver was reported in run F30,
  whose route happened to bring it under the limit. A probe on F36's
  final database (run D7) gave 190.9 ps at the pin with OR5x2 SLVT in
  place of the driver, with no wire changed (record F35, section 4). The
  next work is a slew repair that upsizes such drivers and that the later
  stages keep, with a slew check after the routed hold stage, then `make
  signoff` of both grades in clean clones and `--release` on both builds.
- Hold room above the 10 ps margin is 1.6 ps in the 800 MHz grade (F35) and
  1.4 ps in the 900 MHz grade (F36), at FF in both modes; the worst path of
  each ends at a row buffer macro's write data pin, an estimate.
- F35's global route database differs from F29's in 868 bytes although
  the stage's inputs and its log's figures are the same, so the 800 MHz
  grade's layout from there on is not repeated exactly from run to run;
  F36 repeated F30 byte for byte up to the clock leaf stage. The cause was
  not traced.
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
- The clk_q tree's worst clock-path slew is 126.5 ps at SS and 135.8 ps at
  FF at the input of one leaf buffer (`clkbuf_leaf_4_clk_q/A`, run F35),
  and in run F36 132.1 ps at SS and 142.4 ps at FF
  (`clkbuf_leaf_1_clk_q/A`), with the clk_h tree's 123.6 ps at SS and
  125.7 ps at FF (`clkbuf_leaf_8_clk_h/A`). No limit applies there, and sign-off's clock
  slew at the registers passes.
- The placed-database gate accepts the second clock that OpenSTA's clock
  network gives the clk_core registers in mode shift only behind the clk
  mux instance `u_clocks.u_clk_mux.u_cell`, by name. A renamed mux makes the
  gate fail, not pass (`runs/g01_placed_gate.rst`).
- In capture mode (test_mode = 1, scan_en = 0) the crossings see no mid edge,
  so the clk and clk_h domains stay flushed and only the control port works
  (specification 7.5). A functional test at scan_clk cannot exercise the
  datapath.
- 900 MHz grade: the worst setup slack is +51.6 ps at SS (run F36), against
  +135.1 ps in the 800 MHz grade (run F35). The timing models and
  integration figures of this grade have been compared with its routed
  block only (integration notes 10).
- The clock leaf split routes the changed nets with a full detailed route
  of the routed database, which starts from about 170 markers that the
  change does not cause and cleared them in four iterations (19 min) in run
  F14; the whole stage took 51 min in run F36. The routed hold stage takes
  out every wire and routes the layout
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
56affe1). On a clean checkout of commit 75d8216 it passed in 27 min.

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
GDS, and the whole `make signoff` of F29 4 h 52 min. In runs F35 and F36
they took 3 h 44 min and 4 h 38 min to GDS, each detailed route of the
whole layout 1 h 22 min to 1 h 36 min with its stage, and the whole `make
signoff` of F35 4 h 32 min. The machine's memory (47 GB) holds two detailed routes or two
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
