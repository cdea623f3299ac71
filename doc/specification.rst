..
   ===========================================================================
   specification.rst : Tideland-OFMT block specification
   ===========================================================================

=================================
Tideland-OFMT block specification
=================================

1. Design
=========

Tideland-OFMT is the compressed-reference output formatter of a 4K video
decoder. The decoder keeps its reference frames in DRAM as fixed-rate 4x4
blocks of 8-bit samples, 64 coded bits per block. A fetch DMA returns them in
tile order over a 128-bit AXI4-Stream port. The block decodes them, restores
tile order, and hands raster lines of 16 samples per beat to the display
engine.

The block is one flat level named ``ofmt`` in ASAP7, with an 800 MHz main
clock, about 42,800 placed cells and nine SRAM macros. A 900 MHz speed grade
of the same design is given in section 14. Its units are listed in
the following table, in data-flow order from west to east.

=============== ============== ======== ==========================================
Unit            Instance       Clock    Work
=============== ============== ======== ==========================================
Input port      ``u_in_skid``  clk_h    two-entry skid buffer at the west pins
Dispatcher      ``u_dispatch`` clk_h    splits beats into blocks, reads context,
                                        issues blocks to free engines
Decode engines  ``u_engine``   clk      header cycle, then one bit plane a cycle
Tile assembly   ``u_assembly`` clk      restores tile order, forms context words
Reconstruction  ``u_recon``    clk_h    midpoint fill, 8-bit samples of a tile
Row buffer      ``u_rowbuf``   clk_h    eight line macros in two banks
Readout         ``u_readout``  clk_q    8:1 read mux, raster beats, output port
Registers       ``u_regs``     clk_h    AXI4-Lite control and status
Clocks, resets  ``u_clocks``,  clk      divider, clock muxes, reset control
                ``u_resets``
=============== ============== ======== ==========================================

The number of decode engines is the top-level parameter ``ENGINES``, from 3
to 6. Its value is fixed after the first synthesis (section 10).

2. Coded block format
=====================

2.1 Samples and residuals
-------------------------

A block holds 16 samples ``v[i]``, ``i = 4*y + x`` for row ``y`` and column
``x`` of the block, each 0 to 255. The coder works on the residual
``d[i] = v[i] - 128``, held as a sign ``s[i]`` (1 for negative) and a
magnitude ``m[i] = |d[i]|`` of 8 bit planes, plane 7 the most significant.

The leading-zero count ``nz`` of a block is ``8 - L`` where ``L`` is the bit
length of the largest magnitude in the block. A block with every magnitude 0
has ``nz = 8``. The top plane is ``7 - nz``.

2.2 Bit order
-------------

A coded block is a 64-bit word ``b[63:0]``. The decoder reads it from bit 0
upward with a bit pointer ``p``. Multi-bit fields are read least significant
bit first. Bits that the decoder does not read are padding, written as 0.

2.3 Header
----------

The header gives ``nz`` against a predictor ``pred`` (section 2.5). Its codes
are listed in the following table, with bits in reading order.

============ ======== ==================================================
Code         Length   Result
============ ======== ==================================================
``0``        1        ``nz = pred``
``1 0 0``    3        ``nz = min(pred + 1, 8)``
``1 0 1``    3        ``nz = max(pred - 1, 0)``
``1 1 n``    6        ``nz = min(n, 8)``, ``n`` a 4-bit field
============ ======== ==================================================

The encoder uses the shortest code that gives the block's ``nz``. A decoder
clamps the results as the table shows, so every 64-bit word decodes to a
defined block.

2.4 Bit planes
--------------

After the header the decoder keeps the pointer ``p`` and the count ``k`` of
samples that are not yet significant, starting at 16. Plane ``q`` runs from
the top plane downward. A plane is decoded only if ``q >= 0`` and
``p + 17 + k <= 64``, which is the plane's longest possible length. Decoding
stops at the first plane that fails the test, so the encoder and decoder stop
at the same plane without any end code.

A decoded plane is read in four parts:

1. Flag: one bit, 1 when the plane makes at least one sample significant.
2. Significance, only when the flag is 1: one bit for each sample not yet
   significant, in ascending sample order. A 1 sets bit ``q`` of its
   magnitude and makes the sample significant.
3. Signs, only when the flag is 1: one bit for each sample made significant
   in step 2, in ascending order.
4. Refinement: one bit, bit ``q`` of the magnitude, for each sample that was
   significant before this plane, in ascending order.

With ``n`` samples made significant, the plane takes ``1 + k + n + (16 - k)``
bits when the flag is 1 and ``1 + (16 - k)`` bits when it is 0. The decoder
then adds that length to ``p`` and sets ``k = k - n``. A flag of 1 with no
significance bit set is legal and gives ``n = 0``.

The last decoded plane ``lp`` is the lowest plane decoded, or 15 when none
was. A block with ``nz < 8`` always decodes its top plane, because the header
is at most 6 bits long, so ``lp = 15`` exactly when ``nz = 8``. A block
decodes at most eight planes, so an engine needs at most nine cycles for it.

Note that the stop test uses the longest plane length, not the actual one.
Padding bits would otherwise read as a plane with a 0 flag.

2.5 Predictor and context
-------------------------

The predictor of a block comes from the block directly above it, one tile row
up in the same block column.

