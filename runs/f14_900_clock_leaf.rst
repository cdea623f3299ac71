..
   ===========================================================================
   f14_900_clock_leaf.rst : clock leaf split of the 900 MHz grade
   ===========================================================================

=========================================
F14 Clock leaf split of the 900 MHz grade
=========================================

1. Cause and fix
================

Run F12 failed only sign-off's register clock slew at TT: eight pins of
``clknet_leaf_6_g_engine[3].u_engine.engine_clk`` reached 69.1 ps against
60 ps (record F12). The tree builder saw that leaf at about 15 ps on
placement parasitics, and nothing on the extracted wires of the other 174
leaves came within 13 ps of the limit. The fix therefore acts on the routed
database. The new stage ``flow/clock_eco.tcl`` runs after the driver swaps
of ``flow/eco.tcl``, on the same extracted parasitics with the typical
libraries. Each leaf with a register clock pin over 55 ps at TT
(``CLOCK_SINK_SLEW_LIMIT``) has its sinks cut at the median along the
longer side of their box, and the half further from the leaf buffer moves
to a new BUFx12f (SLVT) leaf buffer at that half's centre, driven by the
same parent. The three nets are routed again. Fill is taken out before
detailed routing and put back after it, in the flow's own order. The stage
writes a note in place of a database when no pin is over the limit, which
leaves the 800 MHz grade unchanged (46.0 ps at most, record F13).

.. code-block:: text

   register clock pins over 55 ps at TT: 10
   clknet_leaf_6_g_engine\[3\].u_engine.engine_clk: 10 pins over, worst 69.1 ps; 15 sinks moved to clkbuf_leaf_split_0, 11.3 um from the leaf buffer
   clkbuf_leaf_split_0 placed at 101.250 42.390
   detailed routing markers: 0

2. Routing the change
=====================

The stage was run on F12's routed database three times, with 8 threads.
Detailed routing of a routed database in a new session starts from markers
that the change does not cause: a probe that only took the fill out and
routed again, with no other edit, also reported 167 markers after its first
iteration. The router cleared them in its fourth iteration.

======================================= ================================ ==========
Version                                 Markers after iterations 0 to 4  Result
======================================= ================================ ==========
All fill out, fill put back before      183, 167, 162                    stopped
routing
Fill cleared near the new buffer only   about 150 during iteration 0     stopped
All fill out until routing ends         183, 167, 162, 1, 0              0 markers,
                                                                         19 min
Probe: fill out, no edit                167 after iteration 0            stopped
======================================= ================================ ==========

The first version was stopped after iteration 2, on a misreading of the
trend as slow convergence. Its markers equal those of the third, so it
would most likely have ended clean as well. The kept version runs in the
flow as part of the routing stage.

3. Result
=========

The final stage, GDS and hand-off views were built again on the changed
database. ``signoff run signoff/ofmt_900.toml --record`` (run S24) gave
SIGNOFF PASS with 28 checks and wrote the grade's rows of
``runs/signoff.csv`` (copy in ``runs/f14/signoff_record.txt``).

=============================== ============ ============
Figure                          F12          F14
=============================== ============ ============
Register clock slew, TT         69.1 ps      46.5 ps
Setup, SS, func                 +34.7 ps     +33.6 ps
Hold, FF, both modes            +15.0 ps     +14.1 ps
Placed cells                    50,976       50,977
IR drop, VDD                    1.79%        1.79%
=============================== ============ ============

The project's scripts passed on F14: clock reports in both modes at SS, TT
and FF, path groups in both modes at SS and FF, SLVT share 9.40%, scan
shift, and the comparison of both hand-off timing models (339 ports within
2 ps at SS and FF). Their reports are in ``runs/f14/``.
