..
   ===========================================================================
   f35_release_1_3.rst : both grades of the current flow by make signoff
   ===========================================================================

=====================================================
F35 and F36: release 1.3, both grades by make signoff
=====================================================

1. Purpose
==========

The flow of commit 75d8216 reads the port budgets in the routed hold stage
as sign-off does and ends with the trim stage (record F31). It had been
judged only by stage restarts. These runs build both grades of it by ``make
signoff`` from empty build folders, as a release needs, and run ``signoff
run --release`` on both builds.

2. Runs
=======

F35 (``make signoff NUM_CORES=8``) and F36 (``make signoff GRADE=900
NUM_CORES=8``) started side by side at 15:24:55 in two clean clones of
commit 75d8216, each with an empty build folder linked under
``/var/cache``. The RTL, constraints and flow up to the clock leaf stage
are those of commit d275c95 (runs F29 and F30).

F36 repeats F30 up to the clock leaf stage: its placed, tree, global route,
detailed route and clock leaf databases equal F30's (MD5 sums; the detailed
route ``b708faed...``, the clock leaf database ``7abd3a20...``). Its routed
hold stage's lists equal those of F33 (139 endpoints in mode func at FF and
248 in mode shift at FF). Its routed hold database differs from F33's in
its bytes; the trim that followed found no endpoint under 10.1 ps in any
mode or corner and changed nothing.

F35 repeats F29 up to the tree stage (``4_cts.odb`` equal). Its global route
database differs from F29's in 868 bytes, although the logs of the two
stages agree line for line except for run times; the detailed route that
followed therefore differs from F29's. The clock leaf stage split no leaf.
The routed hold stage listed 182 endpoints in mode func at FF and 196 in
mode shift at FF (none at SS or TT), 214 endpoints in all, and its route
ended with no marker after four iterations. The trim found no endpoint
under 10.1 ps and changed nothing.

The times of the stages were as follows.

================================== ============= =============
Stage                              F35, 800 MHz  F36, 900 MHz
================================== ============= =============
Synthesis to global route          34 min        34 min
Detailed route                     1 h 23 min    1 h 22 min
Clock leaf stage                   2 min, no     51 min, one
                                   leaf split    leaf split
Routed hold stage                  1 h 30 min    1 h 36 min
Trim stage                         9 min, no     9 min, no
                                   change        change
Final database and GDS             6 min         6 min
GDS reached after                  3 h 44 min    4 h 38 min
Whole make signoff                 4 h 32 min    5 h 16 min
================================== ============= =============

3. Results
==========

Sign-off of F35 inside ``make signoff`` (run S64) gave SIGNOFF PASS with 29
checks, the record against ``runs/signoff.csv`` included; all 16 scripts of
the project passed, and ``make signoff`` ended with ``signoff-checks: PASS
(17 passed)`` and exit status 0 (``runs/f35/make_signoff.txt``).
``signoff run --release`` on F35 at commit 75d8216 (run S66) gave the same,
with nothing pending:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of F36 inside ``make signoff`` (run S65) failed two checks; the
record passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 178 s
         fail slew/func/SS: 1 pins over; worst _55789_/B 0.3229 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _55789_/B 0.3229 ns (at most 0.32)
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/hold_slack_ns: nothing fails under the pending row ofmt_900:goals:hold_slack_ns: remove the row
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ofmt_900 (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The hold goal itself passed: +11.417 ps at FF in both modes, as F33 gave
(run S63), so its row left ``signoff/pending``. The slew miss is new to
sign-off but not to the flow. ``_55789_`` is an OA21x2 RVT cell whose B
input net ``_20846_`` is driven by ``_55788_``, an OR5x1 SLVT cell about
81 um away (66.6 um across and 14.6 um up). The slew stage after the
detailed route (``flow/eco.tcl``) swaps each driver over the limit on the
extracted layout to its SLVT flavour and changes no wire; its report for
F36, as for F30, reads:

.. code-block:: text

   round 2: 1 pins over the slew limit
     _55788_ (OR5x1_ASAP7_75t_SL) has no faster flavour

The stage leaves such a driver as it is and does not fail, and no later
stage checks signal slew, although the routed hold stage routes the whole
layout afresh. F30's route brought the pin under 0.32 ns (S58 passed the
electrical check); F36's route, which differs from F30's after the routed
hold stage's new lists, left it 2.9 ps over. All 16 scripts of the project
passed on F36 (``runs/f36/make_signoff.txt``). The two slew items stand in
``signoff/pending`` with their reason, and ``signoff run --only electrical``
with that file (run S67) gave ``OPEN  electrical`` on those two items
alone and, since it ran one check, ``SIGNOFF PARTIAL``. ``--release`` was not run on F36.

