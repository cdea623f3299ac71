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

The picture shows the routed design of run F10 (commit 6ab7ba7), whose
final database equals that of the release run F11 bit for bit: the row
buffer row flush with the north edge in facing pairs, the context RAM at the
west edge, the logic in the south band, and the signal wiring on M3 to M7.
It was made with `IMAGE_STYLE=routed IMAGE_RESOLUTION=0.4` by
`flow/image.tcl` from the final database. The routed 900 MHz grade of run
F14 (commit 3a1f931), whose final database the release run F16 rebuilt, is
in `doc/images/layout_900.png`, made the same way, with the same outline,
floorplan and macro placement.

**Release 1.2 is not yet built.** It is to remove the hold buffers that
serve no requirement by fixing their causes (specification 15, records C01,
C02 and D1): hold is repaired one corner at a time, mode func no longer
times hold at the scan inputs, the chains are stitched in clock tree order,
the margins follow the measured error of each stage, and the last misses
are mended on the routed, extracted layout. The flow of commit a8af673
carries all of it. Its first full build of the 800 MHz grade (run F17, of
commit 5a253dd) had 1,707 hold buffers from the tree and 55 hold cells on
the routed layout, against 9,594 in release 1.1, and 42,760 placed cells,
and passed sign-off's slack, exceptions, constrained and clocks checks. But
it failed equivalence at three registers, because the new chain order moved
a port buffer that also drove functional loads. That is fixed and guarded
by a check in the flow, and no build with the fix has been routed yet. The
900 MHz build (F18) was stopped by the kernel for memory in its last
detailed route (`runs/f17_hold_release_attempt.rst`). The layout pictures
and the tables below are still those of release 1.1.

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
commit with an empty HOME. Later commits add records only. The RTL is
frozen at commit 14080cb (`runs/index.rst`, section 4).

## Targets and results, 800 MHz grade

The targets of the specification and the measured figures are listed below.
Each figure names its run (records in `runs/`). F10 is the `make signoff`
of commit 6ab7ba7 in a clean clone, whose final database, netlist and
parasitics the release run F11 rebuilt unchanged, so every F10 figure is
also F11's. S15 is the sign-off function run with the capture-mode bench
phase, and the CI run is that of commit 6ab7ba7 in a clean clone.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | F10 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | F10 | met |
| Setup, 5% OCV, both modes | >= 0 | +114.5 ps (func, SS) | F10 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func +18.1 ps, shift +17.4 ps (FF); +48.3 ps at SS | F10 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +114.5 ps at SS | F10 | met |
| clk insertion delay | <= 350 ps | 327.2 ps at SS, 211.7 ps at FF | F10 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 345.6 ps, clk_q 323.6 ps at SS | F10 | met |
| Skew within a domain, macros counted | <= 80 ps | 52.9 ps at SS, 39.1 ps at FF (clk_h, macro pins 20 to 40 ps early) | F10 | met |
| Divided edge against coincident clk edge | <= 80 ps | -48.9 to +49.2 ps at SS | F10 | met |
| Signal slew | <= 0.32 ns | no pin over; the ECO stage swapped the drivers of 5 pins | F10 | met |
| SLVT share of cells | <= 32% | 9.49% | F10 | met |
| Static IR drop per rail | <= 3% | 1.64%, feed points on M9 at 40 um | F10 | met |
| Outline at RTL freeze | die area <= 33,700 um2 | 33,675.4 um2 | F10 | met |
| Starting utilization | 53% | 52.90% (53.39% with taps) | CI, 6ab7ba7 | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.273 (202.2 x 158.8 um core) | CI, 6ab7ba7 | met |
| Placed cells | about 48,000 | 50,571, ENGINES = 4; 3,042 more than F07, nearly all hold and delay cells | F10 | met |
| DRC, LVS | clean | both pass | F10 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | F10 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | F10, S15 | met |
| Power in the sustained workload | reported | 29.2 mW | F10 | - |

Run F13 rebuilt this grade after the clock periods moved into
`constraints/grade.sdc`, and F15 at release 1.1. Both gave the final
database of F10 bit for bit (SHA-1 45bad627), so the figures above hold
unchanged.

## Targets and results, 900 MHz grade

