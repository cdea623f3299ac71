..
   ===========================================================================
   f13_800_regrade.rst : the 800 MHz grade after the move to grade.sdc
   ===========================================================================

==============================================
F13 The 800 MHz grade after the move to grades
==============================================

The clock periods, setup uncertainties and the reset bound now come from
``constraints/grade.sdc``, and the settings that both grades share moved
from ``signoff/ofmt.toml`` into ``signoff/ofmt_block.toml``. To show that
release 1.0 is still what the flow builds, ``make signoff`` ran in a fresh
clone of commit 750a370 from an empty build folder, on 8 threads, beside
run F12 on the same machine, and took 126 min. The console ended as follows
(copy in ``runs/f13/make_signoff.txt``, sign-off lines in
``runs/f13/signoff.txt``):

.. code-block:: text

   signoff: PASS flow
   signoff: PASS signoff: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: PASS model_check_FF: model_check: PASS, 339 ports within 2.0 ps or pessimistic, corner FF
   signoff-checks: PASS (16 passed)

The final database has the SHA-1 of runs F10 and F11 (45bad627), so the
layout of the 800 MHz grade is unchanged and every figure of release 1.0
still holds. The worst register clock pin slew of this layout at TT is
46.0 ps on the routed wires, below the 55 ps at which the flow's clock leaf
stage (record F12) acts, so that stage leaves this grade as it is.
