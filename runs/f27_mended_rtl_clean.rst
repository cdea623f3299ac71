..
   ===========================================================================
   f27_mended_rtl_clean.rst : both grades of the mended RTL from clean clones
   ===========================================================================

========================================================
F27 and F28: both grades of the mended RTL, clean clones
========================================================

1. Purpose
==========

Commit dfc3bdc mends SURFACES and STATUS.BUSY (record F25). Its 800 MHz
grade was built once (run F25), and its 900 MHz grade build (run F26) was
killed for memory. These runs build both grades of that RTL again from
empty build folders, to sign them off as one release. The 800 MHz grade
passed every check; the 900 MHz grade missed the clk_h skew target, so no
release was made.

2. Runs
=======

``make signoff NUM_CORES=8`` (run F27) and ``make signoff GRADE=900
NUM_CORES=8`` (run F28) started side by side at 19:12 in two clean clones
of commit cc876a2, each with an empty build folder. That commit holds the
rows of ``ofmt`` that S50 wrote from F25, and release 1.2's rows of
``ofmt_900``; its RTL, bench, constraints and flow equal dfc3bdc's. Beside
the two detailed routes ran only two single-thread DEF dumps of global-route
databases (section 3). The times of the stages were as follows.

================================== ============= =============
Stage                              F27, 800 MHz  F28, 900 MHz
================================== ============= =============
Synthesis to global route          34 min        32 min
Detailed route                     1 h 20 min    1 h 21 min
Clock leaf stage                   2 min, no     54 min, one
                                   leaf split    leaf split
Routed hold stage                  1 h 27 min    1 h 23 min
Final database and GDS             5 min         6 min
GDS reached after                  3 h 29 min    4 h 16 min
Whole make signoff                 4 h 14 min    5 h 06 min
================================== ============= =============

The routed hold stage put 116 delay cells at 116 endpoints in F27, from
lists of 78 endpoints in mode func at FF, 6 in mode func at TT and 94 in
mode shift at FF, and 355 delay cells at 298 endpoints in F28, from 88, 1
and 253 endpoints; an endpoint on more than one list takes the largest
count.

