..
   ===========================================================================
   p01_first_placement.rst : first floorplan and placement
   ===========================================================================

=================================
P01 First floorplan and placement
=================================

1. Floorplan size
=================

The first floorplan kept the plan's 10 um channels and 18 um side bands. The
row buffer row was then 173.76 um wide, and the aspect limit of 1.3 set the
height, so the starting utilization came out at 49.4% against the
specification's 53%. The channels between the facing macros of each pair were
narrowed to 9 um, the side bands held at 16 um so that no sliver rows form
beside the macros, and the height chosen for 53% on the rows that put the
flipped macros' M4 pins on tracks (a row count of 8k + 4).

The results are listed in the following table.

================== ======================== ========================
Item               Before                   After
================== ======================== ========================
Core (um)          209.952 x 163.080        202.176 x 158.760
Aspect ratio       1.287                    1.273
Channels           10 um                    9 um
Side bands         18.10 um                 16.21 um
Utilization        49.4%                    52.74% (53.23% with taps)
================== ======================== ========================

2. Placement
============

The run ``make place`` at ENGINES = 4, NUM_CORES = 8, from a clean build
folder (flow files of commit 6ab1fbd), gave the figures below. Timing is at
SS with 5% OCV, the uncertainties, ideal clocks and placement parasitics.

================== ======== ============ ======================= ======= =========
Stage              Cells    Area (um2)   WNS clk/clk_h/clk_q ps  TNS     Runtime
================== ======== ============ ======================= ======= =========
Synthesis          41,760   4,977.1      +505 / +772 / +899      0       1 min 48
Floorplan          41,787   5,342.0      +492 / +758 / +885      0       54 s
Global placement   39,667   5,195.6      +167 / +390 / +637      0       2 min 40
Legalized          39,724   5,209.4      +160 / +389 / +639      0       1 min 17
================== ======== ============ ======================= ======= =========

Global placement ended with an overflow of 0.099, and the congestion
estimate showed 274 overflowed tiles (0.26%). SLVT was 15.4% of the placed
cells. The eight scan chains hold 653, 646, 653, 647, 652, 646, 653 and 439
flops, on the clk_h, clk, clk_h, clk, clk_h, clk, clk_h and clk_q trees. The
placed database was identical over four runs at the same thread count.

3. Checks
=========

``make check-floorplan`` and ``make check-placed`` passed on this database.
Both were first run on a database with one macro moved, one pin on the west
side, one cell off its supply and one scan input cut, with an SDC missing the
pixel budgets and naming a port that does not exist. They reported 37 and 27
findings and failed. ``signoff run --early`` on the placed database gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Two weaknesses are open. In mode shift, OpenSTA leaves 2,280 endpoints behind
clock gates with the test enable held at 1 unclocked, so the placed-database
check counts them instead of failing, and a real unconstrained endpoint among
them would go unseen there (sign-off's own check times them). The logic packs
to the west and south at a placement density of 0.55, which leaves the
south-east corner of the south band empty.
