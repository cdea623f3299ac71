..
   ===========================================================================
   f07_final_flow.rst : make signoff of the final flow from a clean clone
   ===========================================================================

=================================================
F07 ``make signoff`` of the final flow, clean clone
=================================================

``make signoff`` ran in a fresh clone of commit 4947166, with an empty build
folder, on 8 threads, and took 66 min 22 s. It rebuilt every stage to GDS
and the hand-off views with the final flow, including the slew ECO stage,
which again swapped one AO22x1 driver to SLVT:

.. code-block:: text

   eco: round 1, 2 pins over the slew limit
   eco: round 2, 0 pins over the slew limit

The console of ``make signoff`` ended as follows (full copy in
``runs/f07/make_signoff.txt``):

.. code-block:: text

   signoff: PASS flow
   signoff: PASS signoff: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   signoff: PASS scan_shift: scan_shift: PASS
   signoff: PASS fourstate: FOURSTATE PASS: 200 clk cycles checked, every
   control output known
   signoff: PASS clock_report_func_SS, clock_report_func_FF,
   clock_report_shift_SS, clock_report_shift_FF
   signoff: PASS path_groups_SS, path_groups_FF
   signoff: PASS slvt_share: slvt_share: PASS, SLVT 10.10% against 32%
   signoff-checks: PASS (10 passed)

The record check compared the run's main figures with ``runs/signoff.csv``,
written by run F06, and passed 18 of 18 items. The figures equal F06's: setup
+112.0 ps at SS, hold +6.9 ps (func) and +1.6 ps (shift) at FF, 1.63% IR
drop, 29.1 mW, 47,529 cells. The clock and path-group reports equal F06's
line for line. They and the sign-off lines are in ``runs/f07/``.