* In tile row 0 of a surface, ``pred = 4``.
* In other tile rows, ``pred = 4`` when the block above has ``lp = 15``, and
  ``pred`` is the ``nz`` of the block above otherwise.

An all-zero block above says nothing about the magnitude of the block below
it, as at the edge of a black bar, so the fixed value is used there.

The context of a block column is its last block's ``nz`` and ``lp``. The
context RAM holds four block columns (one tile column) in each 32-bit word,
block ``j`` of the tile in bits ``8j+3:8j`` (``nz``) and ``8j+7:8j+4``
(``lp``). Tile row 0 never reads the RAM, because the RAM holds no valid word
at power-up or after the previous surface.

2.6 Reconstruction
------------------

A significant sample is rebuilt from its decoded magnitude bits ``m`` as
``m' = m + 2^(lp-1)`` when ``lp > 0``, and ``m' = m`` when ``lp = 0``. Its
value is ``128 - m'`` when ``s = 1`` and ``128 + m'`` otherwise, clamped to 0
to 255. A sample that is not significant after the last plane is rebuilt as
128.

The reference model in ``model/`` is the bit-exact definition of the coder.
Where this section and the model differ, the model is wrong.

3. Surfaces, tiles and raster order
===================================

A surface is ``W`` samples wide and ``H`` lines high, with ``W = 16 * Wt``
(``Wt`` from 1 to 256) and ``H = 4 * Ht`` (``Ht`` from 1 to 1,024). A tile
is 16x4 samples, four blocks side by side, block ``j`` covering columns
``4j`` to ``4j+3`` of the tile. A tile row is ``Wt`` tiles.

The fetch DMA sends each tile as two beats, blocks 0 and 1 in the first and
blocks 2 and 3 in the second, the lower-numbered block in ``tdata[63:0]``.
Tiles of a tile row come left to right, and tile rows top to bottom. A tile
row is therefore ``2 * Wt`` beats and a surface ``2 * Wt * Ht`` beats.

The output carries each tile row as four lines, top to bottom, each line as
``Wt`` beats of 16 samples, left to right. Sample ``x`` of a beat is
``pix_data[8x+7:8x]``.

The width and height in use are taken from the WIDTH and HEIGHT registers
when the surface's first beat (``s_axis_tuser`` = 1) is accepted. They stay
with every tile row of that surface until its last output beat, so software
can program the next surface's size while the previous one drains.

4. Pipeline
===========

4.1 Normal operation
--------------------

The input skid buffer registers each beat. The dispatcher splits it into two
blocks and, for tile rows after the first, reads the tile column's context
word from the context RAM. It issues each block, with its predictor, to a
free engine, in order of arrival, and holds at most one queued block per
engine.

An engine spends one cycle on the header and one cycle on each decoded plane.
The plane recurrence (window at the bit pointer, count of newly significant
samples, pointer update) closes in one clk cycle. Sign placement, magnitude
update and truncation bookkeeping follow one cycle behind it. An engine is
busy with a block for at most 9 clk cycles, the header cycle and up to eight
plane cycles. It hands the result over in the following cycle, which may
overlap the header cycle of its next block. A queued block is loaded on the
clk edge that ends the last cycle of the previous block when that edge falls
between two clk_h edges, and on the next clk edge otherwise. With its next
block queued and its results taken in time, an engine therefore starts a
block of P decoded planes every P + 1 clk cycles when P is odd and every
P + 2 when P is even, which is 8 cycles for six or seven planes and 10 for
eight.

Tile assembly collects the four blocks of each tile and releases tiles in
arrival order. For each tile it forms the context word for the RAM and for
the forward path.

Reconstruction rebuilds the 64 samples of a tile and writes the tile, one
128-bit word into each of the four line macros of the write bank, in one
clk_h cycle, at the word address of its tile column. When a tile row is
complete the bank passes to the readout, and the writer moves to the other
bank when it is free.

The readout reads the four lines of a full bank in turn, one word a clk_q
cycle, through the 8:1 read mux, and drives the raster port. When the last
line has been read the bank is free again.

4.2 Context hazards
-------------------

A tile can be dispatched before the tile above it has written its context
back. The dispatcher therefore keeps a scoreboard of tile columns. Every
dispatched tile, tile row 0 and forwarded tiles included, marks its column
with a tag. The mark clears only when the write-back of the newest tile
dispatched to that column lands in the RAM. A tile whose column is marked
takes its context from the forward path of tile assembly instead of the RAM,
and its blocks wait until the tile above has formed its context word. The
decoded output never depends on timing: it equals the reference model's for
every surface width.

4.3 Rates
---------

The output needs one block (16 samples) per clk_q cycle, 0.25 block per clk
cycle. An engine decodes a block in at most 9 clk cycles, and takes its next
block only on a clk edge between two clk_h edges (section 6.1), so it starts
a new block at most every 10 clk cycles. N engines give at least N/10 blocks
per clk cycle, so three engines give 1.2 times the need and four give 1.6
times on surfaces two or more tiles wide. A surface one tile wide needs at
least four engines for full rate, because the four blocks of each tile row
must decode side by side to keep the row chain of section 4.4 within its
time. With three engines such a surface of 8-plane blocks runs at 11,292
samples per 1,000 clk_q cycles (10,674 when every header is relative to the
row above), against 16,000 at full rate. Every width from two tiles up runs
at 16,000 with three engines, and four to six engines meet the full rate at
every width.

