..
   ===========================================================================
   f19_release_1_2.rst : release 1.2 builds of both grades
   ===========================================================================

====================================================
F19 to F22 Release 1.2: both grades with hold repair
====================================================

1. Runs
=======

``make signoff`` (run F19) and ``make signoff GRADE=900`` (run F20) ran side
by side in two clean clones of commit cc0594b, whose flow is that of commit
a8af673, from empty build folders on 8 threads each. Both reached GDS and
hand-off in 2 h 14 min. Sign-off of the 800 MHz grade (run S31) failed
only the record, as expected after the change of cell count, and the
project's ``path_groups`` check failed in mode func (section 5). Sign-off of
the 900 MHz grade (run S32) also missed the hold goal by 0.46 ps in mode
shift at FF.

Commit 4a2c82f fixed the cause (section 2) and split the routing stage in
three, so that the hold stage restarts from the extracted layout. Runs F21
and F22 continued F19's and F20's build folders with that commit from the
hold stage. The detailed route's stamp was written anew by ``make`` and its
database (``5_3_fillcell.odb``) touched after it, since the split changes
only that stamp's file list and not the stage's commands. The slew and
clock leaf stage then ran again from that database, and gave the same hold
lists as F19 and F20 in mode func, as the flow repeats at a fixed thread
count.

2. Hold miss of F20
===================

Sign-off of F20 (run S32) gave:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
         fail hold_slack_ns: 0.009543 (at least 0.01)

   Startpoint: u_dispatch.slot_word[29]$_DFFE_PP_ (clk_h)
   Endpoint: g_engine[0].u_engine.word[29]$_DFFE_PP_ (clk)
                                           0.0095   slack (MET)    mode shift, FF

The routed hold stage had not listed this endpoint. It timed mode shift with
the constraints' case on ``scan_en``, and OpenSTA passes no clock edge
through an ICG whose SE is held at 1, so every register behind an engine
clock gate was untimed in that session. Sign-off times them. On the
extracted layout before the stage, with the fast libraries:

.. code-block:: text

   case   g_engine[0].u_engine.word[29]$_DFFE_PP_/D untimed
   case   endpoints under 13.3: 70
   lifted g_engine[0].u_engine.word[29]$_DFFE_PP_/D 9.62
   lifted endpoints under 13.3: 80

