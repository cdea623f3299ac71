..
   ===========================================================================
   d01_hold_repair_judged.rst : hold repair changes judged at the tree
   ===========================================================================

=========================================
D1 to D4 Hold repair judged at the tree
=========================================

1. Runs
=======

The changes of specification 15 were judged on the placed databases of the
release 1.1 builds, from the clock tree stage to global routing, on 8
threads, one build folder for each grade. The runs were not routed.

- D1 (800 MHz): SI cut for hold in mode func, chains in tree order, margins
  14 ps in both modes, the tree's hold repair still with both corners in
  one session. Stopped in the shift stage.
- D2 (both grades): the tree's hold repair moved to a session with the fast
  corner alone, global routing repairs setup only. Tester inputs 24 ps.
- D3 (both grades): a second session at the slow corner after the fast
  one, margins of record C02 (13.4, 13.9, 18.2 and 45.2 ps). The
  flow of commit 5ca7f8f up to global routing.
- D4 (800 MHz): D3 with the chain order fixed after run F17 (commit
  a8af673), to global routing.

2. Two corners in one session
=============================

D1's tree stage inserted 4,460 hold buffers. Before its repair it saw the
clk_h registers at the fast corner with 873 endpoints under the margin,
against 38 at the slow corner:

.. code-block:: text

   figures: 4_cts_pre_repair hold  clk_h    slow  WNS    -21.7 ps  TNS     -143.8 ps     38 failing
   figures: 4_cts_pre_repair hold  clk_h    fast  WNS    -73.6 ps  TNS   -35035.6 ps    873 failing
   [INFO RSZ-0046] Found 1030 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4460 hold buffers.

The same database with the fast corner alone gave 112 clk_h endpoints
under the margin, worst -12.7 ps, and D2's repair inserted 785 buffers
there (record C02, section 3). The global route of D3 shows the same
effect at the slow corner too. With both corners, the 900 MHz grade read
-20.7 ps of hold at the slow corner on ``g_engine[0].u_engine.word[46]``,
a clk_h to clk path, where the slow corner alone reads +42.5 ps. So the
flow's two-corner figures of the divided clocks are not used for hold.

3. Results
==========

The hold buffers of each stage and the global route figures are listed in
the following table. Hold at global routing is the worst at FF with the
fast corner alone on placement parasitics, in each mode.

=================================== ========== ========== ========== ==========
Figure                              D2 800     D2 900     D3 800     D3 900
=================================== ========== ========== ========== ==========
Tree, mode func, FF                 785        977        731        933
Tree, mode func, SS                 \-         \-         0          0
Tree, mode shift                    933        125        976        142
Tester input delay cells            \-         \-         87         23
Setup at global routing, SS         +77.5 ps   +5.7 ps    +80.4 ps   +6.2 ps
Overflow                            0          0          0          0
Hold, func, FF, one corner          \-         \-         +14.2 ps   +13.4 ps
Hold, shift, FF, one corner         \-         \-         +13.0 ps   +14.0 ps
=================================== ========== ========== ========== ==========

D4, with the fixed chain order, inserted 731 and 974 hold buffers in the
tree and shift stages of the 800 MHz grade, and its global route had no
overflow and setup +78.1 ps. Its chain order check passed:

.. code-block:: text

   scan order: functional loads of 5001 scan flops unchanged

The shift stage of D3 found 799 endpoints under its 13.9 ps margin in the
800 MHz grade, with a total deficit of 170 ps, so most lay within a
fraction of a ps of it. In the 900 MHz grade 142 did. The difference lies
in where each grade's scan hops fall against the margin, not in the flow.

4. Routed repair, probe
=======================

The routed stages were run on a copy of the release 1.1 routed database
(800 MHz) with the routed margin raised to 22 ps, to give them work. Mode
func found 63 endpoints at FF and mode shift 82, the same D endpoints, and
none at SS or TT. The route ECO stage took the 82 endpoints' delay cells
and routed the layout again from its old wires. The router stopped in its
third iteration:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_recon.hold_magnitude\[26\]$_DFFE_PP_/SI does not have access point

The stage now takes out every wire when it has hold cells, and routes the
layout afresh from the guides of the incremental global route.

5. Hold cells
=============

A probe tried the kit's hold cells on copies of the release 1.1 databases.
With the bar on ``*xp*`` lifted between a setup repair and a hold repair in
one session, the resizer's buffer list took the change, and it inserted
HB4xp67 (RVT) for every hold buffer. Hold reached 20 ps in every case. The
results at a 20 ps margin with both corners are given in the following
table.

======================================== ==================== ====================
Database                                 BUFx2 (RVT)          HB cells allowed
======================================== ==================== ====================
Placed, ideal clocks, 1,107 endpoints    872, 63.6 um2        639 HB4, 65.2 um2
Tree, its hold buffers removed           4,612, 336 um2       1,586 HB4 and 2
                                                              BUFx2, 162 um2
Worst setup at SS after the tree repair  +127.9 ps            +100.9 ps
======================================== ==================== ====================

On a copy of the global route database, 400 hold buffers were swapped to
100 each of HB1 to HB4 and legalized. The pin access step reported no pin
without an access point. The first detailed route iteration ended with
13,215 markers against 13,406 for the unchanged design, and the probe's
time limit stopped the second iteration at 80%, so no marker count near the
swapped cells exists. A planted obstruction over three HB cells did not
make the pin access report fail, so that check is not shown to catch a
fault. The resizer also stopped once with RSZ-3009 where every failing load
of a driver was a dont_touch cell of the shift stage.

6. Unchecked
============

D1 to D4 were not routed. The shift stage's figures rest on the flow's
Liberty with the case on ``scan_en`` lifted, which sign-off's own Liberty
copy matches (record C02).
