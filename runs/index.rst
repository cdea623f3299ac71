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
unless noted, and hold is the worst at FF, as the flow's final report gives
it with both corners in one session. For clk_h it lies below sign-off's
figure, which the record of each run gives. Overflow is the global-route
overflow, or the placement overflow before routing. A dash marks a figure
that the stage does not give.

Paths in the report excerpts are given from the repository root. The
excerpts of runs F03 to F11 were cut again with the build folder shortened
to that form, and their figures are unchanged.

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
F08     1074560  GDS, from the tree +119     0      +6.5   0          \-    6,084      50,241
F09     1074560  GDS, from the tree +118     0      +8.4   0          \-    6,096      50,407
F10     6ab7ba7  GDS, make signoff  +115     0      +8.1   0          0     6,108      50,571
F11     7514369  GDS, make signoff  +115     0      +8.1   0          0     6,108      50,571
F12     8187b96  GDS, 900 MHz       +35      0      +2.5   0          0     6,146      50,976
F13     750a370  GDS, make signoff  +115     0      +8.1   0          0     6,108      50,571
F14     3a1f931  GDS, 900 MHz, from +34      0      +3.2   0          0     6,146      50,977
                 F12's route
F15     7c8f621  GDS, make signoff  +115     0      +8.1   0          0     6,108      50,571
F16     7c8f621  GDS, make signoff, +34      0      +3.2   0          0     6,146      50,977
                 900 MHz
D1      5ca7f8f  tree, 800 MHz      \-       \-     \-     \-         \-    \-         \-
D2      5ca7f8f  global route, both +78, +6  0      \-     0          \-    \-         \-
D3      5ca7f8f  global route, both +80, +6  0      \-     0          \-    \-         \-
D4      a8af673  global route, 800  +78      0      \-     0          \-    \-         \-
F17     5a253dd  GDS, make signoff  +115     0      +10.9  0          0     5,545      42,760
F18     5a253dd  route, 900 MHz,    \-       \-     \-     0          \-    \-         \-
                 killed for memory
F19     cc0594b  GDS, make signoff  +118     0      +11.5  0          0     5,552      42,790
F20     cc0594b  GDS, make signoff, +26      0      +9.5   0          0     5,509      42,258
                 900 MHz
F21     4a2c82f  GDS, from F19's    +119     0      +11.8  0          0     5,552      42,791
                 hold stage
F22     4a2c82f  GDS, 900 MHz, from +22      0      +11.3  0          0     5,510      42,265
                 F20's hold stage
F23     ae27615  GDS, make signoff  +119     0      +11.8  0          0     5,552      42,791
F24     ae27615  GDS, make signoff, +22      0      +11.3  0          0     5,510      42,265
                 900 MHz
F25     dfc3bdc  GDS, make signoff  +141     0      +12.3  0          0     5,483      42,076
F26     dfc3bdc  routed hold stage, \-       \-     \-     \-         \-    \-         \-
                 900 MHz, killed
                 for memory
F27     cc876a2  GDS, make signoff  +141     0      +12.3  0          0     5,483      42,076
F28     cc876a2  GDS, make signoff, +54      0      +12.1  0          0     5,527      42,661
                 900 MHz
D5      d275c95  tree, 900 MHz      \-       \-     \-     \-         \-    \-         \-
D6      d275c95  tree, 800 MHz      \-       \-     \-     \-         \-    \-         \-
F29     d275c95  GDS, make signoff  +140     0      +11.2  0          0     5,493      42,224
F30     d275c95  GDS, make signoff, +55      0      +9.7   0          0     5,556      43,019
                 900 MHz
F31     4d29047  GDS, 900 MHz, trim +53      0      +9.7   0          0     5,556      \-
                 from F30's routed
                 hold database
F32     4d29047  GDS, trim from     +140     0      +11.2  0          0     5,493      42,224
                 F29's, no change
F33     f401b76  GDS, 900 MHz, from +52      0      +11.4  \-         \-    \-         \-
                 F30's clock leaf
                 database
F34     3cc413a  800 MHz, from      \-       \-     \-     \-         \-    \-         \-
                 F29's, stopped
F35     75d8216  GDS, make signoff  +135     0      +11.6  0          0     5,493      42,225
F36     75d8216  GDS, make signoff, +52      0      +11.4  0          0     5,556      43,030
                 900 MHz