In tile rows after the first the block takes at most two beats in three
clk_h cycles, because the first beat of each tile waits a cycle for its
context read. That is about 2.7 times the need, and ``s_axis_tready``
throttles the input.
A bank holds one tile row: at 3,840 samples it fills in 480 clk_h cycles and
drains in 960 clk_q cycles, so the writer is never the limit in steady state.

4.4 Row latency
---------------

From the last beat of a tile row to that row's first output beat, with a bank
free and ``pix_ready`` high, takes at most 16 clk_q cycles (64 clk cycles),
on every surface width. A bank is free when every earlier tile row has been
output. The budget below is the plan; the bench measures it.

================================================ ===========
Step                                             clk cycles
================================================ ===========
Input register, dispatch, context read           8
Wait for an engine                               10
Decode and hand-over                             10
Assembly and crossing to clk_h                   6
Reconstruction and row buffer write              6
Bank handover to clk_q                           8
Macro read, read mux, output register            12
Margin                                           4
================================================ ===========

On a surface one tile wide the wait for an engine is replaced by the wait for
the row above, whose context arrives over the forward path.

5. Memories
===========

Nine macros are used, each behind a wrapper. The following table lists them.

======================== ================== ======== ================================
Instance                 Macro              Clock    Contents
======================== ================== ======== ================================
``u_ctx_ram``            fakeram7_256x32    clk_h    context of 1,024 block columns
``u_rowbuf_b{b}_l{l}``   fakeram_256x128    clk_h    bank ``b``, line ``l`` of a tile
                                                     row, 16 samples a word
======================== ================== ======== ================================

A row buffer macro is never read and written in the same cycle, because the
writer and the readout never own the same bank. The readout issues each read
on the clk_h edge midway through a clk_q cycle and holds ``ce_in`` and the
address until the clk_q edge that captures ``rd_out``. The design never uses
``rd_out`` later than the cycle after its read.

The platform's simulation models of both macros OR a write into the old word,
start unknown, and drive unknown data after an edge with ``ce_in`` low. Every
simulation of this design therefore uses the behavioural models in ``sim/``,
in which a write replaces the word and a read returns the old word. Both macro
views are typical-only abstracts, so every timing and power figure that
involves them is an estimate, derated by 10%.

6. Clocks and modes
===================

6.1 Clocks
----------

The clocks of the 800 MHz grade are listed in the following table. Those of
the 900 MHz grade are in section 14.

========= ============================ ======== ====================================
Clock     Defined at                   Period   Sinks
========= ============================ ======== ====================================
clk       port ``clk``                 1.25 ns  engines, assembly, divider
clk_h     buffer after divider flop 0  2.50 ns  dispatcher, context RAM,
                                                reconstruction, row buffer, registers
clk_q     buffer after divider flop 1  5.00 ns  readout
scan_clk  port ``scan_clk``            10.0 ns  every scan flop, in shift mode
========= ============================ ======== ====================================

The divider is two flops clocked by ``clk``, ``h`` and ``q``, with
``h <= ~h`` and ``q <= q ^ ~h``. So clk_h rises on every second clk edge and
clk_q on every second clk_h edge, each with 50% duty. Each domain's clock then
passes a clock mux that selects ``scan_clk`` when ``test_mode`` is 1. The
generated clocks are defined on the buffer cells after the divider flops. The
divider is not scanned and no functional reset touches it, so a reset of one
domain never stops another domain's clock.

Paths between clk, clk_h and clk_q are synchronous and fully timed as
single-cycle paths, with no false path, clock group or multicycle path among
them, save the hold cut to the scan inputs in mode func (section 15.2). Every clk_h edge falls on a clk edge and every clk_q edge on a clk_h
edge, and no register pair between two of these clocks launches and captures
on such a coincident edge. The faster clock changes the signals that it sends
to the slower one only on its mid edges, which fall between two edges of the
slower clock, and samples the signals that it receives only on mid edges too.
The faster domain learns the phase of the slower clock by copying a toggle
register of that clock on every edge, never from the divider output as data.
This costs at most one cycle of the faster clock on each crossing.

6.2 Divider alignment
---------------------

The fetch DMA, fabric and display engine divide the same PLL branch. The SoC
clock controller aligns all the dividers with one pulse on ``div_align``,
synchronous to clk. The clk edge that samples ``div_align = 1`` is phase 0,
the edge on which clk_h and clk_q rise together. From the next edge on both
clocks run free in that phase, so clk_h rises on every second clk edge after
it and clk_q on every fourth. ``div_align`` must be high for exactly one clk
cycle, and meets the budget given in the interface specification.

The pulse is taken by a register on the clk tree, because the divider flops
sit at the root of that tree, some 270 ps ahead of the other port registers.
The divider therefore sees the pulse one edge later and then loads its
phase-1 state (``h = 0``, ``q = 1``). On the sampling edge itself the divider
still steps in its old phase, and on the edge after it clk_q rises if it was
low. These are the only irregular edges. Until the first pulse the phase is
undefined, so the SoC pulses ``div_align`` before it releases the resets.

6.3 Modes
---------

The two modes are listed in the following table.

======= =========== ========= ===================================================
Mode    test_mode   scan_en   Clocks
======= =========== ========= ===================================================
func    0           0         clk, clk_h, clk_q
shift   1           1         scan_clk alone, on all three trees; divider held
======= =========== ========= ===================================================

