..
   ===========================================================================
   f29_macro_clock_lead.rst : macro clock pins held within 40 ps of their registers
   ===========================================================================

===========================================================
F29 and F30: macro clock pins within the plan's 40 ps lead
===========================================================

1. Purpose
==========

The 900 MHz grade's build of the mended RTL (run F28, record F27) missed
the clk_h skew target: 82.7 ps at SS with the macro clock pins counted,
against 80 ps. These runs judge a change of the tree stage that keeps the
macro clock pins within the clock tree plan's lead (specification 12), and
build both grades with it from empty build folders.

2. Cause
========

The skew with the macros counted runs from the earliest macro clock pin to
the latest register. In F28 the earliest was the row buffer macro
``u_rowbuf.u_rowbuf_b1_l2`` at 283.5 ps at SS and the latest the input skid
buffer register ``u_in_skid.main_data[104]`` at 366.2 ps; the register
arrivals alone spread over 55.1 ps (311.1 to 366.2 ps). The tree builder
gave the clk_h tree eight branch buffers at its third level, each driving
10 to 16 leaf buffers. The two western branches reach their leaves over the
longest wires (up to 131.4 ps of slew at SS at a leaf input), and their
registers lie 340 to 366 ps, against 311 to 335 ps in the east. The macro
clock buffers hang on the first-level nets, one level above the branch
buffers (specification 12), so the pins did not move with those late
registers: the tree stage's estimate already put them 41.0 to 58.7 ps ahead
of the mean clk_h register arrival, where the plan intends 20 to 40 ps, and
the stage only warned (FLW-0933) for the four beyond its 50 ps bound.

Two other changes were tried first, in one session on F28's final
database with its parasitics, and rejected: a BUFx24 in place of the
BUFx12f of each western branch buffer, and of the first-level buffer above
them, made the skew worse (82.7 to 87.1 ps), because the wire, not the
driver, sets those arrivals, and the larger input loads the level above.

3. Change
=========

Commit d275c95: a macro clock pin that the tree stage's estimate puts more
than ``MACRO_CLOCK_LEAD`` ahead of the mean of its tree's registers gets
delay cells (``MACRO_DELAY_CELL``, BUFx2 SLVT) ahead of its buffer, one at
a time, until it lies within that lead. ``MACRO_CLOCK_LEAD`` fell from 50
to 40 ps, the plan's bound. A BUFx2 SLVT cell adds 18.0 ps there at SS on
the placement estimate, BUFx4 SLVT 18.7 ps, BUFx4 LVT (the flow's clock
delay cell) 34 to 36 ps and BUFx2 RVT 30.5 ps, as measured in front of two
macro buffers of F28's tree database. No register clock changes, so the
registers' mean and the tree alignment stay as they were.

4. Runs
=======

Runs D5 and D6 ran the tree stage alone (``make cts``) at the change, with
copies of F28's and F27's placed databases in their build folders, so
that no earlier stage ran again. F29 (``make signoff NUM_CORES=8``) and
F30 (``make signoff GRADE=900 NUM_CORES=8``) then started side by side at
02:12 in two clean clones of commit d275c95, each with an empty build
folder; their placed databases equal F27's and F28's, and their tree
databases equal those of D6 and D5 (MD5 sums).

The skew with the macros counted at SS, as the estimate of each stage
gives it (the clk_h tree, read in one session of the slow corner):

=============================== ======== ======== ======== ========
Stage                           F27,     F29,     F28,     F30,
                                800 MHz  800 MHz  900 MHz  900 MHz
=============================== ======== ======== ======== ========
Tree, placement estimate        67.7     61.6     90.3     65.8
Global route estimate           69.8     65.3     91.4     63.0
Final, clock report             60.7     57.1     82.7     53.5
=============================== ======== ======== ======== ========

F30's extracted layout before the clock leaf and hold stages gave 54.8 ps
in the same session. In the final layouts the macro clock pins lie 14.0 to
34.7 ps ahead of the mean clk_h register arrival at SS in F29 and 18.9 to
29.1 ps in F30 (32.0 to 39.6 ps in F27, 42.5 to 52.1 ps in F28).

The clock leaf stage split no leaf in F29 and split the leaf of engine 0's
gated clock in F30 (one register clock pin at 67.4 ps at TT, 15 sinks moved
to a new buffer 12.0 um from the leaf buffer), as in F28. The routed hold
stage put 218 delay cells at 213 endpoints in F29, from lists of 182
endpoints in mode func at FF and 195 in mode shift at FF, and 246 delay
cells at 237 endpoints in F30. The times of the stages were as follows.