D7      75d8216  slew probe on      \-       \-     \-     \-         \-    \-         \-
                 F36's final
                 database
======= ======== ================== ======== ====== ====== ========== ===== ========== ========

Runs D1 to D4 judged the hold repair of release 1.2 up to global routing
(record D1). Their commit is that of the flow they ran, which was then
still being written, so D1 and D2 differ from it in margins and sessions
as the record says. From run F17 on, WNS and hold are sign-off's, one
corner a session, and area and cells the flow's own count. F17's netlist
is faulty at three registers (record F17). F21 and F22 are release 1.2
(record F19). F23 and F24 built it again from empty build folders at the
release commit and gave the same figures (record F23). F25 and F26 are the
builds of commit dfc3bdc, which mends SURFACES and BUSY; the kernel killed
F26 for memory in the detailed route of its routed hold stage (record F25).
F27 and F28 built both grades of that RTL again from empty build folders at
commit cc876a2; F27's layout equals F25's, and F28's clk_h skew misses the
80 ps target at SS (record F27). D5 and D6 ran the tree stage alone with
the delayed macro clock pins of commit d275c95, on copies of F28's and
F27's placed databases, and F29 and F30 built both grades with it from
empty build folders (record F29). F31 to F34 are stage restarts on copies
of F29's and F30's builds after the clock leaf stage, with the trim stage
and the routed hold stage's new reading of the port budgets (record F31). F35
and F36 built both grades of commit 75d8216 from empty build folders
(record F35); F35 is release 1.3 of the 800 MHz grade. D7 probed F36's
slew miss with a larger driver and no wire changed (record F35, section 4).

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
S14     1074560  early, on F07's placed     PASS, 5 checks, with the new placed-
                 database                   database gate (record G01)
S15     1074560  bench, coverage, mutants,  PASS; run ``divider`` with ``+capture``,
                 gatesim                    mutants 29 of 30 and 19 of 20 (survivors
                                            12, 90), coverage lines 100%, branches
                                            99.3% (record M02)
S16     1074560  timing, goals, on F08      FAIL: goal hold_slack_ns, +4.1 ps in mode
                                            shift at FF against 10 ps (record F08)
S17     1074560  timing, goals, on F09      FAIL: goal hold_slack_ns, +5.4 ps in mode
                                            shift at FF against 10 ps (record F08)
S18     6ab7ba7  full run from make         FAIL only on the record, cell area 3.8%
                 signoff in a clean clone   over runs/signoff.csv; hold goal met at
                 (F10)                      +17.4 ps (record F08)
S19     6ab7ba7  full run with --record,    PASS, 28 checks, runs/signoff.csv written
                 F10                        (record F08)
S20     6ab7ba7  full run, F10              PASS, 29 checks, record within 2% of
                                            the new runs/signoff.csv (record F08)
S21     7514369  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv (record F11)
                 (F11)
S22     7514369  full run with --release,   PASS, 29 checks, nothing pending; release
                 F11                        1.0 (record F11)
S23     0d24753  full run of ofmt_900 with  FAIL: clocks, register clock slew 69.1 ps
                 --record, F12              at TT against 60; 27 checks pass, setup
                                            +34.7 ps, hold +15.0 ps (record F12)
S24     3a1f931  full run of ofmt_900 with  PASS, 28 checks, runs/signoff.csv rows of
                 --record, F14              ofmt_900 written (record F14)
S25     750a370  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv (record F13)
                 (F13)
S26     7c8f621  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv (record F16)
                 (F15)
S27     7c8f621  full run with --release,   PASS, 29 checks, nothing pending; release
                 F15                        1.1, 800 MHz grade (record F16)
S28     7c8f621  full run of ofmt_900 from  PASS, 29 checks, record within 2% of
                 make signoff GRADE=900 in  runs/signoff.csv (record F16)
                 a clean clone (F16)
S29     7c8f621  full run of ofmt_900 with  PASS, 29 checks, nothing pending; release
                 --release, F16             1.1, 900 MHz grade (record F16)
S30     5a253dd  full run from make         FAIL: equivalence at three registers, and
                 signoff in a clean clone   power and IR not run since the workload
                 (F17), stopped after 24    failed on the netlist; slack, exceptions,
                 checks                     constrained, clocks, LVS pass (record F17)
