..
   ===========================================================================
   f05_eco.rst : the slew ECO stage on the routed database
   ===========================================================================

==============================================
F05 and F06 Slew ECO on the routed database
==============================================

1. Runs
=======

Run F04 left 2 pins over the 0.32 ns slew limit. A stage after detailed
routing was added that extracts the layout and swaps the driver of each pin
over the limit to its SLVT flavour, which changes no wire (commit 22682f2).
That commit also gave the cut layers the platform's via resistance before
each extraction, on the belief that the database held none. It already
held the same values (V1 at 17.2 ohm in F04's final database), and the
final SPEF of F06 has the same total resistance as F04's, so that step was
removed after F06 without a change to any result.

F05 was ``make signoff`` in a fresh clone of commit 22682f2, on 8 threads.
Every stage up to detailed routing gave the same database as F04. The ECO
stage found the same 2 pins and swapped their driver, an AO22x1, from RVT
to SLVT:

.. code-block:: text

   eco: round 1, 2 pins over the slew limit
   eco: round 2, 0 pins over the slew limit

F06 ran the ECO stage again on F05's routed database (``5_3_fillcell.odb``,
the router's output) with commit 5685c2a, then the final stage, GDS, the
hand-off views and ``make signoff-checks``. The stages up to detailed
routing were not run again, because their inputs were unchanged.

2. F05 result
=============

F05 passed the slew check, but the sign-off command failed routing, DRC and
LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 161 s
           fail gds/wires: 5 wires, vias or pins of the database are missing
           from the GDS: on M2 at 80.934 47.637 um, ...
   FAIL  drc          2 of 7 items passed, 343 s
           fail rule/V1.M2.EN.2: 20432 of 'enclosure of V1 by M2 on one
           side : 5nm' ...
   FAIL  routing      4 of 18 items passed, 352 s
           fail rules/Min_Area/M2: 16206 in .../routing/violations.txt ...

The ECO stage had written its database after ``extract_parasitics``, which
drops the router's patches (the short wires that mend minimum area and via
enclosure). The database grew from 96.8 MB to 122.1 MB with the extraction
data. Extraction now runs in a session of its own that writes only the SPEF
(``flow/extract.tcl``), and the ECO stage reads that SPEF into the untouched
database. The project's own checks of F05 after the four-state simulation
were stopped, because F06 rebuilt the final database in the same folder.

The sign-off lines of F05 are in ``runs/f05/``.

3. F06 result
=============

F06 passed every check. Its ECO stage swapped the same driver, and the
sign-off run of ``make signoff-checks`` failed only on the slew row of the
pending list, which no longer had anything to cover, and on the unrecorded
run. With the pending list cleared (commit baac087), the full sign-off run
with ``--record`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  routing      5 of 5 items passed, 312 s
   PASS  ir           2 of 2 items passed, 375 s
   PASS  drc          3 of 3 items passed, 395 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofmt: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``runs/signoff.csv`` was written by that run and is committed unchanged.
The main figures are listed in the following table, against run F04.

=============================== ========================= =========================
Item                            F04                       F06
=============================== ========================= =========================
Signal slew over 0.32 ns, SS    2 pins, worst 0.357 ns    none
Setup, SS                       +112.0 ps (func)          +112.0 ps (func)
Hold, func                      +20.2 ps SS, +6.9 ps FF   +20.2 ps SS, +6.9 ps FF
Hold, shift                     +20.2 ps SS, +1.6 ps FF   +20.2 ps SS, +1.6 ps FF
IR drop                         1.63%                     1.63%
Power                           29.1 mW                   29.1 mW
SLVT                            10.10%                    10.10%
Cells                           47,529                    47,529
=============================== ========================= =========================

The clock, path-group and SLVT reports of F06 and the sign-off lines of
both of its sign-off runs are in ``runs/f06/``. They equal F04's to the
0.1 ps, because the two databases differ only in one cell's threshold
flavour.

4. What was not run
===================

No single ``make signoff`` from an empty build folder has run with the
final flow. F04 ran end to end in a clean clone with the flow of commit
6a1f338. F06 reused F05's stages up to detailed routing, whose inputs had
not changed, and ran the ECO stage and every later stage with commit
5685c2a. Commit 3fea611 then removed the via resistance step, which had set
values that the database already held.
