# Tideland-OFMT

Tideland-OFMT is the compressed-reference output formatter of a 4K video
decoder. It takes fixed-rate coded 4x4 blocks of 8-bit samples from the fetch
DMA over a 128-bit AXI4-Stream port, decodes them in four bit-plane engines,
restores tile order, and hands raster lines of 16 samples per beat to the
display engine. It is one flat block, `ofmt`, in ASAP7 at an 800 MHz main
clock, with two clocks divided on the block (clk_h at 400 MHz, clk_q at
200 MHz), a scan shift mode, and nine SRAM macros (a context RAM and an
eight-macro double-buffered row buffer).

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run F04 (commit 6a1f338), which
equals that of the signed-off run F07 but for one cell's threshold flavour:
the row buffer row flush with the north edge in facing pairs, the context
RAM at the west edge, the logic in the south band, and the signal wiring on
M3 to M7. It was made with `IMAGE_STYLE=routed IMAGE_RESOLUTION=0.4` by
`flow/image.tcl` from the final database.

**Sign-off.** `make signoff` ran end to end in a clean clone of commit
4947166, from an empty build folder (run F07, 66 min on 8 threads). The
sign-off command's verdict is SIGNOFF PASS: every check passed in modes
func and shift at SS, TT and FF, and the main figures lie within 2% of
`runs/signoff.csv`, which run F06 recorded. Every script of the project
passed too. The RTL is frozen at commit 14080cb (`runs/index.rst`,
section 4).

## Targets and results

The targets of the specification and the measured figures are listed below.
Each figure names its run (records in `runs/`). F07 is the `make signoff`
of commit 4947166 in a clean clone, whose figures equal those of run F06,
and S07 the sign-off function run at commit 54918f6.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | F07 | met |
| Row latency, bank free | <= 16 clk_q cycles | 10 | F07 | met |
| Setup, 5% OCV, both modes | >= 0 | +112.0 ps (func, SS) | F07 | met |
| Hold at SS and FF, both modes | >= 0 | func +6.9 ps, shift +1.6 ps (FF) | F07 | met |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +112.0 ps (clk to clk) at SS | F07 | met |
| clk insertion delay | <= 350 ps | 327.5 ps at SS, 211.9 ps at FF | F07 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 341.6 ps, clk_q 323.4 ps at SS | F07 | met |
| Skew within a domain, macros counted | <= 80 ps | 36.8 ps at SS, 37.3 ps at FF | F07 | met |
| Divided edge against coincident clk edge | <= 80 ps | -44.2 to +45.4 ps at SS | F07 | met |
| Signal slew | <= 0.32 ns | no pin over; 2 pins at up to 0.357 ns in F04 before the ECO stage | F07 | met |
| SLVT share of cells | <= 32% | 10.10% | F07 | met |
| Static IR drop per rail | <= 3% | 1.63%, feed points on M9 at 40 um | F07 | met |
| Starting utilization | 53% | 52.98% (53.47% with taps) | CI run at 52ccc8c | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.297 (203.0 x 156.6 um core) | CI run at 52ccc8c | met |
| Placed cells | about 48,000 | 47,529, ENGINES = 4 | F07 | met |
| DRC, LVS | clean | both pass | F07 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | F07 | met |
| Coverage, mutants | 90% lines and branches | lines 100%, branches 98.3%; mutants 29 of 30, 19 of 20 | F07, S07 | met |
| Power in the sustained workload | reported | 29.1 mW | F07 | - |

## Open items

`signoff/pending` is empty. The following points remain open or weak.

- Shift hold at FF is +1.6 ps and func hold at FF +6.9 ps: met, with little
  to spare.
- The hand-off Liberty views have arcs only for ports timed against clk.
  OpenSTA's `write_timing_model` writes none for ports on the generated
  clocks clk_h and clk_q.
- The flow's OpenSTA sessions pass no clock edge through an ICG whose SE is
  held at 1, so the shift stage lifts the case on `scan_en` to time the
  gated registers. The placed-database check still counts, rather than
  fails on, the registers that `check_setup` reports unclocked in mode
  shift. Sign-off's own constrained check passes.
- Mutants 12 (scan clock at the clk mux, not visible in an RTL run) and 90
  (engine flush in the loop control, not visible at the pins within the
  specified reset length) survive (`runs/m01_mutant_baseline.rst`).

## Test command

`make ci` runs what every landing is held to: the model's self-test, the
check that the bench cases regenerate unchanged, the four-state reset
simulation, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow from synthesis to global placement, early
sign-off of the placed database, and the floorplan and scan targets.
`.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every stage from a clean build folder to GDS and the
hand-off views, and runs the full sign-off with the project's own scripts
(scan shift, four-state reset, clock report and path groups in both modes,
SLVT share). It takes about 70 minutes on 8 threads and is not part of CI.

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
