..
   ===========================================================================
   t01_top_reports.rst : clock and path-group reports for the SoC top
   ===========================================================================

================================================
T01 Clock and path-group reports for the SoC top
================================================

1. Reports
==========

The SoC top-level team takes the worst slack of every path group and the
measured clock latencies of the block. They were read from the routed layout
of run F10 (``make signoff`` in a clean clone of commit 6ab7ba7), with its
final database and SPEF as built. Nothing was rebuilt. Every session used 4
threads and the environment that ``make signoff-checks`` gives, with the ODB
and SPEF paths of that clone. The new excerpts are in ``runs/f10``:
``path_groups_shift_SS.txt``, ``path_groups_shift_FF.txt``,
``clock_report_func_TT.txt`` and ``clock_report_shift_TT.txt``. Only the tool
banner was removed.

Two scripts were extended for this, and ``make signoff-checks`` now runs
both new cases under the check names ``path_groups_shift_SS``,
``path_groups_shift_FF``, ``clock_report_func_TT`` and
``clock_report_shift_TT``. The existing check names are unchanged.

- ``scripts/path_groups.tcl`` reports mode shift when given the shift
  constraints. Mode func still requires clk, clk_h and clk_q, and a
  constrained path both ways between every two of them. Mode shift requires
  scan_clk and a constrained path in its own group, and reports any other
  clock pair with the same columns. In both modes a false path, clock group,
  multicycle or path delay between two of the mode's clocks is a finding.
- ``scripts/clock_report.tcl`` runs at TT on the platform's TT NLDM
  libraries and the two macro models, which are typical-only and serve every
  corner.

OpenSTA passes no clock edge through an ICG whose SE is held at 1. In mode
shift the path-group session therefore lifts the case on scan_en, as the
flow's shift stage and the clock report already do. The functional inputs of
the scan flops are then timed on scan_clk as well, so the shift figures
below include those paths and can differ from sign-off, which keeps the case.

The corner guard of both scripts read only the library file names. It now
also reads the nominal voltage and temperature in the header of every ASAP7
library, and fails on an unknown corner or a list without an ASAP7 library
of the corner. The following table gives the conditions that are accepted.

====== ============ =============== ==================================
Corner Voltage (V)  Temperature (C) Libraries
====== ============ =============== ==================================
SS     0.63         100             ASAP7 ``_SS_`` NLDM, macro models
TT     0.70         25              ASAP7 ``_TT_`` NLDM, macro models
FF     0.77         0               ASAP7 ``_FF_`` NLDM, macro models
====== ============ =============== ==================================

2. Path groups
==============

The worst slack of mode func did not change with the script. It was read
again at SS and FF, and the tables equal those of the F10 excerpts
``path_groups_SS.txt`` and ``path_groups_FF.txt``, which stand. The
following table gives mode shift, where scan_clk is on all three trees and
clk reaches only the two held divider flops. Slack is in ps.

======== ======== ========= ======== ========= ========= ======== =========
Launch   Capture  Setup SS  Hold SS  Setup FF  Hold FF   Ends SS  Ends FF
======== ======== ========= ======== ========= ========= ======== =========
scan_clk scan_clk +6870.7   +48.3    +7239.5   +18.1     11,315   11,315
scan_clk clk      +790.0    +323.3   +960.6    +193.6    1        1
clk      scan_clk \-        \-       \-        \-        0        0
clk      clk      +1038.2   +60.0    +1117.9   +31.4     2        2
======== ======== ========= ======== ========= ========= ======== =========

The report lists no exception between the clocks of mode shift:

.. code-block:: text

   Exceptions in the constraints as read
     outside the clocks: set_max_delay -ignore_clock_latency -from [list [get_ports {rst_h_n}] [get_ports {rst_n}] [get_ports {rst_q_n}]] 1250.0000
     outside the clocks: set_false_path -hold -from [list [get_ports {rst_h_n}] [get_ports {rst_n}] [get_ports {rst_q_n}]]
   path_groups: PASS, mode shift, corner SS
   path_groups: PASS, mode shift, corner FF

3. Clock latency at TT
======================

Insertion delay is the late arrival from the clk port (from scan_clk in mode
shift), and skew counts the macro clock pins. The following table sets the
new TT figures of mode func beside the SS and FF figures of F10's excerpts.
Values are in ps.

====== ============== ============== ============== ====== ====== ====== =====
Tree   Insertion SS   Insertion TT   Insertion FF   Skew   Skew   Skew   Limit
                                                    SS     TT     FF     skew
====== ============== ============== ============== ====== ====== ====== =====
clk    291.4 to 327.2 223.7 to 249.0 187.2 to 211.7 35.8   25.3   24.5   80
clk_h  292.8 to 345.6 220.0 to 263.0 181.5 to 220.6 52.9   43.0   39.1   80
clk_q  291.5 to 323.6 220.8 to 256.1 184.4 to 223.2 32.1   35.3   38.8   80
====== ============== ============== ============== ====== ====== ====== =====