The grade's limits are those of the 800 MHz grade at clock periods of
1.111, 2.222 and 4.444 ns, with setup uncertainty of 34, 67 and 134 ps
(`signoff/ofmt_900.limits.toml`). F14 is the grade's build with the clock
leaf stage, whose final database the release run F16 rebuilt; S24 is the
sign-off run with `--record` on it. Setup is at SS with the 5% OCV derate.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S24 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S24 | met |
| Setup, 5% OCV, both modes | >= 0 | +33.6 ps (func, clk to clk, SS) | F14, S24 | met |
| Hold, both modes, every corner | >= 10 ps margin over the 8 ps uncertainty | func and shift +14.1 ps (FF); +41.6 ps at SS | F14, S24 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +33.6 ps at SS | F14 | met |
| clk insertion delay | <= 350 ps | 330.0 ps at SS, 211.5 ps at FF, 252.0 ps at TT | F14 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 350.3 ps, clk_q 323.4 ps at SS | F14 | met |
| Skew within a domain, macros counted | <= 80 ps | 56.8 ps at SS, 44.9 ps at FF (clk_h, macro pins 30 to 42 ps early at SS) | F14 | met |
| Divided edge against coincident clk edge | <= 80 ps | -60.6 to +57.2 ps at SS, -40.1 to +43.0 ps at FF | F14 | met |
| Register clock slew at TT | <= 60 ps | 46.5 ps (69.1 ps before the clock leaf stage, F12) | F14, S24 | met |
| Signal slew | <= 0.32 ns | no pin over | S24 | met |
| SLVT share of cells | <= 32% | 9.40% | F14 | met |
| Static IR drop per rail | <= 3% | 1.79% VDD, 0.78% VSS | S24 | met |
| Outline | die area <= 33,700 um2 | 33,675.4 um2, the 800 MHz grade's | S24 | met |
| Placed cells | <= 96,000 (planned 48,000) | 50,977 | F14 | met |
| DRC, LVS, gate-level simulation, equivalence, crossings | pass | all pass | S24 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 99.3%; mutants 29 of 30, 19 of 20 | S24 | met |
| Hand-off models against the routed block | within 2 ps | 339 ports at SS and FF | F14 | met |
| Power in the sustained workload | reported | 31.1 mW | S24 | - |

The grade needed no change of RTL. Synthesis at 1,111 ps gave the 800 MHz
grade's netlist bit for bit, and the worst paths, the bit-plane loops of
the decode engines, closed by repair after the clock tree with the SLVT
share unchanged. The one miss of the first build was a clock leaf whose far
registers slewed 69 ps at TT on the routed wires; the routing stage now
splits such a leaf (records F12 and F14).

## Open items

`signoff/pending` is empty for both grades. The following points remain open
or weak. Those that concern the layout hold for both grades unless noted.

- Release 1.2 (specification 15) has no signed-off build. The flow of
  commit a8af673 has been run only up to the tree since its fix of the
  chain order, and F17's figures come from a netlist with that fault
  (`runs/f17_hold_release_attempt.rst`). `make hold-census` and
  `scripts/hold_calibration.tcl` measure a build's hold buffers and each
  stage's hold error against sign-off.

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
- The clk_q tree's worst clock-path slew is 136.5 ps at SS and 147.8 ps at
  FF at the input of one leaf buffer (`clkbuf_leaf_2_clk_q/A`). No limit
  applies there, and sign-off's clock slew at the registers passes.
- The placed-database gate accepts the second clock that OpenSTA's clock
  network gives the clk_core registers in mode shift only behind the clk
  mux instance `u_clocks.u_clk_mux.u_cell`, by name. A renamed mux makes the
  gate fail, not pass (`runs/g01_placed_gate.rst`).
- In capture mode (test_mode = 1, scan_en = 0) the crossings see no mid edge,
  so the clk and clk_h domains stay flushed and only the control port works
  (specification 7.5). A functional test at scan_clk cannot exercise the
  datapath.
- 900 MHz grade: the worst setup slack is +33.6 ps at SS, against +114.5 ps
  in the 800 MHz grade, and the worst hold +14.1 ps at FF, 4 ps above the
  margin. The timing models and integration figures of this grade have been
  compared with its routed block only (integration notes 10).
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
19 min (12 passed, commit a8af673).

`make signoff` rebuilds every stage from a clean build folder to GDS and the
hand-off views, and runs the full sign-off with the project's own scripts
(scan shift, the proof that every scan flop takes D in mode func
(`scripts/scan_select_proof.sh`), four-state reset, clock report at SS, TT
and FF and path
groups in both modes, SLVT share, and the comparison of each hand-off
timing model with the routed block). It took about 85 minutes on 8 threads
at release 1.1. The routed hold stage of commit a8af673 adds a second
detailed route of the whole layout, about 40 minutes in run F17, and the
machine's memory holds two such routes at once but not two sign-off runs
beside them. It is not part of CI. `make handoff` builds the views alone from the final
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
