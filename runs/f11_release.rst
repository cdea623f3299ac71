..
   ===========================================================================
   f11_release.rst : release 1.0, make signoff and the release bars
   ===========================================================================

===========================================
F11 Release 1.0: make signoff and --release
===========================================

``make signoff`` ran in a fresh clone of commit 7514369, the release commit,
from an empty build folder, on 8 threads, and took 84.5 min. It
rebuilt every stage to GDS and the hand-off views with their port arcs, and
ran the sign-off command and every script of the project. The console ended
as follows (full copy in ``runs/f11/make_signoff.txt``):

.. code-block:: text

   signoff: PASS flow
   signoff: PASS signoff: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   signoff: PASS scan_shift, fourstate
   signoff: PASS clock_report_func_SS, _FF, _TT, clock_report_shift_SS, _FF, _TT
   signoff: PASS path_groups_SS, _FF, path_groups_shift_SS, _FF
   signoff: PASS slvt_share: slvt_share: PASS, SLVT 9.49% against 32%
   signoff: PASS model_check_SS: model_check: PASS, 339 ports within 2.0 ps or
   pessimistic, corner SS
   signoff: PASS model_check_FF: model_check: PASS, 339 ports within 2.0 ps or
   pessimistic, corner FF
   signoff-checks: PASS (16 passed)

``signoff run signoff/ofmt.toml --release`` then ran on the same build
(run S22), with nothing open in ``signoff/pending``:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The --release run and the checks of ``make signoff`` ran side by side on 8
threads, and the release run took 661 s. The layout equals that of run F10, since no input of a flow stage changed
between commits 6ab7ba7 and 7514369: the final database has the same SHA-1 as F10's
(45bad627), and the final netlist and SPEF are equal apart from the SPEF's
date line. The sign-off lines of both runs
are in ``runs/f11/``.
Every figure of run F10 therefore holds for release 1.0: setup +114.5 ps at
SS, hold +18.1 ps (func) and +17.4 ps (shift) at FF, 50,571 cells, 29.2 mW,
1.64% IR drop. CI passed in a clean clone of commit 7514369 with an empty
HOME (7 passed, 377 s).