The insertion limits are the specification's (350 ps for clk, 420 ps for
clk_h and clk_q), and every tree meets them at TT with at least 101 ps to
spare. In mode shift at TT the trees reach 258.1, 286.6 and 279.6 ps, with
the same skew as mode func, and no insertion limit applies. The nine macro
clock pins of the clk_h tree lie 25 to 32 ps ahead of the tree's register
mean at TT.

Edge alignment at the crossing registers at TT is given in the following
lines of the report. Every offset is within the 80 ps limit.

.. code-block:: text

   launch capture endpoints     pairs offset min offset max  limit  result
   clk    clk_h        1312      4834       -1.7      +34.0     80  pass
   clk_h  clk           903      1455       +2.4      +31.7     80  pass
   clk    clk_q           4         4       -7.7      +13.6     80  pass
   clk_q  clk             2         2       +2.0       +2.2     80  pass
   clk_h  clk_q         165      1322      -37.4      +34.9     80  pass
   clk_q  clk_h          84        88      -36.9      +10.8     80  pass
   clock_report: PASS, mode func, corner TT
   clock_report: PASS, mode shift, corner TT

4. Failing inputs
=================

Each changed check was run once on a bad input, made in a scratch folder
from a copy of the constraints or of the library list. In the first two
inputs ``set_false_path -from [get_clocks clk] -to [get_clocks clk_h]`` and
``set_clock_groups -asynchronous -group [get_clocks scan_clk] -group
[get_clocks clk]`` were added at the end of the mode's constraints. The
following table gives each input and the lines that the script printed.

======================================== =====================================================================================
Input                                    Lines printed
======================================== =====================================================================================
func.sdc, false path clk to clk_h, SS    ``FAIL: false path between the clocks: set_false_path -from [get_clocks {clk}] -to [get_clocks {clk_h}]``
                                         ``FAIL: no constrained setup path from clk to clk_h``
                                         ``FAIL: no constrained hold path from clk to clk_h``
                                         ``path_groups: FAIL, mode func, corner SS, 3 findings``
shift.sdc, clock group scan_clk and clk  ``FAIL: clock group on clk, scan_clk: set_clock_groups -name group1 -asynchronous ...``
                                         ``path_groups: FAIL, mode shift, corner SS, 1 finding``
shift.sdc, every scan_clk line removed   ``FAIL: clock scan_clk is not defined by .../shift.sdc``
                                         ``path_groups: FAIL, clocks missing``
TT list with the SS RVT AO library       ``FAIL: asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz is not a TT library``
                                         ``clock_report: FAIL, mixed corners``
TT list, SS RVT SEQ under its TT name    ``FAIL: asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib is characterized at 0.63 V, 100 C, not at TT (0.7 V, 25 C)``
                                         ``clock_report: FAIL, mixed corners``
Macro models only, TT                    ``FAIL: LIBS holds no ASAP7 library of corner TT``
                                         ``clock_report: FAIL, missing input``
TT libraries with CORNER=SS              ``FAIL: asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz is not a SS library``
                                         ``path_groups: FAIL, mixed corners``
======================================== =====================================================================================

Removing only the ``create_clock`` of scan_clk leaves commands that name
it, so ``read_sdc`` stops first with ``[ERROR STA-0138] clock arg 'scan_clk'
clock not found`` and the session exits with status 1. Every run above
exited with status 1.

5. Not run and open points
==========================

- ``make signoff-checks`` as a whole was not run, because it would run
  sign-off again. Its recipe was expanded with ``make -n``, and the scripts
  were run directly with the same environment.
- The clock reports of SS and FF were not run again for their excerpts,
  since their output format did not change. Mode func at SS was read once
  with the new guard, and its report equals F10's excerpt.
- The macro timing models are typical-only, so the figures at SS and FF that
  touch a macro (the clk_h sinks and the groups into and out of the row
  buffer and context SRAM) are estimates. At TT they match the corner.
- The shift figures include the functional inputs of the scan flops, because
  the scan_en case is lifted. They are therefore not sign-off's shift
  figures.
- In mode shift one path launched on scan_clk ends at a divider flop, and
  two endpoints of the divider flops time on clk alone. Neither group is
  required, and neither was traced further.
- The worst clock-path slew of the clk_q tree, at the input of
  ``clkbuf_leaf_2_clk_q``, reads 136.5 ps at SS, 138.9 ps at TT and
  147.8 ps at FF. Neither mode sets a clock-path transition limit, so it is
  not checked, and the rise towards the fast corner was not explained.