S31     cc0594b  full run from make         FAIL only on the record, cell area 9% under
                 signoff in a clean clone   runs/signoff.csv; path_groups failed in
                 (F19)                      mode func on the SI hold cut (record F19)
S32     cc0594b  full run of ofmt_900 from  FAIL: goal hold_slack_ns, +9.5 ps in mode
                 make signoff GRADE=900     shift at FF against 10 ps, and the record
                 (F20)                      (record F19)
S33     4a2c82f  make signoff-checks on     killed by the kernel for memory beside
                 F22                        two record runs (record F19)
S34     4a2c82f  make signoff-checks on     stopped by hand, to leave the memory to
                 F21                        the record runs (record F19)
S35     4a2c82f  full run with --record,    PASS, 28 checks, runs/signoff.csv rows of
                 F21                        ofmt written (record F19)
S36     4a2c82f  full run of ofmt_900 with  PASS, 28 checks, runs/signoff.csv rows of
                 --record, F22              ofmt_900 written (record F19)
S37     5cc372a  full run with --release,   PASS, 29 checks, nothing pending; release
                 F21                        1.2, 800 MHz grade (record F19)
S38     5cc372a  full run of ofmt_900 with  PASS, 29 checks, nothing pending; release
                 --release, F22             1.2, 900 MHz grade (record F19)
S39     ae27615  make signoff-checks on     PASS, 29 checks, record within 2% of
                 F21                        runs/signoff.csv, and 17 of 17 project
                                            checks (record F19)
S40     ae27615  make signoff-checks on     PASS, 29 checks, record within 2% of
                 F22                        runs/signoff.csv, and 17 of 17 project
                                            checks (record F19)
S41     ae27615  full run with --release,   PASS, 29 checks, nothing pending; release
                 F21                        1.2, 800 MHz grade (record F19)
S42     ae27615  full run of ofmt_900 with  PASS, 29 checks, nothing pending; release
                 --release, F22             1.2, 900 MHz grade (record F19)
S43     ae27615  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv, and 17 of 17 project
                 (F23)                      checks (record F23)
S44     ae27615  full run of ofmt_900 from  PASS, 29 checks, record within 2% of
                 make signoff GRADE=900 in  runs/signoff.csv, and 17 of 17 project
                 a clean clone (F24)        checks (record F23)
S45     ae27615  full run with --release,   PASS, 29 checks, nothing pending; release
                 F23                        1.2, 800 MHz grade (record F23)
S46     ae27615  full run of ofmt_900 with  PASS, 29 checks, nothing pending; release
                 --release, F24             1.2, 900 MHz grade (record F23)
S47     dfc3bdc  full run from make         FAIL only on the record, excepted
                 signoff in a clean clone   endpoints 5,165 against 5,161 (record F25)
                 (F25)
S48     dfc3bdc  full run of ofmt_900 from  FAIL, the flow did not reach GDS (F26
                 make signoff GRADE=900     killed for memory); every check of the
                 (F26)                      layout failed on missing files (record F25)
S49     dfc3bdc  full run with --release,   FAIL only on the record, as S47 (record F25)
                 F25
S50     dfc3bdc  full run with --record,    PASS, 28 checks, runs/signoff.csv rows of
                 F25                        ofmt written (record F25)
S51     8fe3a1e  full run with --release,   PASS, 29 checks, nothing pending; 800 MHz
                 F25                        grade of the mended RTL (record F25)
S52     cc876a2  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv, and 17 of 17 project
                 (F27)                      checks (record F27)
S53     cc876a2  full run of ofmt_900 from  FAIL only on the record (excepted
                 make signoff GRADE=900 in  endpoints, setup slack, wire length
                 a clean clone (F28)        against release 1.2's rows); 14 of 16
                                            project scripts passed, clock_report
                                            at SS failed in both modes (record F27)
S54     cc876a2  full run of ofmt_900 with  PASS, 28 checks, runs/signoff.csv rows
                 --record, F28              of ofmt_900 written (record F27)
S55     964c8a9  full run of ofmt_900 with  PASS, 29 checks, nothing pending; the
                 --release, F28             grade's clock report still fails (record
                                            F27)
