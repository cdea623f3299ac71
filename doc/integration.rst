..
   ===========================================================================
   integration.rst : notes for chip integration of ofmt
   ===========================================================================

==================================
Tideland-OFMT integration notes
==================================

1. Clocks
=========

The block takes ``clk`` from the SoC PLL branch at the south edge and divides
it by 2 and by 4 on the block. The fetch DMA, fabric and display engine
divide the same branch and time their ports against their own matching
latency, so the block's port budgets count from the mean arrival of clk_h or
clk_q at its port registers. The measured insertion delays are given in the
README and in the run records, and must be matched by the neighbours' trees
within the skew that their budgets leave.

The dividers of the block and of its neighbours must rise on the same clk
edge. The SoC clock controller therefore drives ``div_align`` high for one
clk cycle, synchronous to clk, to all dividers at once. The clk edge that
samples the pulse is phase 0 of clk_h and clk_q in every divider. The
block's divider takes the pulse through a capture register and runs in that
phase from the next edge on (specification 6.2).
``div_align`` must meet an input delay of at most 0.50 ns and at least
0.10 ns, counted from the mean arrival of clk at the block's registers. The pulse must be given after
power-up and before any reset is released, and again after any event that
stops clk.

2. Test mode
============

``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` may
change only while ``clk`` and ``scan_clk`` are stopped low, because the clock
muxes are AND-OR cells with no glitch protection. A reset of all three
domains must follow every change of ``test_mode``, and a ``div_align`` pulse
must follow the return to functional mode. The reset pins are held high
during a shift.

3. Resets
=========

The three reset pins may be driven independently and asynchronously, each
low for at least 8 clk_q cycles (40 ns). A reset of any one domain aborts the
surface in progress at both streaming ports, so the fetch DMA and the display
engine restart at a surface boundary. An AXI4-Lite access outstanding when
``rst_h_n`` asserts gets no response, so the fabric resets its side of the
control port with ``rst_h_n``.

4. Port budgets
===============

The port budgets are listed in the following table. They are given in the
interface specification, section 2, and are part of the hand-off
constraints.

=============== ========== ============ ============== =====================
Ports           Clock      Input max    Output max     Counted from
=============== ========== ============ ============== =====================
``s_axis_*``    clk_h      1.00 ns      1.00 ns        mean clk_h arrival
``pix_*``       clk_q      2.75 ns      2.75 ns        mean clk_q arrival
``s_axil_*``    clk_h      1.25 ns      1.25 ns        mean clk_h arrival
``div_align``   clk        0.50 ns      -              mean clk arrival
``scan_*``      scan_clk   2.00 ns      2.00 ns        mean scan_clk arrival
=============== ========== ============ ============== =====================

5. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/``. None of them
is kept in the repository.

=============== ==========================================================
View            Contents
=============== ==========================================================
GDS             routed layout, kit cells and macros merged
LEF             abstract of the block, pins and obstructions
Liberty         timing models at SS and FF, written one corner a session
Netlist         final Verilog netlist with scan
SPEF            parasitics at each corner
SDC             constraints of the modes func and shift
=============== ==========================================================

6. Hold margin
==============

The routed block keeps 10 ps of hold slack over the 8 ps hold uncertainty
in both modes and at every corner (specification 12), and sign-off fails
below it. The margin covers flat timing at the top, which extracts the
block's wires again and drives its ports from the top's own cells. A top
whose wire delays may differ from the block's extraction by more than 10%
beyond the 5% derate, or that drives the block's inputs from cells stronger
than BUFx16f, must time hold into the block flat.
