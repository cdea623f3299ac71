..
   ===========================================================================
   interface.rst : ports, protocols and registers of ofmt
   ===========================================================================

=====================================
Tideland-OFMT interface specification
=====================================

1. Ports
========

The block ``ofmt`` has the ports listed in the following table. Every output
is driven by a register next to its pin. Buses are little-endian.

=========================== ===== ====== ======== =========================================
Port                        Dir   Width  Clock    Function
=========================== ===== ====== ======== =========================================
``clk``                     in    1      -        main clock, 800 MHz, south edge
``scan_clk``                in    1      -        shift clock, 100 MHz
``div_align``               in    1      clk      divider alignment pulse
``rst_n``                   in    1      async    reset of the clk domain, active low
``rst_h_n``                 in    1      async    reset of the clk_h domain, active low
``rst_q_n``                 in    1      async    reset of the clk_q domain, active low
``test_mode``               in    1      static   1 selects scan_clk and holds the divider
``scan_en``                 in    1      static   1 shifts the scan chains
``scan_in``                 in    8      scan_clk chain inputs
``scan_out``                out   8      scan_clk chain outputs
``s_axis_tdata``            in    128    clk_h    two coded blocks
``s_axis_tvalid``           in    1      clk_h    beat valid
``s_axis_tready``           out   1      clk_h    beat accepted when high with tvalid
``s_axis_tlast``            in    1      clk_h    last beat of a tile row
``s_axis_tuser``            in    1      clk_h    first beat of a surface
``pix_data``                out   128    clk_q    16 samples, sample ``x`` in bits ``8x+7:8x``
``pix_valid``               out   1      clk_q    beat valid
``pix_ready``               in    1      clk_q    beat taken when high with pix_valid
``pix_sof``                 out   1      clk_q    first beat of a surface
``pix_eol``                 out   1      clk_q    last beat of a line
``s_axil_awaddr``           in    12     clk_h    write address
``s_axil_awvalid``          in    1      clk_h
``s_axil_awready``          out   1      clk_h
``s_axil_wdata``            in    32     clk_h    write data
``s_axil_wstrb``            in    4      clk_h    byte enables
``s_axil_wvalid``           in    1      clk_h
``s_axil_wready``           out   1      clk_h
``s_axil_bresp``            out   2      clk_h    always OKAY (0)
``s_axil_bvalid``           out   1      clk_h
``s_axil_bready``           in    1      clk_h
``s_axil_araddr``           in    12     clk_h    read address
``s_axil_arvalid``          in    1      clk_h
``s_axil_arready``          out   1      clk_h
``s_axil_rdata``            out   32     clk_h    read data
``s_axil_rresp``            out   2      clk_h    always OKAY (0)
``s_axil_rvalid``           out   1      clk_h
``s_axil_rready``           in    1      clk_h
=========================== ===== ====== ======== =========================================

The ports lie on the core edges as follows: ``s_axis_*`` on the west edge,
``pix_*`` on the east edge, and the control port, clocks, resets,
``div_align`` and the scan pins on the south edge, with ``clk`` at the centre.

2. Port timing
==============

The fetch DMA, fabric and display engine take the block's clk_h and clk_q
from the same PLL branch and time against their own matching latency. Their
budgets therefore count from the mean clock arrival at the block's port
registers, as listed in the following table.

=============== ========== ================ ================= ===========================
Ports           Clock      Input delay max  Output delay max  Partner
=============== ========== ================ ================= ===========================
``s_axis_*``    clk_h      1.00 ns          1.00 ns           fetch DMA, adjacent
``pix_*``       clk_q      2.75 ns          2.75 ns           display engine, across die
``s_axil_*``    clk_h      1.25 ns          1.25 ns           fabric
``div_align``   clk        0.50 ns          -                 SoC clock controller
``scan_*``      scan_clk   2.00 ns          2.00 ns           tester, shift mode
=============== ========== ================ ================= ===========================

Minimum delays are 0 ns, except ``div_align``, whose minimum input delay is
0.10 ns. ``div_align`` counts from the mean arrival of clk at the block's
registers, like the other ports. In shift mode every functional pin has an
input and output delay of 2.00 ns against ``scan_clk``, the tester's budget.
The reset pins are asynchronous, with the minimum length given below.

3. Coded input (AXI4-Stream)
============================

A beat is transferred at a clk_h edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. The DMA holds every input steady while
``tvalid`` is 1 and ``tready`` is 0. ``tready`` may fall and rise at any
time, also while ``tvalid`` is 0.

A beat carries two coded blocks, the first in ``tdata[63:0]`` and the second
in ``tdata[127:64]``, in the order given in the block specification, section
3. A surface starts with a beat that has ``tuser`` = 1. The block counts
``2 * Wt`` beats a tile row and ``Ht`` tile rows a surface, from the width and
height registers as they stand when that beat is accepted. ``tlast`` is
expected on the last beat of every tile row. Faults of ``tlast`` and
``tuser`` are handled as the ERROR register describes (section 6).

``s_axis_tready`` is 0 while CTRL.ENABLE is 0, while any domain is in reset
or flushing, and while the block has no room.

4. Raster output
================

A beat is transferred at a clk_q edge where ``pix_valid`` and ``pix_ready``
are both 1. While ``pix_valid`` is 1 and ``pix_ready`` is 0, the block holds
``pix_data``, ``pix_sof`` and ``pix_eol`` steady. Every beat is presented
until it is taken, exactly once, and in raster order. ``pix_ready`` may be
held low for any time. With ``pix_ready`` held at 1 and input supplied as fast
as it is accepted, the output carries one beat, 16 samples, every clk_q cycle
within a surface, apart from the first tile row's fill.

``pix_sof`` is 1 on the first beat of a surface and ``pix_eol`` on the last
beat of each line. A surface one tile wide has both on its first beat.

