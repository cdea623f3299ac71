..
   ===========================================================================
   f12_900_first.rst : first build of the 900 MHz grade
   ===========================================================================

=======================================
F12 First build of the 900 MHz grade
=======================================

1. Run
======

``make GRADE=900`` built the grade from synthesis to GDS and the hand-off
views, on 8 threads, with the flow files of commit 8187b96 (constraints from
``constraints/grade.sdc``, no other change of the flow). Synthesis at the
1,111 ps period gave the same netlist as the 800 MHz grade, bit for bit.
The timing plan of specification 14 was judged at each stage before routing
went on. Setup is at SS in mode func, hold at FF, both as the flow's own
report gives them with both corners in one session.

=================== ========= ======== =========== =========== ======== ========
Stage               clk setup clk_h    clk_q setup Hold (FF)   Overflow Cells
                              setup
=================== ========= ======== =========== =========== ======== ========
Legalized placement +68.1     \-       \-          \-          \-       \-
Clock tree          +50.4     +142.5   +354.2      +19.2       \-       48,842
Global route        +6.0      +112.6   +338.7      +20.0       0        50,976
Final               +34.7     +129.3   +365.9      +2.5        \-       50,976
=================== ========= ======== =========== =========== ======== ========

The placement figure is with ideal clocks, from ``g_engine[3]``'s plane
loop. Repair after the tree found no setup path to mend, and the global
route stayed above the routing gate of -20 ps, so detailed routing went
ahead. As on the 800 MHz grade, the flow's two-corner session reads clk_h
hold at FF lower than sign-off does.

2. Sign-off
===========

``signoff run signoff/ofmt_900.toml --record`` on the final database (run
S23) passed every check but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 229 s
   FAIL  clocks       14 of 16 items passed, 563 s
           fail slew/func/TT: 69.133 ps (at most 60), g_engine[3].u_engine.insignificant[15]$_SDFFE_PP1P_/CLK; 8 of 5009 pins over
           fail slew/shift/TT: 69.133 ps (at most 60), g_engine[3].u_engine.insignificant[15]$_SDFFE_PP1P_/CLK; 8 of 5009 pins over
   PASS  drc          3 of 3 items passed, 757 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.03472 hold_slack_ns=0.015029 ...
   SIGNOFF FAIL ofmt_900 (not signed off): 27 passed; failed: clocks

The project's path groups on the same database, with sign-off's
parasitics, one corner a session:

.. code-block:: text

   Path groups, mode func_900, corner SS, worst slack (ps)
   launch capture  setup WNS endpoints   hold WNS endpoints
   clk    clk           34.7      3887       45.0      3887
   clk    clk_h        185.6      1312      174.3      1312
   clk    clk_q        420.1         4      245.8         4
   clk_h  clk          146.8       907       73.1       907
   clk_h  clk_h        348.7      6402       46.5      6402
   clk_h  clk_q       1293.0       165      206.3       165
   clk_q  clk          759.1         2      149.6         2
   clk_q  clk_h       1577.7        84      180.8        84
   clk_q  clk_q        821.4      1011       44.3      1011

   Path groups, mode func_900, corner FF: worst hold clk_h to clk_h +15.0 ps,
   clk to clk +17.6 ps
   Path groups, mode shift, corner FF: worst hold scan_clk to scan_clk +15.0 ps

Setup came out 55 ps better than the estimate of specification 14.2 on clk
to clk, because the grade's repair and placement work at the faster clock.

3. Clock pin slew
=================

All eight pins over the limit hang on one leaf,
``clknet_leaf_6_g_engine[3].u_engine.engine_clk``: 30 registers of the
plane state of engine 3, spread over 49.7 x 13.0 um, driven by a
BUFx12f (SLVT) whose own output slews 25 ps. The next worst leaf of the
block reached 46.5 ps, and the worst register clock pin of the 800 MHz
grade (run F13, same flow) 46.0 ps. The tree builder saw every leaf at about
15 ps on placement parasitics, so the tree stage cannot tell this leaf from
the others.
