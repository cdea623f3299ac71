..
   ===========================================================================
   f04_clean_clone.rst : make signoff from a clean clone
   ===========================================================================

=====================================
F04 ``make signoff`` from a clean clone
=====================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 6a1f338 (RTL of commit
14080cb, the frozen RTL), with an empty build folder, on 8 threads. It
rebuilt every stage to GDS and the hand-off views, then ran the sign-off
command and the project's scripts, in 68 min 4 s. The flow carried the
fixes for run F03's misses: a buffer at every switching port (a strong one
on clk), the 30% slew margin of the scan enable tree, supply connection
ahead of dont_touch in the shift stage, timed gated registers in that
stage, and 80 ps of hold margin from every scan input. The shift stage added
214 cells: 5 delay cells ahead of each divided mux's test input, 155 hold
buffers and 49 BUFx2 delay cells on the scan inputs.

2. Results
==========

The results are listed in the following table. The sign-off lines, the
console of ``make signoff``, and the clock, path-group and SLVT reports are
in ``runs/f04/``. The layout picture in the README is this run's final
database.

=============================== ==================================================
Item                            Result
=============================== ==================================================
Setup, SS                       +112.0 ps in mode func, +786.6 ps in mode shift
Hold, func                      +20.2 ps at SS, +6.9 ps at FF
Hold, shift                     +20.2 ps at SS, +1.6 ps at FF
clk insertion                   290.6 to 327.5 ps at SS (limit 350)
clk_h, clk_q insertion          313.2 to 341.6 ps and 292.9 to 323.4 ps at SS
                                (limit 420)
Skew, SS                        36.8, 28.4 and 30.5 ps (limit 80)
Crossing alignment, SS          -44.2 to +45.4 ps (limit 80)
Port register skew              36.0 ps
Clock pin slew                  45.7 ps (limit 60 at TT)
Signal slew, SS                 2 pins over 0.32 ns, worst 0.357 ns (open)
IR drop                         1.63% on VDD, 0.71% on VSS (limit 3%)
Power                           29.1 mW in the sustained workload
SLVT                            10.10% of cells (limit 32%)
Cells                           47,529 placed
DRC, LVS, gatesim, equiv, rtl   pass
Scan shift, four-state          pass
Coverage, mutants               lines 100%, branches 98.3%; 29 of 30 and 19 of 20
=============================== ==================================================

The worst slack of every clock pair at SS, from the path-group report, is
listed below (ps). Every pair is timed and none is false.

.. code-block:: text

   launch capture  setup WNS endpoints   hold WNS endpoints
   clk    clk          112.0      3887       20.2      3887
   clk    clk_h        198.1      1312      157.9      1312
   clk    clk_q        634.7         4      194.0         4
   clk_h  clk          281.2       907       64.6       907
   clk_h  clk_h        684.1      6402       37.7      6402
   clk_h  clk_q       1594.0       165      175.2       165
   clk_q  clk          876.2         2      158.7         2
   clk_q  clk_h       1806.8        84      178.7        84
   clk_q  clk_q       1281.9      1011       39.1      1011

The verdict was SIGNOFF FAIL. Besides the pending rows that no longer
failed, which were removed afterwards, one item failed:

.. code-block:: text

   FAIL  electrical   11 of 14 items passed, 96 s
           fail slew/func/SS: 2 pins over; worst _56072_/B 0.3572 ns (at most
           0.32), _56067_/Y 0.3529 ns (at most 0.32)

3. Cause of the slew miss
=========================

The driver ``_56067_`` is an RVT AO22x1. The repair after global routing
keeps a 15% slew margin on global-route parasitics, and no stage of the
flow looked at slew on the extracted layout, so the miss stayed. A stage
after detailed routing now extracts the layout and swaps the driver of
each pin over the limit to its SLVT flavour, which changes no wire. On
this run's routed database it swapped ``_56067_`` and left no pin over the
limit. Runs F05 and F06 carry that stage.

Shift hold at FF is +1.6 ps, and func hold at FF +6.9 ps. Both pass, with
little to spare.