The clock leaf stage of F28 split one leaf, that of engine 0's gated clock
(``clknet_leaf_3_g_engine[0].u_engine.engine_clk``, one register clock pin
at 58.2 ps at TT against the stage's 55 ps threshold), and moved 15 sinks to
a new buffer 12.0 um from the leaf buffer; release 1.2's builds needed no
split. Its detailed route of the whole routed database went from 173
markers after the first pass to none after four more iterations.

From 22:47 on, when sampling began, the memory in use peaked at 35.9 GB
while F28's routed hold stage ran beside F27's sign-off (run S52). The
record run S54 started on F28's final database while F28's own sign-off
(run S53) ran, in a third clone of cc876a2 that shares F28's build folder
and writes to an output folder of its own, so that the rows it renews
could not reach S53. The release runs S55 and S56 ran side by side in two
clones of commit 964c8a9 on the same build folders, beside the last of
F28's project scripts.

The consoles are in ``runs/f27/`` (``make_signoff.txt``, ``signoff.txt``
for S52, ``signoff_release.txt`` for S56) and ``runs/f28/``
(``make_signoff.txt``, ``signoff.txt`` for S53, ``signoff_record.txt`` for
S54, ``signoff_release.txt`` for S55), with the build folder's absolute
path cut to ``build/``.

3. Repeatability
================

F26 was killed in the routed hold stage. Up to that point F28 wrote the
same databases: ``4_cts.odb``, ``5_1_grt.odb`` and ``5_3_fillcell.odb``
have the same MD5 sums in both, and the routed hold stage took the same
lists of endpoints.

F27's final layout equals F25's. The DEF written from the two final
databases is the same, the netlists are the same, and the parasitics differ
only in their date line. Every figure and item of S52's report equals that
of S51, run on F25, but the simulation time and the log paths. The
databases themselves differ in their bytes from the global route on
(``5_1_grt.odb``), although that stage's input database, its log, its
route guides and the DEF written from both are the same; what differs
inside the databases was not traced.

4. Results, 800 MHz grade
=========================

Sign-off of F27 inside ``make signoff`` (run S52) gave SIGNOFF PASS with 29
checks, the record against the rows of S50 included:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 16 scripts of the project passed, and ``make signoff`` ended with
``signoff-checks: PASS (17 passed)`` and exit status 0
(``runs/f27/make_signoff.txt``). The hold census of F27 (``make
hold-census``) gave 1,229 hold buffers and 4,993 scan hops in both modes,
and its table equals F25's. The figures are those of F25 in record F25,
section 5. ``signoff run --release`` on F27 at commit 964c8a9 (run
S56) gave SIGNOFF PASS with 29 checks, the record included, and nothing
pending:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Results, 900 MHz grade
=========================

Sign-off of F28 inside ``make signoff`` (run S53) passed 28 checks and
failed the record, whose rows of ``ofmt_900`` still held release 1.2's
figures:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
         fail excepted_endpoints: 5165, recorded as 5161 (within 0.02)
         fail setup_slack_ns: 0.054047, recorded as 0.021603 (within 0.0222)
         fail wire_length_um: 3.2778e+05, recorded as 3.1782e+05 (within 6.36e+03)
   SIGNOFF FAIL ofmt_900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The excepted endpoints rose by the same four as in the 800 MHz grade
(record F25, section 5). ``signoff run --record`` on F28 (run S54) gave
SIGNOFF PASS with 28 checks, the record not applicable, and wrote the
grade's rows (commit 964c8a9):

.. code-block:: text

   SIGNOFF PASS ofmt_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on F28 at commit 964c8a9 (run S55) gave
SIGNOFF PASS with 29 checks, the record included, and nothing pending:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command's checks therefore all pass on F28; the project's
clock report does not.

Of the project's 16 scripts 14 passed, the comparison of both hand-off
timing models with the routed block (339 ports at SS and FF) and the SLVT
share (14.15%) among them, and ``make signoff`` ended with
``signoff-checks: FAIL (14 passed, failed: signoff clock_report_func_SS
clock_report_shift_SS)`` (``runs/f28/make_signoff.txt``). The clock report
failed at SS in both modes on one finding:

.. code-block:: text

   FAIL: clk_h skew 82.7 ps (u_rowbuf.u_rowbuf_b1_l2.u_macro/clk at 283.5, u_in_skid.main_data[104]$_DFFE_PP_/CLK at 366.2) is over 80 ps
   clock_report: FAIL, mode func_900, corner SS, 1 finding
   FAIL: clk_h skew 82.7 ps (u_rowbuf.u_rowbuf_b1_l2.u_macro/clk at 289.4, u_in_skid.main_data[104]$_DFFE_PP_/CLK at 372.1) is over 80 ps
   clock_report: FAIL, mode shift, corner SS, 1 finding

The clock report of mode func at SS gave the following insertion delays
and skews:

.. code-block:: text

   tree   clock      sinks macros insert min insert max  limit     skew  limit  result
   clk    clk         1944      0      290.3      321.4    350     31.1     80  pass
   clk_h  clk_h       2630      9      283.5      366.2    420     82.7     80  fail
   clk_q  clk_q        442      0      289.7      322.1    420     32.3     80  pass

The nine macro clock pins arrive 42.5 to 52.1 ps ahead of the mean clk_h
register arrival, against 32.0 to 39.6 ps in F27 and about 35 ps in the
clock tree plan (specification 12). The latest clk_h register,
``u_in_skid.main_data[104]``, is 30.6 ps behind the mean; the sign-off
command's port skew check found it the furthest of the 306 clk_h port
registers from their mean, 27.3 ps, within its 111 ps limit. Its leaf
buffer, ``clkbuf_leaf_15_clk_h``, drives 30 registers (10 of the input
skid buffer, 9 of the dispatcher and 11 of reconstruction), and its input,
the branch net
``clknet_3_2_0_clk_h``, has the tree's worst clock-path slew, 131.4 ps at
SS (72.0 ps is the clk_h tree's worst in F27). The clock trees are those
that the tree stage built: the clock leaf stage split only a leaf of
engine 0's gated clock, and the routed hold stage adds no clock buffer.
F26 built the same tree (``4_cts.odb`` equal), so its layout would have
missed the target as well. The other figures of the grade against release
1.2's build (run F22, record F19) and this release's 800 MHz grade are
listed in the following table. Hold buffers are counted by ``make
hold-census``; timing and power are sign-off's (S53).

================================= ========== ========== ==========
Figure                            F22, 900   F28, 900   F27, 800
================================= ========== ========== ==========
Hold buffers                      1,238      1,736      1,229
Hold buffer area (um2)            90.2       126.6      89.6
From the tree, mode func          933        1,302      999
From the tree, mode shift         154        79         114
From global routing               0          0          0
From the routed layout            151        355        116
Ending on SI only                 42         41         45
Ending on D of a scan flop        175        434        154
Ending on other logic             976        1,232      1,028
Ending on macro pins              45         29         2
Scan hops within one leaf         4,819      4,816      4,822
Placed cells                      42,265     42,661     42,076
Cell area (um2)                   5,510.0    5,527.4    5,482.8
Setup, func, SS (ps)              +21.6      +54.0      +141.3
Setup, shift, SS (ps)             +775.0     +729.3     +742.2
Hold, func, SS (ps)               +30.6      +34.4      +34.2
Hold, func, TT (ps)               +20.5      +21.9      +20.3
Hold, func, FF (ps)               +11.7      +12.5      +12.5
Hold, shift, SS (ps)              +34.1      +32.8      +27.7
Hold, shift, TT (ps)              +21.3      +21.4      +21.6
Hold, shift, FF (ps)              +11.3      +12.1      +12.3
Power (mW)                        30.97      31.11      29.09
Macros (mW)                       24.47      24.48      23.27
Static IR drop, VDD (%)           1.77       1.79       1.64
Register clock slew, TT (ps)      47.5       44.0       43.8
================================= ========== ========== ==========

The 900 MHz grade's setup rose by 32.4 ps on the new layout, and its hold
buffers by 498, most of them from the tree in mode func and from the
routed hold stage. The hold buffers stay at 18% of release 1.1's 9,868,
against the target of at most half.

6. Open and unchecked
=====================

The 900 MHz grade of the mended RTL misses the clk_h skew target, so no
release holds that RTL, and release 1.2 stays the last release of both
grades. Mending the skew needs a change of the clock tree, in the tree
stage or as a scripted stage on the routed layout, and then ``make
signoff GRADE=900 NUM_CORES=8`` in a clean clone; neither was started in
this session, because a build takes over four hours. The tree stage is
shared by both grades, so a change there needs the 800 MHz grade built
again as well.

``make signoff GRADE=900`` has not run in a clean clone of commit
964c8a9, which holds the rows that S54 wrote; S55 judged F28 against them
with ``--release``. The hand-off views of both builds were written and
model-checked by ``make signoff`` and are not kept in the repository.

CI (``.ci/run``) passed in a clean clone of commit 56affe1 with an empty
HOME, alone on the machine: 12 passed, 0 failed, in 28 min.
