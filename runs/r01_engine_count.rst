..
   ===========================================================================
   r01_engine_count.rst : trial synthesis and the engine count
   ===========================================================================

====================================
R01 Trial synthesis and engine count
====================================

The engine count was set from trial syntheses of the full RTL at the slow
corner (flat, LVT, RVT and SLVT, empty adder map, DFFHQx4 barred, no wires),
with ``make synth ENGINES=N``. The ENGINES = 3 and 5 runs used an engine RTL
a few minutes older than commit 3f42b58, and the ENGINES = 4 run is that
commit. The counts are listed in the following table.

======== ========= ======================
ENGINES  Cells     Placed estimate
======== ========= ======================
3        35,926    41,300 to 44,900
4        41,769    47,300 to 51,400
5        47,598    54,700 to 59,500
======== ========= ======================

The placed estimate adds 15 to 25% for scan, repair and the clock tree to
the synthesis count. ENGINES = 4 comes nearest 48,000 placed cells, so it is
the default of the top-level parameter. Each engine adds about 5,800 cells.
ENGINES = 6 was not synthesized, because ENGINES = 5 already lies above the
target.

Note that global placement later removed 4,061 synthesis buffers and added
1,949 of its own, so the placed count at ENGINES = 4 was 39,724 cells before
the clock tree (run P01). The engine count was not revisited, because
ENGINES = 5 would still land further from 48,000 once the tree and hold
repair are added.
