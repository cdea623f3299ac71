..
   ===========================================================================
   design_review.rst : faults found in the plan and their cover
   ===========================================================================

===============================
Tideland-OFMT design review
===============================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan and
the specification were fixed before the RTL was written. A second set of
cases (R2-1 to R2-4) was found later by reading the plan and the
requirements, and was handled the same way.

2. Findings
===========

The findings are listed in the following table. Bench runs are named by their
``+test`` plusarg. Severity is serious where the block would deliver wrong
data or miss a port budget in silicon, and minor otherwise.

====== ============================================ ========= ============================================ ==============================================
Item   Failing case                                 Severity  Fix                                          Cover
====== ============================================ ========= ============================================ ==============================================
DR-1   The divider powers up in one of four         serious   ``div_align`` sets both divider flops to     Bench run ``divider``. The four-state
       states. With clk_q two clk cycles off the              the agreed phase (specification 6.2). No     simulation starts with the divider unknown.
       display engine, ``pix_data`` fails its                 functional reset touches the divider, and
       budget by about 0.40 ns while static timing            ``test_mode`` holds it.
       reports a pass. The four-state simulation
       never leaves the unknown state.
DR-2   A transfer completes on the first edge of a  serious   Ready and valid fall one edge before the     Bench run ``resets``: each reset alone at
       reset: the registered ready is still high              logic enters reset, and other domains get    every phase, checking that no transfer
       while the logic behind it is reset.                    a registered copy of the reset state         completes at or after the reset edge.
                                                              (specification 7.2, interface 7).
DR-3   On a surface one tile wide the row latency   serious   Forward path from tile assembly to held      Bench run ``latency``, one-tile-wide surface
       reaches 66 clk cycles against 64.                      blocks, and a budget line for narrow         included, against the goal of 16 clk_q
                                                              surfaces (specification 4.2, 4.4).           cycles.
DR-4   A narrow surface decodes against the         serious   Column scoreboard in the dispatcher, with    Bench run ``narrow_wide`` (one, two and
       context of two tile rows up, because the               the forward path for marked columns          three tiles wide, headers that differ row to row).
       write-back lands after the next row's                  (specification 4.2).
       context read.
DR-5   The platform's SRAM models OR writes into    serious   Behavioural macro models that replace the    Bench run ``two_surfaces``, which reuses both
       the old word, start unknown and drive                  word, used by every simulation; fixed        banks and every context word. Gate-level runs
       unknown data after an idle edge, so tile               predictor in tile row 0; reads issued on     start from random memory contents.
       rows after the first read back corrupted.              the mid-cycle clk_h edge (specification 5).
DR-6   A registered ``pix_ready`` makes the block   minor     Two-entry skid buffer at each streaming      Bench run ``gaps``: random gaps on both
       present a taken beat again.                            port.                                        streams, every beat exactly once.
DR-7   Plain clock muxes pass a short pulse when    minor     ``test_mode`` holds the divider and changes  Scan shift simulation with the divider
       ``test_mode`` changes with clk high, and               only with the clocks stopped, followed by    checked still; sign-off in mode shift.
       the divider runs free in shift mode.                   a reset (integration notes 2).
DR-8   The context RAM turned south is 42 um wide   minor     Context RAM upright against the west edge    Floorplan check of macro places and
       and does not fit the 18 um west band.                  in the south band, pins facing east.         orientations, and the layout picture.
DR-9   Early macro clock pins can push clk_h skew   minor     The 80 ps limit counts macro clock pins.     Clock skew script, with macro clock pins
       past 80 ps.                                            Registers are planned within 40 ps and the   counted as sinks.
                                                              macros one tree level early, 20 to 40 ps.
R2-1   The scoreboard misses tiles that do not      serious   Every dispatched tile marks its column,      Bench run ``narrow_wide``.
       read the RAM (tile row 0, forwarded                    with a tag. The mark clears only at the
       tiles), so a later row reads a stale word.             write-back of the newest tile of that
                                                              column (specification 4.2).
R2-2   Asynchronous reset assertion reaches the     serious   Every reset pin is synchronized for          Bench run ``resets``, reset edges at every
       ports and the other domains unsynchronized,            assertion and release, and the ports fall    clk phase.
       so the DMA can count a beat that logic in              before the logic is reset (specification
       reset drops.                                           7.1, 7.2).
R2-3   Width and height have no defined point of    serious   Captured when the ``tuser`` beat is          Bench run ``registers`` with case
       effect, so a write for the next surface                accepted and carried with every tile row     ``size_change``.
       cuts the lines of the one still draining.              (specification 3, interface 5.2).
R2-4   ``div_align`` names no edge and has no       serious   The sampling edge is phase 0 of both         Bench run ``divider``. The input delay of
       budget, so the divided clocks can sit one              divided clocks (specification 6.2), and the  ``div_align`` in the constraints, timed at
       clk cycle off the neighbours.                          port has input delays of 0.10 to 0.50 ns     sign-off, with its capture register on the
                                                              against ``clk`` (interface 2).               clk tree.
====== ============================================ ========= ============================================ ==============================================
