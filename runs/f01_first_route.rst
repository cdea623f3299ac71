..
   ===========================================================================
   f01_first_route.rst : first pass through clock tree, routing and GDS
   ===========================================================================

===============================================
F01 First pass through clock tree, routing, GDS
===============================================

1. Run
======

Flow variant ``r2`` took the RTL of commit 15ac600 from synthesis to GDS
with ``make final FLOW_VARIANT=r2 NUM_CORES=6`` and the clock tree and
routing stages as they stood in the working tree at 12:03 on the day of the
run (committed later, with the changes listed in section 4). The stage times
were 5 min 11 s for the clock tree, 6 min 21 s for global routing and
46 min 35 s for detailed routing, out of about 70 minutes in all.

2. Figures of the flow
======================

The flow's own reports give the slack below, in ps, at the slow corner for
setup and at both corners for hold, with 5% OCV and the uncertainties.

============ ============ ============ ============ ============ ==========
Stage        Setup clk    Setup clk_h  Setup clk_q  Worst hold   Cells
============ ============ ============ ============ ============ ==========
Clock tree   +145.9       +185.6       +551.3       +2.1 (FF)    46,459
Global route +98.1        +107.9       +535.7       +14.9 (FF)   46,864
Final        +124.4       +115.1       +556.9       +0.3 (FF)    46,864
============ ============ ============ ============ ============ ==========

Global routing ended with no overflow. Detailed routing went from 11,918
violations after its first pass to 0 after its sixth. The flow's static IR
estimate gave a worst drop of 2.40% on VDD and 2.57% on VSS. Cell area was
5,764.6 um2 without taps, fill and macros.

3. Own checks
=============

The project's scripts were run on the final database with the flow's SPEF,
one corner a session. Insertion delay is from the ``clk`` pin, in ps.

========= ======= ================ ============== =========== ==============
Mode      Corner  clk insertion    clk_h          clk_q       Skew (max)
========= ======= ================ ============== =========== ==============
func      SS      389.0 to 416.9   408.3 to 448.3 374.1 to    40.0 (clk_h)
                                                  403.4
func      FF      232.0 to 262.6   245.0 to 286.7 230.9 to    41.7 (clk_h)
                                                  264.7
========= ======= ================ ============== =========== ==============

At SS the clk tree misses its 350 ps limit by 66.9 ps and the clk_h tree
its 420 ps limit by 28.3 ps. Both pass at FF, and skew passes everywhere
with the macro clock pins counted (the row buffer macros land between 9.5 ps
early and 7.5 ps late against the mean of the clk_h registers, the context
RAM 13.6 ps late). The crossing alignment passed at SS, with offsets from
-57.1 to +51.2 ps against the 80 ps limit. The divider flops see the clock
5.4 ps after the pin, so the whole insertion lies in the trees behind the
muxes and the delay cells that the tree step adds to align the three
domains.

The path groups passed at both corners, with a constrained path in every
one of the nine clock pairs and no exception among them. The worst setup at
SS is +124.4 ps (clk to clk) and the worst hold at FF +7.8 ps (clk_h to
clk_h). SLVT is 11.92% of the cells. The scan shift passed through all eight
chains (5,000 flops, 1,326 shift edges) with the divider held.

4. Faults found
===============

The final netlist could not be read by Yosys or Icarus, because the tree
step named a net exactly like a cell (``clock_delay4837``, ``macro_clock_0``
and others). The sign-off logic checks failed with

.. code-block:: text

   ERROR: Cannot add cell `\clock_delay4837' because a signal with the same
   name was already created

The flow now gives every net that it creates a ``_net`` suffix. For this
database, a one-off step renamed the 16 clashing nets in the final database
and wrote the netlist again, so that the checks below could run. The
renaming changes no connection.

5. Sign-off checks
==================

The sign-off command was run on this database in groups, each with its own
output folder, and gave the results below.

================================ =============================================
Checks                           Result
================================ =============================================
size, structure, equiv,          PASS
crossings, rtl
gatesim                          PASS, 22 of 22 on the synthesized and the
                                 final netlist
drc, lvs                         PASS (DRC 652 s)
placement, grid, macros,         PASS; power 28.97 mW in the workload, wire
routing, power, ir               length 315,350 um
corners, parasitics, sdc,        PASS
constrained, exceptions
slack                            FAIL: setup +124.4 ps; hold in mode shift
                                 -142.9 ps at SS from scan_in[5] to the first
                                 flop of its chain, 277 endpoints
clocks                           FAIL: the divider flops hang on the clk pin
                                 with no tree, and as the port registers of
                                 div_align they sit 370 ps from the mean clk
                                 arrival at SS (limit 62.5 ps); clock pin slew
                                 62.3 ps at TT on 14 pins (limit 60 ps)
electrical                       FAIL: 323 pins over the 0.32 ns slew limit
                                 at SS on the scan enable tree, worst
                                 0.401 ns; ten ports with no buffer
antenna                          not applicable, the kit has no antenna rules
================================ =============================================

The groups lock, goals and record need a complete run with the bench. Lock
passed alone. The misses stand in ``signoff/pending`` with these figures. The
folder ``runs/f01/`` keeps short excerpts of the reports: the clock report
in each mode and corner, the path groups at SS and FF, and the verdict lines
of the sign-off groups.

6. Next run
===========

The causes point at three changes for the next pass. The flow repairs hold
in mode shift as well as in func and buffers the scan enable net to the slew
limit. A capture register of ``div_align`` moves onto the clk tree ahead of
the divider, with a clock buffer between the pin and the divider flops,
which changes the alignment edge of specification section 6.2 by one clk
cycle. The clk and clk_h trees must lose 67 ps and 28 ps of insertion delay at
SS, with the three domains still aligned within 80 ps.
