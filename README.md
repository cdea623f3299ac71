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

The picture shows the routed design of run F01 (the first routed pass, same RTL): the row buffer row flush with
the north edge in facing pairs, the context RAM at the west edge, the logic
in the south band, and the signal wiring on M3 to M7. It was made with
`IMAGE_STYLE=routed IMAGE_RESOLUTION=0.4` by `flow/image.tcl` from the final
database.

**The design is not signed off.** The RTL, bench, constraints and the flow
from synthesis to GDS are in place, and `make signoff` has run end to end
from an empty build folder (run F02, files of commit a182be2). Its verdict is
SIGNOFF FAIL: hold in mode shift, the divider flops as the port registers of
`div_align`, one clock pin's slew at TT and 9 pins over the slew limit are
open, each listed with its figure in `signoff/pending`. Every other check of
the sign-off command and every script of the project passes.

## Targets and results

The targets of the specification and the measured figures are listed below.
Each figure names its run (records in `runs/`) and the commit it came from.
F02 is the `make signoff` run with the files of commit a182be2 (RTL of
commit 15ac600); S04 is the sign-off function run at commit b03e30e.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output throughput, sustained workload | >= 15,840 samples per 1,000 clk_q cycles | 16,000 | S04, RTL | met at RTL |
| Row latency, bank free | <= 16 clk_q cycles | 10 | S04, RTL | met at RTL |
| Setup, 5% OCV, both modes | >= 0 | +93.4 ps (func, SS) | F02 | met |
| Hold at SS and FF, both modes | >= 0 | func +7.5 ps (FF); shift -80.6 ps (SS), -48.5 ps (FF) | F02 | **missed in shift** |
| Every clock pair timed, no false path | all nine pairs | all nine constrained, worst setup +93.4 ps (clk to clk_h) at SS | F02 | met |
| clk insertion delay | <= 350 ps | 329.0 ps at SS, 208.4 ps at FF | F02 | met |
| clk_h, clk_q insertion through the divider | <= 420 ps | clk_h 373.7 ps, clk_q 339.3 ps at SS | F02 | met |
| Skew within a domain, macros counted | <= 80 ps | 47.6 ps at SS, 50.1 ps at FF | F02 | met |
| Divided edge against coincident clk edge | <= 80 ps | -51.3 to +73.7 ps at SS | F02 | met |
| SLVT share of cells | <= 32% | 11.82% | F02 | met |
| Static IR drop per rail | <= 3% | 1.65%, feed points on M9 at 40 um | F02 | met |
| Starting utilization | 53% | 52.98% (53.47% with taps) | CI run at 52ccc8c | met |
| Aspect ratio | 1:1 to 1.3:1 | 1.297 (203.0 x 156.6 um core) | CI run at 52ccc8c | met |
| Placed cells | about 48,000 | 47,758 after routing, ENGINES = 4 | F02 | met |
| DRC, LVS | clean | both pass | F02 | met |
| Gate-level simulation, equivalence, crossings | pass | all pass | F02 | met |
| Power in the sustained workload | reported | 29.2 mW | F02 | - |

## Test command

`make ci` runs what every landing is held to: the model's self-test, the
check that the bench cases regenerate unchanged, the four-state reset
simulation, the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow from synthesis to global placement, early
sign-off of the placed database, and the floorplan and scan targets.
`.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every stage from a clean build folder to GDS and runs
the full sign-off with the project's own scripts. It takes hours and is not
part of CI.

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