``test_mode`` holds the divider flops, so the divided inputs of the clk_h and
clk_q muxes stay still in shift mode, and clk may run or stop. In mode func
``scan_clk`` and ``scan_in`` are ignored and may toggle. ``test_mode`` is
static. It changes only while clk and scan_clk are stopped low, and a reset
of all three domains follows.

7. Resets
=========

7.1 Reset inputs
----------------

Each domain has its own active-low reset pin, as listed in the following
table. The pins are asynchronous to their clocks. Each is synchronized in its
own domain for assertion as well as release, because every clock keeps
running through a reset.

=========== ======== ==================================================
Pin         Domain   Resets
=========== ======== ==================================================
``rst_n``   clk      engines, tile assembly
``rst_h_n`` clk_h    input port, dispatcher, context scoreboard,
                     reconstruction, row buffer writer, registers
``rst_q_n`` clk_q    readout, output port
=========== ======== ==================================================

Each reset must be held low for at least 8 clk_q cycles (40 ns). That covers
the two-stage synchronizer of the slowest domain, the port block cycle, and
the flush of every other domain.

7.2 Sequence in a domain
------------------------

When a domain's synchronized reset asserts, the ready and valid outputs of its
ports fall at the next edge of that domain's clock. The domain's logic enters
reset one edge later. A transfer therefore completes only while the logic
behind the port is live, and none completes at or after the edge where that
logic is in reset.

7.3 A reset of one domain alone
-------------------------------

A reset of any one domain aborts the surface in progress. The other domains
see a registered copy of its reset state over ordinary synchronous crossings,
flush their datapath and keep their configuration. Flushing clears every
block, tile and bank in flight, the context scoreboard, and the surface
state of the input. The control registers are reset by ``rst_h_n`` alone.

No port accepts a transfer while the logic behind it is in reset or flushing.
``s_axis_tready`` and ``pix_valid`` stay low while any of the three domains
is in reset or flushing. The control port depends on ``rst_h_n`` only.

7.4 After release
-----------------

After the last domain leaves reset, the flush completes within 8 clk_q
cycles. Input is then accepted again, and beats are dropped until the next
beat with ``s_axis_tuser`` = 1. The control port accepts a transfer within 4
clk_h cycles after ``rst_h_n`` rises, and an access offered in the first cycle
after release completes normally, only later. An AXI4-Lite access outstanding
when ``rst_h_n`` asserts gets no response, so the fabric resets its side of
the control port with ``rst_h_n``.

7.5 Test mode
-------------

Scan flops carry synchronous resets. In shift mode ``test_mode`` bypasses the
reset synchronizers, so the reset pins reach the logic directly, and they are
held high through a shift.

With ``test_mode`` = 1 and ``scan_en`` = 0 (capture), scan_clk clocks every
register of the three domains on its rising edge, and the reset pins act
without synchronizers. The crossings then see no mid edge, so after the
reset that follows the change of ``test_mode`` the clk and clk_h domains
stay flushed. ``s_axis_tready`` and ``pix_valid`` stay 0, and only the
control port and its registers work. Input and output transfers are defined
in mode func only.

8. Malformed input
==================

The block frames each surface by counting beats against the captured width
and height, never by ``s_axis_tlast``. Each fault below sets its sticky bit in
the ERROR register and is otherwise handled as the following table states.

======================== ================= =======================================
Fault                    ERROR bit         Handling
======================== ================= =======================================
``tlast`` = 1 before the EARLY_LAST        beat used as data, framing by count
last beat of a tile row
``tlast`` = 0 on the     MISSING_LAST      beat used as data, framing by count
last beat of a tile row
``tuser`` = 1 while a    USER_MID          beat used as data, ``tuser`` ignored
surface is open
a beat with ``tuser`` =  OUTSIDE           beat dropped
0 while no surface is
open
======================== ================= =======================================

A surface is open from its ``tuser`` beat until its last beat by count.
Beats dropped after a reset, while the input waits for ``tuser``, are not
flagged. A fault is flagged when the dispatcher frames its beat, so a beat
that a reset flushes from the input buffer, or that is accepted after a
reset pin falls, may leave no flag.

9. Test
=======

Scan uses ASAP7 SDFH flops in eight chains, ``scan_in[c]`` to
``scan_out[c]``, shifted by ``scan_clk`` with ``scan_en`` = 1 and
``test_mode`` = 1. No chain crosses from one clock tree to another, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
The divider flops and the reset synchronizers are left out of the chains.
Clock gates are ICG cells with their test enable tied to ``scan_en``.

10. Size
========

The engine count was set after the first synthesis to the value from 3 to 6
whose placed cell count came nearest 48,000, which gave four engines (record
R01). That count included the hold buffers of the first builds. With the
hold repair of section 15 the placed size is about 42,100 cells in the
800 MHz grade and 42,700 in the 900 MHz grade, and the engine count stays
four. The measured composition of the builds of the current RTL is listed
in the following table (runs F27 and F28).

=================== ========== ========== ===================
Origin              800 MHz    900 MHz    Area, 800 MHz (um2)
=================== ========== ========== ===================
Synthesis           33,018     33,018     3,245.8
Scan flops          5,001      5,001      1,822.9
Port buffers        339        339        25.5
Clock tree          251        255        67.2
Timing repair       2,100      2,221      221.3
Hold buffers        1,229      1,736      89.6
Delay cells         138        91         10.4
Total               42,076     42,661     5,482.8
=================== ========== ========== ===================

