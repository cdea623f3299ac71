..
   ===========================================================================
   c02_hold_calibration.rst : stage hold estimates against extraction
   ===========================================================================

==========================================
C02 Stage hold estimates against extraction
==========================================

1. Measurement
==============

``scripts/hold_calibration.tcl`` times every endpoint twice: as a repairing
stage sees it (its database, its parasitic estimate and its corners in one
session) and as sign-off sees it (the final database with its SPEF, one
corner in the session). The error of an endpoint is the stage's hold slack
less sign-off's, so a positive error means that the stage was optimistic.
It was run on the 800 MHz release build (run F15) with the release
commit's constraints, at FF, over the endpoints whose sign-off slack is
below 60 ps. In mode shift, sign-off reads the kit's clock gate without its
``when`` condition, and the sign-off side used the same Liberty. The
sign-off side gave sign-off's worst hold exactly (func +18.1 ps, shift
+17.4 ps), and all 11,302 func endpoints agree with sign-off's own table
within 0.005 ps. The global-route side is a fresh global route with the
flow's layer settings. Its worst slack lies within 0.2 ps of the flow's.
The reports are in ``runs/c02/``.

The script failed as it should on an unparsed row, on two tables without a
common endpoint, and on a missing table or database.

2. Error by endpoint class
==========================

The errors at FF are listed in the following table, as 90th percentile,
99th percentile and maximum in ps.

=============== ====================== ====================== ======================
Class           Tree, mode func        Tree, mode shift       Global route, func
=============== ====================== ====================== ======================
D               2.2 / 6.1 / 17.7       1.5 / 7.5 / 13.0       3.1 / 6.4 / 17.5
SI              2.2 / 6.2 / 11.7       2.6 / 6.6 / 11.9       2.9 / 5.6 / 12.0
Macro pins      8.7 / 12.2 / 19.8      8.6 / 11.9 / 19.8      9.9 / 14.1 / 19.9
Tester inputs   \-                     6.2 / 16.8 / 20.0      \-
=============== ====================== ====================== ======================

Of the eight scan inputs, the errors were 7.2, 7.9, 9.2, 9.6, 11.4, 14.6,
35.2 and -12.5 ps. At SS the errors of the D class stay under 4.5 ps, and
those of the SI class reach 17.0 ps on 191 endpoints, which keep 48 ps or
more at SS.

3. Two corners in one session
=============================

The same tree database timed with both corners loaded and with the fast
corner alone differed only on paths that clk_h captures. With both
loaded, the fast corner's clk_h arrival includes the slow corner's delay
up to and through the divider flop. On a probe of the routed tree database,
the divider's clock pin was reached at 25.6 ps instead of 13.1 ps and its
clock to QN took 70.0 ps instead of 34.4 ps, so the clk_h registers
captured about 48 ps late. Before repair, the tree stage of run D1 saw 873
endpoints of clk_h under its margin at the fast corner, worst -73.6 ps,
against 38 at the slow corner. Paths within one clock moved by 0.1 ps or
less.

.. code-block:: text

   ^ u_clocks.div_h$_SDFFCE_PP0N_/CLK (DFFHQNx3_ASAP7_75t_SL)     13.05   fast corner alone
   v u_clocks.div_h$_SDFFCE_PP0N_/QN (DFFHQNx3_ASAP7_75t_SL)      47.50
   ^ u_clocks.div_h$_SDFFCE_PP0N_/CLK (DFFHQNx3_ASAP7_75t_SL)     25.64   both corners, fast
   v u_clocks.div_h$_SDFFCE_PP0N_/QN (DFFHQNx3_ASAP7_75t_SL)      95.66

4. Unchecked
============

TT was not compared. The scan and tester input classes hold few endpoints
under 60 ps, so their percentiles rest on a handful of paths. Endpoints are
classed by the sign-off side; between 6 and 183 of them fall in another
class on the stage side.
