..
   ===========================================================================
   f23_release_1_2_clean.rst : release 1.2 built from empty build folders
   ===========================================================================

===========================================================
F23 and F24 Release 1.2: clean builds at the release commit
===========================================================

1. Runs
=======

``make signoff NUM_CORES=8`` (run F23) and ``make signoff GRADE=900
NUM_CORES=8`` (run F24) ran side by side in two clean clones of commit
ae27615, the release commit, each with an empty build folder. These are the
first builds of release 1.2 in which every stage ran from the committed
files at one commit; the builds of record F19 (runs F21 and F22) ran the
flow of commit cc0594b up to the detailed route and were continued from the
routed hold stage.

Both runs ended with exit status 0. The times, from the file times of each
stage's result in the build folders, were:

=============================== ============ ============
Step                            F23 (800)    F24 (900)
=============================== ============ ============
start                           00:23:52     00:23:53
synthesis written               00:26:00     00:26:12
global route                    00:52:40     00:50:17
detailed route and fill         01:48:34     01:48:03
routed hold stage               02:48:00     02:45:47
GDS                             02:52:46     02:50:43
sign-off (runs S43 and S44)     03:14:53     03:12:14
last project check              03:30:20     03:27:56
=============================== ============ ============

That is 2 h 29 min and 2 h 27 min to GDS, against 2 h 14 min for F19 and
F20. The two detailed routes of the whole layout, the first one and that of
the routed hold stage, each took 4 to 7 minutes longer than the same step
of runs F19 to F22, which routed the same layouts:

=============================== ==================== ====================
Detailed route (DRT-0267)       800 MHz              900 MHz
=============================== ==================== ====================
first, F19 / F20                47:54 (CPU 5:34:22)  49:39 (CPU 5:38:29)
first, F23 / F24                52:18 (CPU 6:04:18)  54:19 (CPU 6:10:58)
hold stage, F21 / F22           44:08 (CPU 5:09:32)  42:58 (CPU 5:00:32)
hold stage, F23 / F24           50:37 (CPU 5:51:00)  49:19 (CPU 5:42:04)
=============================== ==================== ====================

The CPU time grew by 9 to 14% for layouts that came out the same, so the
machine ran slower in this session; the cause was not looked into. The
whole of ``make signoff`` took 3 h 06 min and 3 h 04 min.

2. Sign-off and project checks
==============================

The sign-off command gave SIGNOFF PASS with 29 checks in both grades, the
record within 2% of ``runs/signoff.csv`` included (runs S43 and S44), and
all 17 checks of the project passed in each grade:

.. code-block:: text

   F23: signoff: PASS signoff: SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F23: signoff-checks: PASS (17 passed)
   F24: signoff: PASS signoff: SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   F24: signoff-checks: PASS (17 passed)

The consoles are ``runs/f23/make_signoff.txt`` and
``runs/f24/make_signoff.txt``, and the sign-off logs ``signoff.txt`` beside
them, with the build folder's absolute path cut to ``build/``.

3. Comparison with F21 and F22
==============================

The flow repeats exactly at a fixed thread count, and the clean builds
gave the same layouts as F21 and F22:

- Every figure and every item text of sign-off's report (1,353 entries in
  each grade) equals that of F21's or F22's sign-off, apart from the time
  of the RTL simulation, the build folder's path in four item texts, and
  the checksums of the final database and GDS.
- All 51 (800 MHz) and 49 (900 MHz) reports of the flow in the new build
  folders are the same byte for byte as F21's and F22's, the final
  report's slack, cell count and area among them, and so are the final
  netlist and the six hold lists of the routed hold stage.
- The extracted parasitics differ only in the date of their header line.
  The final SDC holds the same commands; two ``set_timing_derate`` lines
  of one macro stand in another order.
- The final database and GDS differ in their bytes. That was not traced
  further; the netlist, the parasitics and sign-off's figures, the layout
  checks among them, are equal.

The figures of release 1.2 in record F19, the README and the integration
notes therefore hold for these builds unchanged: 42,791 and 42,265 placed
cells, 5,552.4 and 5,510.0 um2 of cell area, setup +119.0 and +21.6 ps at
SS, worst hold +11.8 and +11.3 ps (mode shift at FF), and 29.07 and
30.97 mW in the workload.

4. Release run
==============

``signoff run signoff/ofmt.toml -D variant=base --release`` and
``signoff run signoff/ofmt_900.toml -D variant=g900 --release``, each with
its own ``--out``, ran side by side on the two new builds, in the clean
clones of commit ae27615 (runs S45 and S46, 18 and 19 minutes). Both gave
SIGNOFF PASS with 29 checks and nothing pending:

.. code-block:: text

   SIGNOFF PASS ofmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofmt_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their consoles are ``runs/f23/signoff_release.txt`` and
``runs/f24/signoff_release.txt``.

CI passed in a clean clone of commit 7a2e49e, which holds this record,
with an empty HOME and nothing else running (12 passed, 0 failed,
1,398 s).

5. Unchecked
============

Why the final database and GDS differ in their bytes while every report
from them is equal was not looked into. The layout pictures in the README
were made from run F21's and F22's final databases and were not made again
from F23's and F24's.