Delay cells are those on the scan and tester inputs and in the clock paths,
which are no hold buffers.

11. Floorplan
=============

11.1 Outline
------------

The row buffer sets the width. Its eight macros stand in one row, each
16.72 um wide and 84 um tall, with a 9 um channel inside each pair, so the
row is 8 x 16.72 + 4 x 9 = 169.76 um wide. A side band of at least 16 um on
each edge keeps the rows beside the macros long enough for taps, which gives
a core at least 201.76 um wide, rounded up on the site and M5 track grid.

The height follows from the starting utilization of 53%, and the flow
computes both from the synthesized cell area. The height is a whole number
of rows, 8k + 4, so that the macros flipped flush against the north edge put
their M4 pins on tracks, and the aspect ratio stays within 1.3. The scan
flops of the current RTL take about 5,360 um2 with the logic, and the macros
11,587 um2, so the core needs about 32,000 um2. The floorplan then comes out
as listed in the following table.

=================== ==================================
Item                Value
=================== ==================================
Die                 206.496 x 163.080 um
Core                202.176 x 158.760 um (588 rows)
Aspect ratio        1.273
Utilization         52.81% (53.29% with taps)
Macro area          11,587 um2
South band          74.76 um tall, below the macro row
Side bands          16.21 um each
=================== ==================================

11.2 Macros
-----------

The row buffer macros sit flush with the north edge of the core and centred.
Each line ``l`` forms a pair: bank 0 with its pins facing east (R180) and
bank 1 with its pins facing west (MX), around a 9 um channel. Both
orientations put the address and control pins at the south end. The pairs
abut at their pinless edges, so the four channels carry only the write bus,
the read data and the macro interface cells of their own line. Soft placement
blockages keep general logic out of the channels, and a 2 um keep-out
surrounds each macro.

The context RAM stands upright against the west edge of the core in the
south band (MY), below the input pins, with its pins facing east to the
dispatcher. The 42 um width of the macro turned south would not fit the west
band.

11.3 Logic and pins
-------------------

Data flows west to east. The input pins, input skid buffer and dispatcher lie
in the west of the south band. The engines lie side by side in the south
band, with tile assembly at its centre and reconstruction above it at the
south edge of the macro row. The readout, the last read mux stage and the
output registers lie in the east. The pins are placed by side as the
interface specification lists them, with ``clk`` at the centre of the south
edge and the divider and clock muxes within 10 um of it.

Signals route on M1 to M7. M8 and M9 carry the chip's grid.

12. Clock tree plan
===================

The clock budgets below hold at SS and FF in mode func.

=============================================== ======= =======
Item                                            Limit   Plan
=============================================== ======= =======
clk insertion delay, pin to sink                350 ps  300 ps
clk_h, clk_q insertion delay through divider    420 ps  330 ps
Skew within a domain, macro clock pins counted  80 ps   60 ps
Divided edge against coincident clk edge        80 ps   +30 ps
=============================================== ======= =======

The divider flops, their buffers and the three clock muxes sit beside the
``clk`` pin. Delay cells behind the clk mux balance the divider's delay, so
that the sinks of clk_h and clk_q lie 30 ps behind those of clk at the
crossings. The trees use the M5 and M6 clock RC and strong buffers. Trunks
are routed at double spacing but minimum width, because the kit's width
tables allow no width between the minimum and five times it. A register that
the tree builder leaves on a trunk gets a leaf buffer of its own when its
clock slew at SS exceeds 50 ps. The row buffer and context RAM clock pins
hang one level above the clk_h leaf buffers, so they are clocked up to 40 ps
ahead of the mean of the clk_h registers. This helps the 50 ps macro
input hold and the read path, while the read hold has the macro's 218 ps
clock to output in hand. A pin that the tree stage's estimate puts more than
40 ps ahead gets delay cells (BUFx2, SLVT, about 18 ps each at SS) ahead of
its buffer until it lies within 40 ps, so that a tree whose registers lie
far behind the level that the pins hang on does not stretch the skew. The
clk_h skew, macro pins counted, then rises to about 55 ps.

The tree is built on placement parasitics, which show every leaf near
15 ps of slew. On the routed wires a leaf can reach the 60 ps limit on
register clock pins at TT. The routing stage therefore splits every leaf
with a register clock pin over 55 ps at TT on the extracted layout: the
half of its registers further from the leaf buffer moves to a new leaf
buffer on the same parent.

In mode shift, scan_clk enters all three muxes directly, without the
divider. Delay cells on scan_clk ahead of the clk_h and clk_q muxes stand in
for it, so the divided trees lie about 30 ps behind clk in that mode too.
They sit on the muxes' test inputs, which mode func never selects.

Insertion delay, skew with the macro clock pins, and the edge alignment at
the crossing registers are measured on the routed layout at every corner and
mode by the project's own clock report, because the sign-off command counts
the registers of one level only.

The routed block keeps a hold margin of 10 ps over the 8 ps hold
uncertainty, in both modes and at every corner, for what chip integration
can move. Flat timing at the top extracts the block's wires again and drives
its ports from the top's own cells. The worst hold slack moved as listed in
the following table when each change was applied alone to the routed layout
of run F07, at FF with the sign-off parasitics.