The figures of both grades against F29 and F30 are listed in the following
table. Timing, power and IR drop are sign-off's (S57, S58, S64, S65), the
clk_h skew the project's clock report, and hold buffers are counted by
``make hold-census``.

================================= ========== ========== ========== ==========
Figure                            F29, 800   F35, 800   F30, 900   F36, 900
================================= ========== ========== ========== ==========
clk_h skew, macros, SS (ps)       57.1       55.6       53.5       54.5
Hold buffers                      1,395      1,396      2,086      2,097
Hold buffer area (um2)            101.7      101.8      152.1      152.9
From the tree, mode func          1,013      1,013      1,090      1,090
From the tree, mode shift         164        164        750        750
From the routed layout            218        219        246        257
Ending on macro pins              156        156        147        147
Placed cells                      42,224     42,225     43,019     43,030
Setup, func, SS (ps)              +139.6     +135.1     +55.2      +51.6
Hold, func, SS (ps)               +29.9      +30.9      +34.6      +34.6
Hold, func, FF (ps)               +11.2      +11.6      +11.5      +11.4
Hold, shift, SS (ps)              +28.3      +27.8      +34.0      +33.9
Hold, shift, FF (ps)              +11.5      +11.6      +9.7       +11.4
Power (mW)                        29.09      29.09      31.10      31.10
Static IR drop, VDD (%)           1.64       1.64       1.79       1.79
================================= ========== ========== ========== ==========

In F35 the worst hold path at FF is the same in both modes, at +11.558 ps:
``u_rowbuf.write_tile[484]`` to the write data pin ``wd_in[100]`` of the row
buffer macro ``u_rowbuf_b1_l3``, an estimate (integration notes 9). The
next, +11.567 ps in mode func, runs from ``u_assembly.tile_magnitude[360]``
to ``u_recon.hold_magnitude[360]`` and touches no macro. The worst setup
path, +135.1 ps at SS, ends in engine 3's bit-plane loop
(``g_engine[3].u_engine.magnitude[122]``).

4. Probe of the slew miss
=========================

A probe on F36's final database (run D7), in one OpenROAD session with the SS
libraries read first (the flow's ``SLOW_LIB_FILES``), the hand-off SDC of
mode func and the final parasitics, read the pin's slew and then put the
two-drive flavour in place of the driver, with no wire changed:

.. code-block:: tcl

   read_db build/flow_900/results/asap7/ofmt/g900/6_final.odb
   read_sdc build/handoff_900/ofmt_func.sdc
   set_propagated_clock [all_clocks]
   read_spef build/flow_900/results/asap7/ofmt/g900/6_final.spef
   get_property [get_pins _55789_/B] slew_max
   replace_cell _55788_ OR5x2_ASAP7_75t_SL
   get_property [get_pins _55789_/B] slew_max

The slew at ``_55789_/B`` was 322.9 ps before and 190.9 ps after (the
driver's output 308.8 ps before). The driver's own B input slews 281.7 ps,
under the limit but near it. The cell is 0.054 um wider, so a repair of
this kind needs legal placement and routing of its nets, which the probe
did not do. No change of the flow was made.

5. Release and open items
=========================

Release 1.3 is commit 75d8216 in the 800 MHz grade: run F35, signed off by
S64 and ``--release`` S66. The 900 MHz grade of that commit is not signed
off, and its last release stays 1.2.

- The slew stage must mend or refuse a driver that has no faster flavour,
  and the signal slew must be checked after the routed hold stage's fresh
  route; then both grades need ``make signoff`` in clean clones again and
  ``--release``. Neither was done in this session.
- F35's global route database differs from F29's in 868 bytes with the
  same inputs and the same log figures, so the 800 MHz grade's layout is
  not repeated exactly from there on. The cause was not traced.
- Hold room above the 10 ps margin is 1.6 ps (F35) and 1.4 ps (F36), at a
  row buffer write data pin in both, an estimate.
- The tree stage's hold sessions and the hand-off SDC of mode shift still
  set the port budgets with ``scan_en`` held at 1 (record F31, section 6).

The consoles are in ``runs/f35/`` (``make_signoff.txt``, ``signoff.txt``
for S64, ``signoff_release.txt`` for S66) and ``runs/f36/``
(``make_signoff.txt``, ``signoff.txt`` for S65, ``signoff_pending.txt``
for S67), with the build folder's absolute path cut to ``build/``. CI
passed on a clean checkout of commit 75d8216 (27 min).
