..
   ===========================================================================
   f17_hold_release_attempt.rst : first full builds with the new hold repair
   ===========================================================================

===============================================
F17 and F18 First builds with the hold repair
===============================================

1. Runs
=======

``make signoff`` and ``make signoff GRADE=900`` were started side by side in
two clean clones of commit 5a253dd, on 8 threads each (F17 and F18). A first
pair of clones of commit 5ca7f8f had been stopped in detailed routing,
after a probe of the routed hold stage stopped the router with DRT-1231
(record D1).

2. F17, 800 MHz grade
=====================

The flow reached GDS and hand-off. The routed hold stage found 25 endpoints
in mode func and 50 in mode shift under 13.3 ps at FF, and none at SS or
TT, 51 endpoints in all, most of them macro inputs of the row buffer. It
inserted 55 BUFx2 and routed the layout afresh without a marker.

.. code-block:: text

   hold_eco: func FF, 25 endpoints, 29 delay cells
   hold_eco: shift FF, 50 endpoints, 54 delay cells
   route_eco: 51 endpoints take hold cells
       Completing 100% with 0 violations.

Sign-off (run S30) failed equivalence, and the power and IR checks could not
run because the workload failed on the final netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 389 s
         fail registers: 3 of 5009 registers' next states differ from the synthesised netlist: u_assembly.tile_magnitude[191], u_readout.beat_data_reg[32], u_recon.hold_magnitude[191]
   ERROR power        0 of 1 items passed, 522 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  exceptions   3 of 3 items passed, 643 s

The new chain order was at fault. After the tree, the stage that buffers
the ports had put the scan_out buffer on the last flop's QN net, where it
drove that flop's functional loads as well as the port. The new order took
the chain's tail at that buffer's input and moved it to the new last flop,
so those loads followed another flop. The order now runs before the port
buffers, stops its walk back from a scan output at a buffer that drives
anything else, and compares every scan flop's functional loads before and
after (FLW-974). On a placed database with such a port buffer the check
failed with the old walk, naming four flops, among them
``u_assembly.tile_magnitude[191]`` and ``u_readout.beat_data_reg[32]``, and
passed with the fix, as it did in the tree stage of the 800 MHz grade
(commit a8af673).

3. F18, 900 MHz grade
=====================

The clock leaf split found one leaf with three register clock pins over
55 ps at TT (58.3 ps) and routed it without a marker. The routed hold
stage found 108 endpoints in mode func at FF, one at SS and 14 at TT, and
60 in mode shift at FF, 114 endpoints in all. Its fresh detailed route was
killed by the kernel for memory in its third iteration, while two sign-off
runs of F17 ran beside it (about 17 GB each for the routers and the rest
for sign-off, against 47 GB). The flow stopped there.

4. Figures of F17
=================

The figures below come from F17's final database, whose netlist carries the
fault of section 2 at three registers, so they are not a release's. The
sign-off figures are from the timing reports of S30, at FF for hold.

=================================== ============ ============
Figure                              Release 1.1  F17
=================================== ============ ============
Hold buffers, tree and shift        9,547        1,707
Hold buffers, global routing        47           0
Hold cells, routed layout           0            55
Placed cells                        50,571       42,760
Cell area                           6,108.3 um2  5,545.2 um2
SLVT share                          9.49%        11.2%
Setup, func, SS                     +114.5 ps    +114.6 ps
Hold, func, FF                      +18.1 ps     +10.9 ps
Hold, shift, FF                     +17.4 ps     +10.9 ps
=================================== ============ ============

The placed cells and area are the flow's own count without taps, fill and
macros. Power was not measured, since the workload failed.

5. Unchecked
============

Neither build was signed off, and no build with the fix has been routed.
The worst hold of F17 lies 0.9 ps over the 10 ps margin: the new route took
2.4 ps of the 3.3 ps that the routed stage's margin allows for it. The
memory of two detailed routes and two sign-off runs at once exceeds the
machine's.
