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
