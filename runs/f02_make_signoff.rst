..
   ===========================================================================
   f02_make_signoff.rst : first end-to-end make signoff
   ===========================================================================

=====================================
F02 First end-to-end ``make signoff``
=====================================

1. Run
======

``make signoff`` rebuilt every stage from an empty build folder to GDS and
the hand-off views, with the files of commit a182be2 (RTL of commit
15ac600), then ran the sign-off command and the project's scripts. It took
65 min 43 s. This run replaced F01 as the reference: its clock alignment
step no longer oscillates, which had pushed the clk insertion of F01 to
417 ps, and its tree names every net apart from the cells.

2. Results
==========

The results are listed in the following table. The verdict lines of the
sign-off command and excerpts of the clock and path-group reports are in
``runs/f02/``.

=========================== ==================================================
Item                        Result
=========================== ==================================================
Setup, func, SS             +93.4 ps (sign-off)
Hold, func                  +7.5 ps at FF, +35.8 ps at SS
Hold, shift                 -80.6 ps at SS, -48.5 ps at FF, 224 endpoints from
                            the scan inputs (open)
clk insertion, SS           295.4 to 329.0 ps (limit 350)
clk_h insertion, SS         326.1 to 373.7 ps (limit 420)
clk_q insertion, SS         303.3 to 339.3 ps (limit 420)
Skew, SS                    33.6, 47.6 and 36.0 ps (limit 80)
Crossing alignment, SS      -51.3 to +73.7 ps (limit 80)
IR drop                     1.65%
Power                       29.2 mW in the sustained workload
SLVT                        11.82% of cells
Cells                       47,758 after routing
DRC, LVS, gatesim, equiv    pass
Scan shift, four-state      pass
=========================== ==================================================

The sign-off verdict was SIGNOFF FAIL. Besides shift-mode hold, the clocks
check failed on the divider flops as the port registers of ``div_align``
(23 ps against a mean clk arrival of 289 ps at SS) and on one clk_q register
clock pin at 151.5 ps of slew at TT, and the electrical check on 9 pins over
the 0.32 ns slew limit, worst 0.353 ns. Every other check passed or was not
applicable, and the project's scripts all passed. The clk_h setup margin was
only +1.3 ps at global routing, on the path from ``u_assembly.tile_toggle``
through a fan-out of 15 and shared hold buffers.

The timing models written by ``make handoff`` have arcs only for ports timed
against clk. OpenSTA writes none for ports on the generated clocks clk_h and
clk_q, so the Liberty views of the hand-off are incomplete.

Two flow changes made after this run (a leaf buffer for registers left on a
trunk net, and a slew margin in the repair after global routing) were not
run through routing and are not committed.

Run F03 later showed that this run's working tree held flow changes that
were not committed: a buffer at every switching port and a 30% slew margin
on the scan enable tree. Commit a182be2 has neither, and F03, built without
them, failed the port buffer, clock tree and slew checks that F02 passed.
F02's figures therefore come from a182be2 with those changes, which were
committed after F03 (commit 6a1f338).
