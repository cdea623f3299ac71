..
   ===========================================================================
   index.rst : table of implementation and sign-off runs
   ===========================================================================

========================
Tideland-OFMT run record
========================

1. Flow runs
============

Every flow run that decided something is listed in the following table, with
its record. Slack is at SS in mode func, in ps, worst over the three clocks
unless noted, and hold is the worst at FF. Overflow is the global-route
overflow, or the placement overflow before routing. A dash marks a figure
that the stage does not give.

======= ======== ================== ======== ====== ====== ========== ===== ========== ========
Run     Commit   Stage reached      WNS      TNS    Hold   Overflow   DRC   Area um2   Cells
======= ======== ================== ======== ====== ====== ========== ===== ========== ========
R01     3f42b58  synthesis          \-       \-     \-     \-         \-    \-         41,769
P01     6ab1fbd  legalized place    +160     0      \-     0.099      \-    5,209      39,724
F01     a182be2  GDS                +115     0      +0.3   0          0     5,765      46,864
F02     a182be2  GDS, make signoff  +36      0      +5.4   0          0     5,846      47,758
F03     2c96dcc  GDS, make signoff  +113     0      +5.9   0          0     5,838      46,865
F04     6a1f338  GDS, make signoff  +112     0      +0.3   0          0     5,887      47,529
F05     22682f2  GDS, make signoff  +112     0      +0.3   0          fail  5,887      47,529
F06     5685c2a  GDS, from the ECO  +112     0      +0.3   0          0     5,887      47,529
F07     4947166  GDS, make signoff  +112     0      +0.3   0          0     5,887      47,529
======= ======== ================== ======== ====== ====== ========== ===== ========== ========

2. Sign-off runs
================

The runs of the sign-off command are listed in the following table.

======= ======== ========================== ==========================================
Run     Commit   Checks                     Result
======= ======== ========================== ==========================================
S01     1e92705  lock, design, bench        PASS; 16,000 samples per 1,000 clk_q
                                            cycles, row latency 10 clk_q cycles
S02     1e92705  coverage, mutants          coverage PASS; mutants ERROR, the bench
                                            failed with no mutant on (record M01)
S03     15ac600  lock, design, bench,       PASS; mutants 28 of 30 and 17 of 20,
                 coverage, mutants          coverage lines 100%, branches 98.3%
S04     b03e30e  lock, design, bench,       PASS; mutants 29 of 30 and 18 of 20,
                 coverage, mutants          coverage lines 100%, branches 98.3%
S05     a182be2  all others, on F01, in     FAIL: slack (hold in mode shift), clocks,
                 groups                     electrical; the rest pass or are not
                                            applicable (record F01)
S06     a182be2  full run from make         FAIL: slack (hold in mode shift), clocks,
                 signoff (F02)              electrical; setup +93.4 ps (record F02)
S07     54918f6  design, bench, coverage,   PASS; 12 runs with ``planes``, mutants
                 mutants                    29 of 30 and 19 of 20, coverage lines
                                            100%, branches 98.3% (record M01)
S08     2c96dcc  full run from make         FAIL: grid, ir, clocks (tree), electrical,
                 signoff (F03)              hold in mode shift; port skew and clock
                                            slew now pass (record F03)
S09     6a1f338  full run from make         FAIL: electrical, 2 pins over the slew
                 signoff in a clean clone   limit; every other check passes or is
                 (F04)                      not applicable (record F04)
S10     22682f2  full run from make         FAIL: routing, DRC, LVS, after the ECO
                 signoff in a clean clone   stage dropped the router's patches; slew
                 (F05)                      passes (record F05)
S11     5685c2a  full run, F06              FAIL only on the cleared slew row and the
                                            unrecorded run (record F05)
S12     baac087  full run with --record,    PASS, runs/signoff.csv written (record
                 F06                        F05)
S13     4947166  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv (record F07)
                 (F07)
======= ======== ========================== ==========================================

3. Own checks
=============

The four-state simulation (``scripts/sim_fourstate.sh``) passed at commit
3f42b58, with every control output known in the 200 clk cycles after reset.
Run once with the ``div_align`` pulse removed from its stimulus, it failed on
all 200 cycles, because the divider then never leaves the unknown state.

4. RTL freeze
=============

The RTL is frozen at commit 14080cb. Its last change, the capture register
of ``div_align`` on the clk tree, was asked for by run F02's clocks check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.2654 ns (at most 0.0625),
   u_clocks.div_q$_SDFFCE_PP1N_/CLK at 0.02323, mean 0.2886;
   2 of 2 port registers over

Run F03 confirmed the fix, with every port register within the limit at
SS, TT and FF. From the freeze on, CI runs the bench with coverage (lines
100%, branches 98.3%) and the mutants at every landing, and an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.