================================== ============= =============
Stage                              F29, 800 MHz  F30, 900 MHz
================================== ============= =============
Synthesis to global route          36 min        38 min
Detailed route                     1 h 32 min    1 h 31 min
Clock leaf stage                   2 min, no     58 min, one
                                   leaf split    leaf split
Routed hold stage                  1 h 40 min    1 h 46 min
Final database and GDS             6 min         5 min
GDS reached after                  3 h 57 min    4 h 59 min
Whole make signoff                 4 h 52 min    5 h 51 min
================================== ============= =============

5. Results
==========

Sign-off of F29 inside ``make signoff`` (run S57) gave SIGNOFF PASS with 29
checks, the record against the rows of S50 included, all 16 scripts of the
project passed, and ``make signoff`` ended with ``signoff-checks: PASS (17
passed)`` and exit status 0 (``runs/f29/make_signoff.txt``). ``signoff run
--release`` on F29 at commit 19da003 (run S59) gave the same:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 16 scripts of the project passed on F30, the clock report at SS, TT
and FF in both modes and the comparison of both timing models with the
routed block (339 ports) among them, and ``make signoff`` ended with
``signoff-checks: FAIL (16 passed, failed: signoff)``
(``runs/f30/make_signoff.txt``). Sign-off of F30 (run S58) failed one goal,
and the record against the rows of S54 passed:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
         fail hold_slack_ns: 0.009722 (at least 0.01)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ofmt_900 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold path, in mode shift at FF, runs from the port
``s_axil_wdata[8]`` to ``u_regs.height_reg[8]`` at +9.72 ps. That endpoint
was on none of the routed hold stage's lists. Record F31 found the cause:
that stage set the port budgets from another reference register than
sign-off's and read the path at +14.56 ps; the detailed route did not move
it. The goal stands in ``signoff/pending``.
The ``--release`` run on F30 was stopped, since it would fail on the same
goal.

The figures of both grades against F27 and F28 are listed in the following
table. Timing, power and IR drop are sign-off's (S52, S53, S57, S58); hold
buffers are counted by ``make hold-census``.

================================= ========== ========== ========== ==========
Figure                            F27, 800   F29, 800   F28, 900   F30, 900
================================= ========== ========== ========== ==========
clk_h skew, macros, SS (ps)       60.7       57.1       82.7       53.5
Hold buffers                      1,229      1,395      1,736      2,086
Hold buffer area (um2)            89.6       101.7      126.6      152.1
From the tree, mode func          999        1,013      1,302      1,090
From the tree, mode shift         114        164        79         750
From the routed layout            116        218        355        246
Ending on macro pins              2          156        29         147
Placed cells                      42,076     42,224     42,661     43,019
Setup, func, SS (ps)              +141.3     +139.6     +54.0      +55.2
Hold, func, SS (ps)               +34.2      +29.9      +34.4      +34.6
Hold, func, FF (ps)               +12.5      +11.2      +12.5      +11.5
Hold, shift, SS (ps)              +27.7      +28.3      +32.8      +34.0
Hold, shift, FF (ps)              +12.3      +11.5      +12.1      +9.7
Power (mW)                        29.09      29.09      31.11      31.10
Static IR drop, VDD (%)           1.64       1.64       1.79       1.79
================================= ========== ========== ========== ==========

The delayed macro clock pins cost hold at the row buffer's write data: in
F29, 150 of the 182 endpoints on the routed hold stage's list of mode func
at FF were ``wd_in`` pins of the six delayed row buffer macros. F30's tree
stage put 750 hold buffers in mode shift, against 79 in F28; the cause was
not traced.

6. Open and unchecked
=====================

The 900 MHz grade misses the 10 ps hold margin by 0.28 ps, so no release
holds the current RTL, and release 1.2 stays the last release of both
grades. A scripted hold repair on the final routed database of the grade,
then ``make signoff GRADE=900 NUM_CORES=8`` in a clean clone and
``--release`` on both builds, is the next work.

The consoles are in ``runs/f29/`` (``make_signoff.txt``, ``signoff.txt``
for S57, ``signoff_release.txt`` for S59) and ``runs/f30/``
(``make_signoff.txt``, ``signoff.txt`` for S58), with the build folder's
absolute path cut to ``build/``. CI did not run on
commit d275c95; its flow up to global placement equals that of commit
56affe1, where it passed.