S56     964c8a9  full run with --release,   PASS, 29 checks, nothing pending; 800 MHz
                 F27                        grade of the mended RTL (record F27)
S57     d275c95  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv (record F29)
                 (F29)
S58     d275c95  full run of ofmt_900 from  FAIL on goal hold_slack_ns, +9.72 ps in
                 make signoff in a clean    mode shift at FF against 10 ps; record
                 clone (F30)                passes (record F29)
S59     19da003  full run with --release,   PASS, 29 checks, nothing pending; 800 MHz
                 F29                        grade (record F29)
S60     19da003  full run of ofmt_900 with  stopped after LVS, since S58 had failed
                 --release, F30             the hold goal on the same build (record
                                            F29)
S61     4d29047  make signoff-checks on     PASS, 29 checks, 17 of 17 project
                 F32                        checks (record F31)
S62     4d29047  make signoff-checks on     OPEN on goal hold_slack_ns, +9.742 ps in
                 F31, ofmt_900              mode func at FF (listed in
                                            signoff/pending); 16 project scripts
                                            pass (record F31)
S63     3cc413a  --only parasitics, slack,  FAIL: goals in ERROR on the figures that
                 goals on F33, ofmt_900     the subset does not measure; hold
                                            +11.42 ps at FF, setup +51.6 ps at SS
                                            (record F31)
S64     75d8216  full run from make         PASS, 29 checks, record within 2% of
                 signoff in a clean clone   runs/signoff.csv, and 17 of 17 project
                 (F35)                      checks (record F35)
S65     75d8216  full run of ofmt_900 from  FAIL on electrical (signal slew at
                 make signoff in a clean    _55789_/B, 0.3229 ns at SS in both
                 clone (F36)                modes) and on goals (the pending row
                                            of hold_slack_ns, whose goal passed at
                                            +11.42 ps); record passes; 16 project
                                            scripts pass (record F35)
S66     75d8216  full run with --release,   PASS, 29 checks, nothing pending; release
                 F35                        1.3 of the 800 MHz grade (record F35)
S67     75d8216  --only electrical on F36,  PARTIAL: electrical OPEN on the two
                 ofmt_900, with the slew    listed slew items, nothing else failing
                 items in signoff/pending   (record F35)
======= ======== ========================== ==========================================

3. Own checks
=============

The hand-off timing models of run F10's final database, built again with
their port arcs, agreed with the routed block within 2 ps at all 339 timed
ports at SS and at FF (record H01). With one arc removed, the comparison
failed. The clock reports at TT and the path groups of mode shift on the
same database passed, and each failed on a planted bad input (record T01).

The grade's design file check (``scripts/grade_design.py 900 --check``)
passed on the committed ``design_900.json`` and failed on a copy whose clk
period was set back to 1.25 ns, and for a grade that ``constraints/grade.sdc``
does not list. The model check's model side failed with ``GRADE`` unset. On
run F14 every script of the project passed for the 900 MHz grade
(record F14).

The path groups check accepts the hold cut to the SI pins in mode func
from commit ae27615 on. On run F21's database it passed with the 5,001 SI
pins, and it failed on a hold cut that also named a D pin and on a setup
cut to one SI pin (record F19).

The four-state simulation (``scripts/sim_fourstate.sh``) passed at commit
3f42b58, with every control output known in the 200 clk cycles after reset.
Run once with the ``div_align`` pulse removed from its stimulus, it failed on
all 200 cycles, because the divider then never leaves the unknown state.

4. RTL freeze
=============

The RTL was frozen at commit 14080cb. The capture register of ``div_align``
on the clk tree, its last change before the freeze, was asked for by run
F02's clocks check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.2654 ns (at most 0.0625),
   u_clocks.div_q$_SDFFCE_PP1N_/CLK at 0.02323, mean 0.2886;
   2 of 2 port registers over

Run F03 confirmed the fix, with every port register within the limit at
SS, TT and FF. From the freeze on, CI runs the bench with coverage (lines
100%, branches 98.3%) and the mutants at every landing, and an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Commit dfc3bdc changed the readout, the row buffer and the reset
block for two faults of SURFACES and STATUS.BUSY, which the bench's new
tests show on the earlier RTL (record F25).
