..
   ===========================================================================
   f03_shift_mode.rst : make signoff with the shift-mode stage
   ===========================================================================

=================================================
F03 ``make signoff`` with the shift-mode stage
=================================================

1. Run
======

``make signoff`` rebuilt every stage from an empty build folder with the
files of commit 2c96dcc (RTL of commit 14080cb, flow of commit 7d03f57) and
ran the sign-off command and the project's scripts. It took 71 min 47 s on
8 threads. Three changes since run F02 were under test:

* ``div_align`` is captured by a register on the clk tree, and the divider
  joins the agreed phase one edge later (specification 6.2).
* A stage after the clock tree times mode shift in a session of its own.
  Delay cells ahead of the test inputs of the clk_h and clk_q muxes put the
  divided trees behind clk in that mode too (5 cells each), and hold is
  repaired there (145 buffers), with the new cells dont_touch.
* Registers left on a trunk get a leaf buffer (none was needed in this run),
  and the repair after global routing keeps a 15% slew margin.

2. Results
==========

The results against run F02 are listed in the following table. The verdict
lines of the sign-off command and the clock and path-group reports of both
modes are in ``runs/f03/``.

============================== ========================= =========================
Item                           F02                       F03
============================== ========================= =========================
Setup, func, SS                +93.4 ps                  +112.9 ps
Hold, func                     +7.5 ps at FF             +5.9 ps at FF
Hold, shift, SS                -80.6 ps, 224 endpoints   -44.7 ps, 3 endpoints
div_align port register skew   265.4 ps (limit 62.5)     pass
Clock pin slew, TT             151.5 ps (limit 60)       pass, worst 47.3 ps
Signal slew, SS                9 pins, worst 0.353 ns    373 pins, worst 0.453 ns
Port buffers, clk tree         pass                      clk and 3 scan inputs
Supply pins                    pass                      310 open
clk insertion, SS              295.4 to 329.0 ps         272.7 to 308.1 ps
Skew, SS                       47.6 ps                   35.4 ps
Crossing alignment, SS         -51.3 to +73.7 ps         -45.8 to +45.4 ps
SLVT                           11.82%                    10.20%
Cells                          47,758                    46,865
DRC, LVS, gatesim, equiv       pass                      pass
============================== ========================= =========================

The verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 35 s
           fail pins: 310 supply pins are on no net of their kind (global_connect
           ties cells that were added late): shift_delay10984/VDD, ...
   FAIL  electrical   6 of 13 items passed, 92 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           clk, scan_in[1], scan_in[5], scan_in[6]
           fail slew/func/SS: 373 pins over; worst
           u_in_skid.spare_data[143]$_DFFE_PN_/SE 0.4528 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 97 s
           fail hold/shift/SS: -0.044681 ns (at least 0), scan_in[6] to
           u_recon.hold_magnitude[497]$_DFFE_PP_/SI; 3 of 11156 endpoints miss
   ERROR ir           0 of 1 items passed, 240 s
   FAIL  clocks       14 of 18 items passed, 274 s
           fail tree/func: clk: drives 2 registers with no tree between
   SIGNOFF FAIL ofmt (not signed off): 23 passed; failed: grid, ir, clocks,
   electrical; open: slack, record

3. Causes
=========

The port skew and clock slew misses of F02 are gone. Four new misses came
from the flow:

* F02 had been run with flow changes that were never committed: a buffer at
  every switching port (clk included, which is also the tree ahead of the
  divider flops) and a 30% slew margin on the scan enable tree. Without them
  the port and tree checks and the scan enable slew failed.
* ``global_connect`` skips cells that are dont_touch, so the cells of the
  shift stage had no supply, and the IR analysis could not count them.
* The shift session left every register behind an engine clock gate
  untimed, because OpenSTA passes no edge through an ICG with SE held at 1.
  Two of the three failing chains start on such a register.
* The third, scan_in[6], reaches a flop 57 ps after the mean arrival of
  scan_clk at SS with extracted wires, against about 25 ps at placement.

The fixes went into commit 6a1f338 and were run as F04.
