..
   ===========================================================================
   f16_release.rst : release 1.1, both grades from make signoff
   ===========================================================================

=============================================
F15 and F16 Release 1.1: both grades rebuilt
=============================================

``make signoff`` (run F15) and ``make signoff GRADE=900`` (run F16) ran in
two fresh clones of commit 7c8f621, the release commit, from empty build
folders, on 8 threads each and side by side on one machine. Each rebuilt
every stage to GDS and the hand-off views and ran the sign-off command and
every script of the project. ``signoff run --release`` then ran on each
build, with nothing open in ``signoff/pending``, beside the project's
checks. The consoles are in ``runs/f15/`` and ``runs/f16/``. A clean clone
of commit 400218d, whose code equals the release commit's, passed CI with an
empty HOME (12 passed, 898 s) while the two builds finished.

=================================== ======================= =======================
Item                                F15, 800 MHz            F16, 900 MHz
=================================== ======================= =======================
make signoff                        PASS, 16 checks,        PASS, 16 checks,
                                    101 min                 123 min
Sign-off in make signoff            SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                    checks (run S26)        checks (run S28)
signoff run --release               SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                    checks (run S27)        checks (run S29)
Final database, SHA-1               45bad627, as F10, F11   de6cc56e, as F14
                                    and F13
Setup, SS                           +114.5 ps               +33.6 ps
Hold, worst mode and corner         +17.4 ps                +14.1 ps
=================================== ======================= =======================

.. code-block:: text

   F15: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F15: signoff-checks: PASS (16 passed)
   F16: SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F16: signoff-checks: PASS (16 passed)

Both layouts equal the ones that their figures in the README come from:
F15's final database is that of release 1.0, and F16's that of run F14, bit
for bit, since the flow repeats exactly at a fixed thread count. In F16 the
clock leaf stage moved the same 15 registers of engine 3 as in F14, and its
detailed routing again went from 183 markers to none in five iterations.

Commit 18fd5bd, after the release commit, corrected the comment on the
routing markers in ``flow/clock_eco.tcl`` (record F14). The stage's
commands are unchanged, so the release builds hold for it too.