The stage now lifts the case in mode shift, as the shift stage after the
tree does. It then found 10 more endpoints under its margin in the 900 MHz
grade (D pins of the engines' word registers, fed from clk_h) and one more
in the 800 MHz grade.

3. Results
==========

The hold stage of F21 found 23 endpoints in mode func and 51 in mode shift
under its 13.3 ps margin at FF, and none at SS or TT. That of F22 found 117
in mode func at FF and 13 at TT, and 84 in mode shift at FF and one at TT.
Each routed the layout afresh without a marker:

.. code-block:: text

   F21: route_eco: 55 endpoints take hold cells
   F21:     Completing 100% with 0 violations.
   F22: route_eco: 135 endpoints take hold cells
   F22:     Completing 100% with 0 violations.

Sign-off with ``--record`` on each build (runs S35 and S36) gave SIGNOFF PASS
with 28 checks, and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ofmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ofmt_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The before-and-after figures are listed in the following table. Before is
the release 1.1 build of each grade (runs F10 and F14, their final databases
rebuilt by F15 and F16), after is F21 and F22. Hold buffers are counted by
``make hold-census`` and set out by ``scripts/release_table.py``. Timing and
power are sign-off's, from the ``--record`` runs, with hold at each mode
and corner and the workload's power groups.

================================= ======== ======== ======== ========
Figure                            1.1, 800 F21, 800 1.1, 900 F22, 900
================================= ======== ======== ======== ========
Hold buffers                      9,594    1,764    9,868    1,238
Hold buffer area (um2)            699.4    128.6    719.4    90.2
From the tree, mode func          7,835    731      8,024    933
From the tree, mode shift         1,712    974      1,734    154
From global routing               47       0        110      0
From the routed layout            0        59       0        151
Ending on SI only                 4,054    31       4,105    42
Ending on SI and logic            2,321    0        2,420    0
Ending on D of a scan flop        643      36       678      175
Ending on other logic             2,557    1,676    2,646    976
Ending on macro pins              19       21       19       45
Scan hops within one leaf         2,519    4,821    2,467    4,819
Scan hops between sibling leaves  1,499    65       1,447    57
Scan hops between branches        975      107      1,079    117
Scan and tester input delay cells 208      104      195      41
Placed cells                      50,571   42,791   50,977   42,265
Cell area (um2)                   6,108.3  5,552.4  6,146.3  5,510.0
Setup, func, SS (ps)              +114.5   +119.0   +33.6    +21.6
Setup, shift, SS (ps)             +790.0   +735.0   +788.5   +775.0
Hold, func, SS (ps)               +48.3    +34.4    +41.6    +30.6
Hold, func, TT (ps)               +30.4    +21.9    +27.3    +20.5
Hold, func, FF (ps)               +18.1    +12.2    +14.1    +11.7
Hold, shift, SS (ps)              +48.3    +27.2    +41.6    +34.1
Hold, shift, TT (ps)              +30.0    +21.9    +27.3    +21.3
Hold, shift, FF (ps)              +17.4    +11.8    +14.1    +11.3
Power (mW)                        29.17    29.07    31.10    30.97
Macros (mW)                       23.27    23.27    24.48    24.47
Clock (mW)                        1.73     1.72     1.94     1.94
Sequential (mW)                   2.50     2.50     2.81     2.81
Combinational (mW)                1.67     1.57     1.88     1.75
Leakage (mW)                      1.24     1.24     1.24     1.24
================================= ======== ======== ======== ========

The hold buffers fell to 18% of the baseline in the 800 MHz grade and 13%
in the 900 MHz grade, against the target of at most half. The placed cells
fell by 7,780 and 8,712, nearly all of them hold buffers and delay cells.
The worst hold lies 1.8 ps and 1.3 ps over sign-off's 10 ps margin, in mode
shift at FF, against 7.4 ps and 4.1 ps in release 1.1. Power changed by
less than 0.2 mW, since the hold buffers' share of it was small. The 900
MHz grade's setup at SS fell from +33.6 ps to +21.6 ps on the new layout.

4. Placed cells by origin
=========================

The census gives the placed cells of each build by origin, as listed in the
following table.

=================== ========== ========== ==========
Origin              F21 cells  F22 cells  F21 um2
=================== ========== ========== ==========
Synthesis           33,171     33,169     3,269.6
Scan flops          5,001      5,001      1,822.9
Port buffers        339        339        25.5
Clock tree          258        255        69.0
Timing repair       2,141      2,210      228.0
Hold buffers        1,764      1,238      128.6
Delay cells         117        53         8.9
Total               42,791     42,265     5,552.4
=================== ========== ========== ==========

5. Sign-off runs and project checks
===================================

In F19 the project's ``path_groups`` check failed in mode func at SS and FF,
and every other script of the project passed. The check took the hold cut
to the SI pins (specification 15.2), which ``write_sdc`` merges with the hold
cut at the untimed ``scan_out`` ports, for a false path between the clocks:

.. code-block:: text

   FAIL: false path between the clocks: set_false_path -hold -to [list [get_ports {scan_out[0]}] ...
   path_groups: FAIL, mode func, corner SS, 1 finding

Commit ae27615 lets the check accept that cut alone: a hold-only false path
in mode func with no -from or -through part, whose -to list holds only SI
pins of scan flops and untimed ports. On F21's final database it passed,
and it failed on two planted constraints, a hold cut that also named a D
pin (``write_sdc`` merged it into the same command) and a setup cut to one
SI pin:

.. code-block:: text

   good: hold cut to 5001 scan inputs: set_false_path -hold -to [list ...
   good: path_groups: PASS, mode func, corner SS
   bad1: FAIL: false path between the clocks: set_false_path -hold -to [list ...
   bad2: FAIL: false path between the clocks: set_false_path -setup -to [get_pins {g_engine[0].u_engine.word[29]$_DFFE_PP_/SI}]

The first ``make signoff-checks`` on F21 and F22 (runs S33 and S34) ran
beside the two ``--record`` runs. The kernel killed the 900 MHz one for
memory (four sign-off runs of about 10 GB each at their peak), and the
800 MHz one was then stopped by hand. ``signoff run --release`` at commit
5cc372a, which holds the new ``runs/signoff.csv``, gave SIGNOFF PASS with 29
checks on both builds (runs S37 and S38), with nothing pending:

.. code-block:: text

   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-checks`` at commit ae27615, the release commit, then ran on
both builds (runs S39 and S40). The sign-off command gave SIGNOFF PASS with
29 checks, the record within 2% of the new ``runs/signoff.csv``, and all 17
checks passed in each grade:

.. code-block:: text

   F21: signoff: PASS signoff: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F21: signoff: PASS path_groups_SS: path_groups: PASS, mode func, corner SS
   F21: signoff: PASS slvt_share: slvt_share: PASS, SLVT 11.24% against 32%
   F21: signoff-checks: PASS (17 passed)
   F22: signoff: PASS signoff: SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F22: signoff: PASS slvt_share: slvt_share: PASS, SLVT 11.33% against 32%
   F22: signoff-checks: PASS (17 passed)

``signoff run --release`` at commit ae27615 gave SIGNOFF PASS with 29
checks and nothing pending on both builds again (runs S41 and S42).

CI passed in clean clones with an empty HOME at commits 5cc372a and ae27615
(12 passed, 0 failed, 1,515 s and 1,491 s, beside the sign-off runs). The
consoles are in ``runs/f21/`` and ``runs/f22/``, where
``make_signoff_first.txt`` is that of F19 or F20.

6. Unchecked
============

When this record was written, no ``make signoff`` from an empty build
folder had run at the release commit. Runs F23 and F24 later did so in
both grades, with SIGNOFF PASS, all project checks passing and the same
figures as F21 and F22 (record F23). The stages up to the detailed route of F21 and F22 come from commit
cc0594b, whose flow equals the release's up to there, and the later stages
from commit 4a2c82f, whose flow equals the release's. The route stage's
stamp was renewed by hand for the split (section 1).

The worst hold lies 1.3 ps over sign-off's margin in the 900 MHz grade and
1.8 ps in the 800 MHz grade. The routed hold stage leaves every endpoint at
13.3 ps or more in its own view, so the fresh detailed route of the whole
layout cost the worst endpoint at least 2.0 ps, within the 3.3 ps that the
margin allows for it (specification 15.3).