The row latency, from the acceptance of a tile row's last beat to the
presentation of that row's first output beat, is at most 16 clk_q cycles when
a bank is free and ``pix_ready`` is 1. A bank is free when every earlier tile
row has been output.

5. Control port (AXI4-Lite)
===========================

5.1 Transfers
-------------

The block takes one write and one read at a time, and the two run
independently. A write is accepted on the second clk_h edge at which
``awvalid`` and ``wvalid`` are both 1 with no write response pending.
``awready`` and ``wready`` are 1 together in the cycle that ends on that edge,
and ``bvalid`` is 1 from the accepting edge, with ``bresp`` = OKAY, until
``bready``. A read is accepted on the second clk_h edge at which ``arvalid``
is 1 with no read response pending. ``arready`` is 1 in the cycle that ends
on that edge, and ``rvalid`` is 1 from the accepting edge, with the data and
``rresp`` = OKAY, until ``rready``. A read returns the register values held
just before its accepting edge.

Address bits 1:0 are ignored. ``wstrb`` selects the bytes written. Reads of
unmapped addresses return 0, and writes to them are ignored, both with an
OKAY response.

5.2 Collisions
--------------

Where requests meet on one register, the outcome is as follows.

* A read and a write accepted on the same clk_h edge: the read returns the
  value from before the write.
* A write to ERROR in the same cycle as a new fault of the same bit: the bit
  stays 1.
* A write to WIDTH or HEIGHT on the same edge as the acceptance of a
  ``tuser`` beat: the surface takes the value from before the write.
* A write that clears CTRL.ENABLE: no beat is accepted later than the second
  clk_h edge after the write is accepted. A beat accepted before then is
  processed normally.
* A write that sets CTRL.ENABLE: ``s_axis_tready`` can rise on the next clk_h
  edge after the write is accepted.
* The completion of a surface at the output in the same cycle as a read of
  SURFACES: the read returns the count from before the completion.

6. Registers
============

The registers are listed in the following table. All are reset by
``rst_h_n`` only.

======= ========== ====== ============ ====== ===========================================
Offset  Name       Bits   Field        Reset  Access and function
======= ========== ====== ============ ====== ===========================================
0x000   CTRL       0      ENABLE       0      RW, 1 lets the input accept beats
0x004   WIDTH      7:0    WIDTH_M1     239    RW, surface width is 16 * (WIDTH_M1 + 1)
0x008   HEIGHT     9:0    HEIGHT_M1    539    RW, surface height is 4 * (HEIGHT_M1 + 1)
0x00C   STATUS     0      IN_OPEN      0      RO, a surface is open at the input
\                  1      BUSY         0      RO, a block, tile or line is in flight
0x010   ERROR      0      EARLY_LAST   0      W1C, tlast before the row's last beat
\                  1      MISSING_LAST 0      W1C, no tlast on the row's last beat
\                  2      USER_MID     0      W1C, tuser while a surface is open
\                  3      OUTSIDE      0      W1C, beat dropped while no surface is open
0x014   SURFACES   15:0   COUNT        0      RO, surfaces whose last beat has been taken
======= ========== ====== ============ ====== ===========================================

Unlisted bits read 0. The defaults of WIDTH and HEIGHT give 3840x2160.

IN_OPEN changes when the dispatcher takes the first or the last beat of a
surface. Either beat can wait in the input buffer while the block has no
room, so IN_OPEN can change some cycles after the beat's transfer at the
port.

BUSY is 1 from the clk_h edge after a beat is accepted until the last output
beat of its tile row is taken, with tiles held in the row buffer while their
row fills included. It is 0 within 4 clk_h cycles after that last beat is
taken when nothing else is in flight.

SURFACES counts a surface in a read accepted on the third clk_h edge after
the transfer of the surface's last output beat, or later. COUNT wraps from
65535 to 0. It reads 0 after ``rst_h_n`` rises, whatever completed while the
pin was low.

7. Resets at the ports
======================

Each reset pin must be held low for at least 8 clk_q cycles. The port
behaviour through a reset is as follows.

* A reset pin is synchronized by two flops in its domain. Count the edges of
  the domain's clock from the first one after the pin falls as E1, E2 and so
  on. The domain's own ready and valid outputs are 0 after E3, and its logic
  is in reset from E4. So a transfer can complete at E3 at the latest, while
  the logic behind the port is still live, and none completes at E4 or later.
  A pin that falls within a setup time of an edge may be seen one edge later.
* Every other domain sees the reset within 3 edges of its own clock after the
  domain in reset reaches E4, and its ready and valid outputs are 0 from then
  on, until its flush ends.
* ``s_axis_tready`` and ``pix_valid`` stay 0 while any domain is in reset or
  flushing.
* Within 8 clk_q cycles after the last reset pin rises, the input accepts
  beats again, and drops them until a beat with ``tuser`` = 1. That beat opens
  a new surface.
* The control port accepts a transfer within 4 clk_h cycles after
  ``rst_h_n`` rises. An access outstanding when ``rst_h_n`` asserts gets no
  response. Resets of clk or clk_q alone leave the control port and the
  registers unchanged.
* A reset of any one domain aborts the surface in progress. Output beats of
  that surface that were not taken before the reset are lost.

8. Clock alignment
==================

A register on the clk tree samples ``div_align`` on each clk edge. The edge
that samples 1 is phase 0, on which clk_h and clk_q rise together in the
agreed schedule. From the next edge on, clk_h rises every second clk edge and
clk_q every fourth, counted from that edge. The pulse is one clk cycle long.
On the sampling edge the divided clocks still follow their old phase, and on
the next edge clk_q rises if it was low (specification 6.2). Until the first
pulse the divided clocks have an undefined phase.