=================================================== ========== ==========
Change at the top                                   func       shift
=================================================== ========== ==========
Wire delays 10% further apart than the 5% derate    5.8 ps     6.2 ps
The same on clock wires only                        3.9 ps     6.0 ps
Data inputs driven by BUFx16f (SLVT), not BUFx4     0.0 ps     1.6 ps
clk driven by BUFx2 or by BUFx16f, not BUFx4        0.0 ps     0.0 ps
=================================================== ========== ==========

The margin is the sum of the first and third rows, rounded up. The clock
wires carry most of the first row, on the branches that the top cannot see
as common, which are the divided trees and the macro clock nets. The clk
port edge moves nothing inside the block, because the port buffer is common
to every register and to the divider, whose trees start beside the pin.

The flow keeps its own hold margins above those 10 ps for the error of its
estimates, and repairs the last misses on the extracted layout (section
15.3).

13. Power grid
==============

The grid has M1 and M2 rails along the rows, M5 straps over the standard
cells and over each macro (joining the macros' M4 supply pins), M6 and M7
straps, and M8 and M9 straps that meet the chip's grid. The straps are listed
in the following table.

======== ========== ========= ==========================================
Layer    Width um   Pitch um  Role
======== ========== ========= ==========================================
M1, M2   0.018      row       rails
M5       0.120      5.40      straps over the cells
M5       0.120      2.70      straps over each macro
M6       0.288      5.40      straps
M7       0.544      10.80     straps
M8       1.6        20        chip grid
M9       1.6        40        chip grid, block supply pins
======== ========== ========= ==========================================

Static IR drop is analysed with feed points that stand in for the chip's
bumps. They are assumed on M9 at a 40 um pitch on each rail, with the VDD and
VSS straps 20 um apart. Each 256x128 macro is taken as active at 1.5 mW and
the 256x32 macro at 0.4 mW, on top of the cells' power in the sustained
workload. The limit is 3% of the supply per rail for this block. A chip that
adds its own drop above the block must share the 3% between the levels.

14. 900 MHz speed grade
=======================

14.1 Clocks and limits
----------------------

The 900 MHz grade is the same design, RTL, macros, outline and floorplan as
the 800 MHz grade, implemented at a faster clk. Its clocks are listed in the
following table. Setup uncertainty is 3% of each period, rounded up to the
picosecond, and hold uncertainty stays 8 ps.

========= ======== ========= ========= ==============
Clock     Period   Setup unc Hold unc  800 MHz period
========= ======== ========= ========= ==============
clk       1.111 ns 34 ps     8 ps      1.25 ns
clk_h     2.222 ns 67 ps     8 ps      2.50 ns
clk_q     4.444 ns 134 ps    8 ps      5.00 ns
scan_clk  10.0 ns  300 ps    8 ps      10.0 ns
========= ======== ========= ========= ==============

The port budgets stay as the interface specification gives them in ns,
because the fetch DMA, the fabric and the display engine keep their own
clock-to-output and setup in this grade. The stream port then leaves
1,155 ps of each clk_h cycle to the block, the control port 905 ps and the
pixel port 1,560 ps of each clk_q cycle. Mode shift and its constraints are
the same in both grades. Every other target holds unchanged: the clock tree
plan of section 12 with its 10 ps hold margin, SLVT at most 32% of the
cells, IR drop at most 3% per rail, throughput and row latency, and the
outline and cell count of the 800 MHz grade.

14.2 Timing estimate
--------------------

The slack of each path group at 1.111 ns was estimated from the routed
layout of the 800 MHz grade (run F10) before any work on the grade. A path
within one clock loses the change of its period, less the change of its
setup uncertainty. A path between clk and a divided clock has one clk period
from launch to capture, and one between clk_h and clk_q one clk_h period, so
those lose 139 ps and 278 ps. The capture clock's uncertainty applies. The
estimates are listed in the following table.

======= ======= =============== ============ ==============
Launch  Capture F10 setup (ps)  Change (ps)  Estimate (ps)
======= ======= =============== ============ ==============
clk     clk     114.5           -135         -20.5
clk     clk_h   207.9           -131         76.9
clk     clk_q   599.6           -123         476.6
clk_h   clk     284.2           -135         149.2
clk_h   clk_h   624.6           -270         354.6
clk_h   clk_q   1,589.8         -262         1,327.8
clk_q   clk     880.5           -135         745.5
clk_q   clk_h   1,824.6         -270         1,554.6
clk_q   clk_q   1,300.2         -540         760.2
======= ======= =============== ============ ==============

Only clk to clk falls short. Its worst paths all lie inside the decode
engines, from the plane state registers (``insignificant``) through the
significance and sign logic of one bit plane to the ``sign`` and magnitude
registers, in 18 to 20 cell levels. At placement of the grade (run F12,
ideal clocks), the worst slack by unit was as listed in the following table.
No path between two units came within 140 ps.

======================================= ==============
Launch and capture unit                 Worst (ps)
======================================= ==============
``g_engine[3].u_engine``, within        68.1
``g_engine[2].u_engine``, within        73.8
``g_engine[1].u_engine``, within        74.3
``g_engine[0].u_engine``, within        94.7
``u_resets`` to ``g_engine[0]``         154.4
``u_resets`` to ``u_assembly``          230.7
``u_assembly`` to ``g_engine[0]``       280.5
======================================= ==============

14.3 Closure plan
-----------------

The engine paths close without a change of RTL, in this order of cost:

1. Synthesis maps for the grade's clk period. With the same RTL it gave the
   same netlist as the 800 MHz grade.
2. Timing repair after the clock tree sizes the cells of the engine paths
   and swaps them to SLVT where needed. The 800 MHz grade used 9.5% SLVT
   against the cap of 32%, which leaves about 11,000 cells to swap.
3. The engines keep their place in the south band beside the clk root, so
   their leaf buffers stay on short branches of the clk tree, and their
   insertion delay near the 330 ps of the 800 MHz grade.
4. Useful skew is held in reserve. The clk skew of the 800 MHz grade was
   about 50 ps against the 80 ps limit, so up to 20 ps could be lent to a
   capture register without breaking the skew limit, and no crossing
   register may be moved, since the alignment limit of section 12 binds
   there.

Detailed routing starts only from a global route without overflow whose
setup slack at SS is at least -20 ps, as in the 800 MHz grade.

14.4 Outcome
------------

The grade closed at the first step. With the tree built, the worst clk to
clk slack was +50.4 ps on placement parasitics, so repair after the tree
found no setup path to mend, and SLVT stayed at 9.4%. The routed layout
signed off at +33.6 ps (run F14), 54 ps better than the estimate of 14.2,
because placement and sizing worked at the grade's period from the start.
Useful skew was not used. The one change that the grade needed was in the
clock tree plan of section 12: a routed clock leaf whose far registers
slewed 69 ps at TT is now split after routing.

15. Hold repair
===============

Release 1.1 carried 9,594 hold buffers in the 800 MHz grade and 9,868 in
the 900 MHz grade, about 19% of the placed cells and 11% of the cell area
(record C01). The flow repaired hold three times with BUFx2 (RVT): after
the tree in mode func with 20 ps, after the tree in mode shift with 25 ps,
and after global routing with 20 ps. Sign-off asks 10 ps over the 8 ps
uncertainty (section 12).

15.1 Causes
-----------

The causes found are listed in the following table, with the share of the
release's buffers that each touched and the fix.

=============================== ======================================== ===================================
Cause                           Effect                                   Fix
=============================== ======================================== ===================================
Two corners in one session      The fast corner took the slow delay of   Hold repaired in one session for
                                the divider, so clk_h captured about      each corner (section 15.3)
                                48 ps late at FF. The tree stage saw
                                873 clk_h endpoints under its margin,
                                worst -73.6 ps, that sign-off finds met
                                (record C02).
SI timed in mode func           6,375 buffers ended on SI pins. The      SI hold cut in mode func
                                SDFH hold check on SI has no SE          (section 15.2)
                                condition, so the case on scan_en
                                leaves it timed.
Chains stitched by location     2,474 of 4,993 hops crossed leaves. An   Chains in tree order
                                unbuffered hop across branches kept      (section 15.4)
                                7.3 ps at the median.
Margins above the error         A hop within one leaf keeps 18 ps at     Margins from the measured error
                                the median, under the 20 and 25 ps       (section 15.3)
                                that the flow repaired to.
=============================== ======================================== ===================================

15.2 Mode func and the scan inputs
----------------------------------

Mode func does not time hold at the SI pins. In that mode ``scan_en`` is 0,
every SE pin follows it through a buffer tree, and the SDFH stores D when SE
is 0, so a value at SI never reaches a flop. The constraints of mode func
therefore carry ``set_false_path -hold`` to every SI pin. Setup at SI stays
timed, so no endpoint loses its constraint, and check_setup lists the same
11 unconstrained endpoints with and without the cut (the first flop of each
chain and the three reset synchronizer inputs). Mode shift times hold at
every SI pin at every corner. The project check ``scan_select_proof`` proves
on the final netlist, by SAT with ``scan_en`` and ``test_mode`` at 0, that
the SE pin of every one of the 5,001 scan flops is 0, and proves from the
Liberty that the SDFH then stores D. A capture cycle of a scan test runs with
``scan_en`` at 0 too, so mode shift's timing of D covers it.

Every path between clk, clk_h and clk_q stays timed for setup, and for hold
at every pin but SI. The cut is therefore the one exception among the three
clocks, and it is hold only. The project check ``path_groups`` accepts it
in mode func when its ends are SI pins of scan flops alone, and fails on any
other exception among the clocks. It was seen failing on a hold cut that
also named a D pin and on a setup cut to one SI pin (record F19).

15.3 Margins
------------

Each repair keeps sign-off's 10 ps plus the error of its own timing view
against sign-off's, measured endpoint by endpoint on the release 1.1 build
(record C02). The stages before routing cover the 95th percentile of the
error of the D and SI endpoints, which are 98% of those near the margin.
The routed, extracted database then gets a last repair of its own, in each
mode at FF, SS and TT, with one corner in a session as sign-off has it. Its
delay cells go in front of their endpoints, and the whole layout is routed
afresh from its global route guides, because a probe that kept the old
wires stopped the router on a pin beside a new cell (record D1). Its margin covers only what a new detailed route of
the whole layout moves, which is the largest change of hold slack on an
unchanged clock between the extracted layout before run F16's clock leaf
route and sign-off's (3.3 ps). Global routing repairs setup only. The
margins are listed in the following table.

=============================== ============================== ========== =========
Repair                          Error measured                 Error      Margin
=============================== ============================== ========== =========
Tree, mode func, FF then SS     95th percentile, D and SI      3.4 ps     13.4 ps
Tree, mode shift                95th percentile, D and SI      3.9 ps     13.9 ps
Tester inputs, mode shift       95th percentile, 203 endpoints 8.2 ps     18.2 ps
Scan inputs, mode shift         Largest of the eight           35.2 ps    45.2 ps
Routed layout, both modes       Largest change from a new      3.3 ps     13.3 ps
                                detailed route
Trim, both modes                Worst endpoint against         0.02 ps    10.1 ps
                                sign-off, run F30's final
                                database
=============================== ============================== ========== =========

The macro pins, whose estimate errs by 10 ps at the 95th percentile, are
left to the routed repair.

The port budgets count from the register nearest the mean clock arrival
(interface specification 2). Up to commit 4d29047 the routed repair read
the SDC before the parasitics, and in mode shift with ``scan_en`` held at 1
while the budgets were set, so its mean came from the unwired tree and left
out the registers behind the engine clock gates, which OpenSTA does not
clock under that case. On run F30 (900 MHz) this read the hold of the
functional inputs in mode shift at FF 4.8 ps late: sign-off found +9.72 ps
from ``s_axil_wdata[8]``, where the routed repair saw +14.56 ps (record
F31). The routed repair now reads the parasitics before the SDC and again
after it, and the SDC without the case on ``scan_en``
(``flow/budgets.tcl``); on F30's final database that view gives sign-off's
worst hold in both modes at FF to 0.02 ps.

A last stage, the trim, extracts the routed repair's layout afresh and
gives endpoints under 10.1 ps in either mode at FF, SS or TT delay cells,
with only their nets' wires taken out. Its route still moves other
endpoints, because the router also clears the markers that it finds in any
routed database and routes the nets there again: on run F31 it took an
endpoint on an untouched clock leaf from +12.1 to +9.7 ps. The trim
therefore acts only where sign-off would fail, and its margin is an
allowance for its view, not for its route.

In mode shift the routed repair, like the shift stage after the tree, lifts
the case on ``scan_en`` in its own session. OpenSTA passes no clock edge
through an ICG whose SE is held at 1, so with the case every register
behind an engine clock gate would be untimed there, while sign-off times
them. The first build of the 900 MHz grade with this section's flow missed
sign-off's margin by 0.46 ps at one of them in mode shift at FF, because the
routed repair did not see it (record F19).

15.4 Chain order
----------------

After the tree is built, each tree's scan flops are stitched again leaf by
leaf, from the latest mean leaf arrival to the earliest, and within a leaf
from nearest neighbour to nearest neighbour. A hop that leaves a leaf then
launches no earlier than it captures. Each tree's flops are cut into its
chains in equal parts, and the parts take the scan pins in order of height.
No chain crosses trees, so section 9 still holds.

15.5 Clock offsets
------------------

The divided trees lie 30 ps behind clk, and the macro clock pins 20 to
40 ps ahead of their registers (section 12). Both were kept, because each
helps hold on more endpoints than it costs, as the following table shows
for the release 1.1 build (record C02, FF, endpoints under 60 ps at
sign-off out of all).

=================================== ================== ===================
Endpoints                           Offset for hold    Under 60 ps
=================================== ================== ===================
clk to clk_h and clk_q              costs 30 ps        0 of 30
clk_h and clk_q to clk              gains 30 ps        248 of 266
Register to macro input             gains 20 to 40 ps  1,070 of 1,146
Macro output to register            costs 20 to 40 ps  none is the worst
                                                       path of its
                                                       endpoint
=================================== ================== ===================

Only 19 hold buffers of release 1.1 ended at macro pins. The clock tree
plan is therefore unchanged.


15.6 Hold cells
---------------

The kit's hold cells HB1xp67 to HB4xp67 fall under the platform's bar on
``*xp*`` cells. A probe on the release 1.1 databases (record D1, section 5)
found that the resizer honours a change of the bar between two repairs in
one session, and that it then always picks HB4xp67 (RVT), about 41 ps at
FF and 87 ps at SS, for every hold buffer. On the tree database it needed
1,588 cells against 4,612 BUFx2 for the same 20 ps, at half the area, but
cost 27 ps of setup at SS. The pin access step found every pin of the four
cells reachable, and a first detailed route iteration ended with about as
many markers as the flow's own. The detailed route did not finish in the
probe, so the condition of clean routing is not shown, and the 900 MHz
grade keeps only 6 ps of setup at global routing. The flow therefore keeps
BUFx2 for hold repair in this release, and the hold cells stay an open
item.

15.7 Outcome
------------

This section was first carried out in release 1.2 (runs F21 and F22,
record F19, built again by runs F23 and F24). The builds of release 1.3's
commit (runs F35 and F36, record F35) carry all of it. Their hold buffers
are 1,396 in the 800 MHz grade and 2,097 in the 900 MHz grade, against 9,594
and 9,868 in release 1.1, and their placed cells 42,225 and 43,030, against
50,571 and 50,977. In the 800 MHz grade 4,822 of the 4,993 scan hops lie
within one clock leaf, against 2,519 in release 1.1. Both grades keep every
hold target. The worst hold is +11.6 ps (800 MHz) and +11.4 ps (900 MHz)
at FF in both modes, so the block leaves a top 1.4 to 1.6 ps above the
10 ps margin, against 4 to 7 ps in release 1.1. The planned size of section 10 is corrected to the measured figure.
