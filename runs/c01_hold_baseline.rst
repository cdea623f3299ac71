..
   ===========================================================================
   c01_hold_baseline.rst : hold buffers of release 1.1, both grades
   ===========================================================================

=====================================
C01 Hold buffers of release 1.1
=====================================

1. Measurement
==============

``scripts/hold_census.tcl`` (``make hold-census``) was run on the release
builds of runs F15 (800 MHz) and F16 (900 MHz), whose final databases equal
those of F10 and F14. It was run with the constraints of the release commit
7c8f621, once for each mode, at FF with the final SPEF and the fast corner
alone in the session. A hold buffer is an instance that the resizer's hold
repair named ``hold<N>``; every one is BUFx2 (RVT). A buffer belongs to the
first of the tree, shift and global-route databases that holds its name.
The full reports are in ``runs/c01/``.

The script failed as it should on two bad inputs: a results folder without
its SPEF (``hold_census: FAIL, ... 6_final.spef cannot be read``) and a
sign-off report without ``leakage_power_mw``.

2. Cells and power
==================

The baseline is given in the following table. Power is sign-off's, for the
workload of the bench.

=================================== ============ ============
Figure                              800 MHz      900 MHz
=================================== ============ ============
Hold buffers                        9,594        9,868
Hold buffer area                    699.40 um2   719.38 um2
From the tree stage, mode func      7,835        8,024
From the shift stage                1,712        1,734
From the global-route repair        47           110
Placed cells                        50,571       50,977
Cell area                           6,108.33 um2 6,146.29 um2
Other delay cells (scan and tester  221          207
inputs, clock alignment)
Power                               29.17 mW     31.10 mW
Macros                              23.27 mW     24.48 mW
Clock                               1.73 mW      1.94 mW
Sequential                          2.50 mW      2.81 mW
Combinational                       1.67 mW      1.88 mW
Leakage                             1.24 mW      1.24 mW
=================================== ============ ============

3. Where the buffers end
========================

Each buffer was followed forward through further hold buffers to the first
pins of other cells. The classes are listed in the following table.

=================================== ============ ============
End                                 800 MHz      900 MHz
=================================== ============ ============
SI only                             4,054        4,105
SI and functional logic             2,321        2,420
D of a scan flop                    643          678
Other logic inputs                  2,557        2,646
Macro pins                          19           19
=================================== ============ ============

4. Scan hops
============

Each SI pin was traced back through buffers to the QN pin of the previous
scan flop. Of the 5,001 SI pins, 4,993 are hops and 8 are chain starts.
Four sibling hops pass through wire-repair buffers, so the sibling class
holds 1,499 hops, not the 1,495 of a count that stopped at those buffers.
The hops of the 800 MHz grade are classed by the clock nets of their two
flops in the following table.

=================== ====== ============= ========
Hop                 Hops   With buffers  Buffers
=================== ====== ============= ========
Same leaf           2,519  1,940         2,690
Sibling leaves      1,499  1,237         1,982
Other branches      975    910           1,703
=================== ====== ============= ========

The hold slack of every hop at FF, with its hold buffers' cell and wire
delay taken off, is given in the following table (800 MHz, mode shift; mode
func gives the same figures). It does not add back the wire that would
replace a buffer, so it reads slightly high.

=================== ======= ======== ======= ====== ====== ======
Hop                 Min     Median   < 10    < 13   < 17   < 20
=================== ======= ======== ======= ====== ====== ======
Same leaf           6.4     18.3     4       84     999    1,552
Sibling leaves      -6.4    15.2     340     608    883    1,086
Other branches      -17.9   7.3      635     740    828    877
All                 -17.9   16.2     979     1,432  2,710  3,515
=================== ======= ======== ======= ====== ====== ======

A hop within one leaf keeps 18 ps at the median without a buffer, so the
20 and 25 ps margins of the flow buffered three in four of them. The worst
hop as built agrees with sign-off's worst func hold at FF (18.10 ps into
``g_engine[3].u_engine.window[11]/SI`` through ``hold8635``). The location
order of the chains also joins registers of different engines.

In mode shift the case on ``scan_en`` leaves 1,426 hops without a hold
check in OpenSTA, which passes no clock edge through the kit's clock gate
while its SE is held at 1. Sign-off reads the gate without that condition,
and the census lifts the case for the same view.

5. Unchecked
============

The census gives counts and slack at FF only. It does not say which
buffers sign-off needs, since the hops and paths share buffers.
