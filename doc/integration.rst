..
   ===========================================================================
   integration.rst : notes for chip integration of ofmt
   ===========================================================================

==================================
Tideland-OFMT integration notes
==================================

The block ``ofmt`` is one flat hard macro in ASAP7. It takes coded blocks from
the fetch DMA at its west edge, hands raster lines to the display engine at
its east edge, and has its control port, clocks, resets and test pins on the
south edge. It runs from one 800 MHz clock, ``clk``, and makes clk_h and clk_q
from it on the block. The row buffer macros stand along the north edge, which
has no pin. The figures below come from run F35, the 800 MHz grade's build
of commit 75d8216 by ``make signoff`` in a clean clone, which record F35
describes and release 1.3 holds, from the sign-off of its final database
(run S64) and from the project's checks on it, unless another source is
named.

1. Pins
=======

The abstract of run F35 gives a die of 206.496 x 163.080 um (33,675.4 um2),
with its origin at the lower-left corner. The core is inset by 2.16 um on
every side. Each signal pin is a 0.024 x 0.084 um rectangle at the die edge,
on M4 at the west and east edges and on M5 at the south edge. The 394 signal
pins are listed in the following table, read from that abstract, with the
span that each group covers along its edge, measured from the origin.

====== ===== ============================================ =======================
Edge   Layer Ports                                        Span along edge (um)
====== ===== ============================================ =======================
West   M4    ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,  y 46.176 to 58.776
             ``s_axis_tready``, ``s_axis_tlast``,
             ``s_axis_tuser``
East   M4    ``pix_data[127:0]``, ``pix_valid``,          y 58.368 to 158.808
             ``pix_ready``, ``pix_sof``, ``pix_eol``
South  M5    ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, x 12.576 to 35.832
             ``s_axil_awready``, ``s_axil_wdata[31:0]``,
             ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
             ``s_axil_wready``, ``s_axil_bvalid``,
             ``s_axil_bready``
South  M5    ``s_axil_bresp[1:0]``                        x 20.544 and 86.208
South  M5    ``scan_clk``, ``rst_h_n``, ``rst_q_n``,      x 87.264 to 87.864
             ``rst_n``, ``test_mode``, ``div_align``,
             ``scan_en``, in that order from west
South  M5    ``clk``                                      x 102.240 to 102.264
South  M5    ``scan_in[7:0]``, ``scan_out[7:0]``          x 105.312 to 119.256
South  M5    ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, x 120.288 to 203.736
             ``s_axil_arready``, ``s_axil_rdata[31:0]``,
             ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
             ``s_axil_rready``
====== ===== ============================================ =======================

The sides and the order along the south edge agree with the flow's pin
constraints, which give each group a region of its edge and leave the
place within it to the pin placer. The outputs that the block ties low,
``s_axil_bresp[1:0]``, ``s_axil_rresp[1:0]`` and ``s_axil_rdata[31:16]``,
are spread over their regions; the other pins of the read side lie within
x 120.288 to 124.152. The 900 MHz grade's abstract (run F36) places every
pin at the same spot. The coded input enters above the context RAM, and ``clk`` lies
within 1 um of the core's centre line (x 103.248). The write side of the
control port lies west of the test and reset pins and the read side east of
the scan pins. The abstract marks ``clk`` and ``scan_clk`` as signal pins
(``USE SIGNAL``). The supply pins are the M9 straps of section 7.

2. Clocks
=========

2.1 Connection
--------------

``clk`` comes from the SoC PLL branch to the south pin. The divider, two flops
clocked by ``clk``, sits beside the pin and makes clk_h (clk / 2, 400 MHz) and
clk_q (clk / 4, 200 MHz), each with 50% duty. In run F35, ``clk`` reaches the
divider flops 25.2 ps after the pin at SS and 15.2 ps after it at FF. No
divided clock leaves the block. The fetch DMA, the fabric and the display
engine divide the same branch in dividers of their own, which the
``div_align`` pulse aligns with the block's.

Paths between clk, clk_h and clk_q are synchronous and timed as single-cycle
paths, with no false path or clock group among them (the block
specification, section 6.1). The one exception is hold at the scan inputs in
mode func (section 8). The neighbours time their ports against their
own matching latency, so the block's port budgets count from the mean arrival
of each clock at its port registers (section 4).

2.2 Divider alignment
---------------------

The SoC clock controller aligns every divider on the branch with one pulse on
``div_align``, synchronous to clk and driven to all dividers at once. Its
requirements are listed in the following table.

============================ ==============================================
Item                         Requirement
============================ ==============================================
Pulse width                  exactly one clk cycle
Input delay, maximum         0.50 ns after the mean arrival of clk at the
                             block's registers
Input delay, minimum         0.10 ns after the same arrival
First pulse                  after power-up, before any reset is released
Later pulses                 after the return to mode func, and after any
                             event that upsets the phase of a divider on
                             the branch, during a reset of all three domains
Pulse outside a reset of     must keep the phase
all three domains
============================ ==============================================

The clk edge that samples the pulse is phase 0, the edge on which clk_h and
clk_q rise together in every divider. The block takes the pulse through a
capture register on the clk tree, because the divider flops sit at the root
of that tree, ahead of the other port registers. The block's divider
therefore sees the pulse one edge later and then loads the state of phase 1
(``h`` = 0, ``q`` = 1). On the sampling edge itself it still steps in its old
phase, and on the next edge clk_q rises if it was low. These are the only
irregular edges. From then on clk_h rises on every second clk edge after
phase 0 and clk_q on every fourth (the block specification, section 6.2).
Until the first pulse the phase is undefined.

clk may stop low while every reset pin is high. The divider stops with it,
and the block resumes where it stopped.

2.3 Insertion delay
-------------------

The insertion delays from the clock pin are listed in the following table,
as the project's clock report measured them on the routed layout and
parasitics of run F35. Minimum and maximum are taken over the sinks of each
tree, with the nine macro clock pins counted in clk_h. In mode shift
``scan_clk`` drives all three trees.

===== ======== ====== ====== ====== ====== ====== ======= =======
Mode  Tree     Limit  SS min SS max FF min FF max Skew SS Skew FF
===== ======== ====== ====== ====== ====== ====== ======= =======
func  clk      350    293.2  322.3  183.9  213.2  29.0    29.3
func  clk_h    420    297.3  352.9  184.1  227.4  55.6    43.3
func  clk_q    420    308.2  348.3  195.0  232.1  40.0    37.1
shift clk      \-     307.0  336.1  189.9  219.2  29.0    29.3
shift clk_h    \-     305.0  360.5  187.7  231.0  55.6    43.3
shift clk_q    \-     315.3  355.3  197.8  234.9  40.0    37.1
===== ======== ====== ====== ====== ====== ====== ======= =======

All values are in ps. The skew limit is 80 ps in every tree. The macro
clock pins lie 14 to 35 ps ahead of the mean register arrival of clk_h at
SS and 13 to 26 ps ahead at FF, as the clock tree plan intends (the block
specification, section 12). A pin that the tree stage's estimate puts more
than 40 ps ahead gets BUFx2 SLVT delay cells ahead of its clock buffer
until it lies within 40 ps. In run F35 five row buffer macros have one cell
each (``u_rowbuf_b0_l2``, ``u_rowbuf_b0_l3``, ``u_rowbuf_b1_l1``,
``u_rowbuf_b1_l2`` and ``u_rowbuf_b1_l3``), and their pins are the ones 14
to 18 ps ahead at SS. At TT in mode func the trees reach 249.2 ps (clk),
269.7 ps (clk_h) and 268.2 ps (clk_q), with skews of 26.3, 46.7 and
34.3 ps, and in mode shift 258.3, 276.2 and 274.0 ps. The neighbours' trees
must match these latencies within the skew that their port budgets leave.

2.4 Test mode
-------------

``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` may
change only while ``clk`` and ``scan_clk`` are stopped low, because the clock
muxes are AND-OR cells with no glitch protection. ``test_mode`` holds the
divider flops, so the divided trees stay still in mode shift. A reset of all
three domains must follow every change of ``test_mode``, and a ``div_align``
pulse must follow the return to mode func. The reset pins are held high
during a shift.

3. Resets
=========

The block has one active-low reset pin for each clock domain, as listed in
the following table. The pins may be driven independently and
asynchronously. Each is synchronized in its own domain for assertion as well
as release, so the clocks must run while a pin is low.

=========== ======== ========================= ===================================
Pin         Domain   Minimum low time          Resets
=========== ======== ========================= ===================================
``rst_n``   clk      8 clk_q cycles (40 ns)    engines, tile assembly
``rst_h_n`` clk_h    8 clk_q cycles (40 ns)    input port, dispatcher,
                                               reconstruction, row buffer writer,
                                               control registers
``rst_q_n`` clk_q    8 clk_q cycles (40 ns)    readout, output port
=========== ======== ========================= ===================================

At power-up the resets are applied in the following order.

1. ``clk`` runs and the reset pins are low.
2. The ``div_align`` pulse is given (section 2.2).
3. The reset pins are released in any order, each after at least its
   minimum low time.
4. Within 8 clk_q cycles after the last pin rises, the flush ends and
   ``s_axis_tready`` can rise. Beats are dropped until one with
   ``s_axis_tuser`` = 1, which opens a new surface.

The control port accepts a transfer within 4 clk_h cycles after ``rst_h_n``
rises. An access offered in the first cycle after release completes
normally, only later.

A reset of any one domain aborts the surface in progress at both streaming
ports, so the fetch DMA and the display engine restart at a surface
boundary. ``s_axis_tready`` and ``pix_valid`` stay low while any domain is
in reset or flushing. The ready and valid outputs of a domain fall one clock
edge before its logic enters reset, so no transfer completes while the logic
behind a port is in reset (the interface specification, section 7). The
control registers are reset by ``rst_h_n`` alone. An AXI4-Lite access
outstanding when ``rst_h_n`` asserts gets no response, so the fabric resets
its side of the control port with ``rst_h_n``.

The reset pins have no port budget. The block bounds the path from each pin
to its synchronizer to one clk period (1.25 ns). In mode shift
``test_mode`` bypasses the synchronizers, so the pins reach the reset logic
directly.

4. Port budgets
===============

The port budgets are listed in the following table. They are given in the
interface specification, section 2, and are part of the hand-off
constraints.

=============== ========== ============ ============== =====================
Ports           Clock      Input max    Output max     Counted from
=============== ========== ============ ============== =====================
``s_axis_*``    clk_h      1.00 ns      1.00 ns        mean clk_h arrival
``pix_*``       clk_q      2.75 ns      2.75 ns        mean clk_q arrival
``s_axil_*``    clk_h      1.25 ns      1.25 ns        mean clk_h arrival
``div_align``   clk        0.50 ns      \-             mean clk arrival
``scan_*``      scan_clk   2.00 ns      2.00 ns        mean scan_clk arrival
=============== ========== ============ ============== =====================

Minimum delays are 0 ns, except 0.10 ns at ``div_align``. In mode shift the
tester drives and strobes every functional pin against ``scan_clk`` with the
2.00 ns budget of the scan ports. The constraints drive every input from a
BUFx4_ASAP7_75t_R and load every output with 10 fF. In the hand-off
constraints each port delay names as its reference the clock pin of the
register nearest its clock's mean arrival. The sign-off of run F35 found the
port registers within 20.7 ps of that mean in mode func and within 23.1 ps
in mode shift.

5. Hand-off timing models
=========================

The Liberty models carry arcs for the ports of the clk_h and clk_q interfaces
against the rising edge of ``clk``. Each arc includes the latency of the
divided clock through the divider. The ``s_axis_*`` and ``s_axil_*`` ports
are launched and captured only on the clk edges on which clk_h rises, which
is every second edge from phase 0 after the ``div_align`` pulse. The
``pix_*`` ports are launched and captured only on the edges on which clk_q
rises, every fourth. The top therefore applies ``set_multicycle_path`` from
and to ``clk`` with the multipliers listed in the following table.

================================== ============ ===========
Ports                              Setup        Hold
================================== ============ ===========
``s_axis_*``, ``s_axil_*`` (clk_h) 2            1
``pix_*`` (clk_q)                  4            3
================================== ============ ===========

Every arc counts from the clock edge at the block's pin and holds the
latency of the block's tree, so the models carry no clock tree path arcs.
OpenSTA would take those as latency inside the model and move every check by
them. The scan ports have arcs against ``scan_clk``, taken from mode shift.
The reset pins keep the arcs that ``write_timing_model`` gives them, since
the block bounds them by a maximum delay alone. Tied outputs and unread
inputs have no arcs. An output arc carries one delay at a load of 10 fF, the
latest in the SS model and the earliest in the FF model, so the SS model
serves setup and the FF model hold.

``make model-check-SS`` and ``make model-check-FF`` put each model into a
wrapper with the budgets of section 4 and these multicycle paths, and
compare every port's worst setup and hold slack with the routed block's. On
run F35's layout all 339 ports with arcs agreed within 2 ps, or erred on the
pessimistic side, at both corners. In this view the budgets count from the clk edge at the block's pin, so the hold
slack of an input is negative by about the block's insertion delay. The
top's own tree, balanced to the insertion delays of section 2.3, supplies
that latency to the neighbours' registers.

6. Hold margin
==============

The routed block must keep 10 ps of hold slack over the 8 ps hold
uncertainty in both modes and at every corner (the block specification,
section 12), and sign-off fails below it. The worst hold slack of each grade
and mode lies at FF. It is listed in the following table for the builds of
the current RTL (runs F35 and F36), release 1.2 (runs F21 and F22) and
release 1.1 (runs F10 and F14), with the room that the current builds leave
above the margin.

======== ====== ============ ============ ============ =============
Grade    Mode   Release 1.1  Release 1.2  F35, F36     Above 10 ps
======== ====== ============ ============ ============ =============
800 MHz  func   +18.1 ps     +12.2 ps     +11.6 ps     1.6 ps
800 MHz  shift  +17.4 ps     +11.8 ps     +11.6 ps     1.6 ps
900 MHz  func   +14.1 ps     +11.7 ps     +11.4 ps     1.4 ps
900 MHz  shift  +14.1 ps     +11.3 ps     +11.4 ps     1.4 ps
======== ====== ============ ============ ============ =============

Since release 1.2 hold is repaired to smaller margins and with far fewer
buffers (the block specification, section 15). Runs F35 and F36 therefore
leave a top only 1.4 to 1.6 ps of hold slack above the margin, against 4.1
to 8.1 ps in release 1.1. In both the worst path at FF is the same in both
modes and ends at a write data pin (``wd_in``) of a row buffer macro, so
those figures are estimates (section 9): in run F35 from
``u_rowbuf.write_tile[484]`` to ``u_rowbuf_b1_l3``, in run F36 from
``u_rowbuf.write_tile[372]`` to ``u_rowbuf_b1_l2``. The worst paths that
touch no macro lie at +11.6 ps (F35, mode func) and +11.8 ps (F36, mode
shift). At SS the worst hold slack is +27.8 ps in run F35 and +33.9 ps in
run F36, both in mode shift.

The margin covers flat timing at the top, which extracts the block's wires
again and drives its ports from the top's own cells. A top whose wire delays
may differ from the block's extraction by more than 10% beyond the 5%
derate, or that drives the block's inputs from cells stronger than BUFx16f,
must time hold into the block flat.

7. Power grid
=============

The block's grid is made of M1 and M2 rails along the rows and straps on M5
to M9, as listed in the following table (the block specification,
section 13). The M5 straps over each macro join the macros' supply pins,
which are M4 bars across the full width of each macro, and reach the core
grid on M6.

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

The supply pins are the vertical M9 straps listed in the following table,
each 1.600 um wide and running from y 2.151 to 160.929 um, as the abstract
of run F35 gives them. The VDD and VSS straps stand 20 um apart.

====== ======= ===================================================
Net    Straps  Left edge x (um)
====== ======= ===================================================
VDD    5       23.360, 63.360, 103.360, 143.360, 183.360
VSS    6       3.360, 43.360, 83.360, 123.360, 163.360, 203.360
====== ======= ===================================================

Static IR drop was analysed with feed points that stand in for the chip's
bumps, one at the centre line of every M9 strap at y 22.160, 62.160, 102.160
and 142.160 um. That gives 20 points on VDD and 24 on VSS, a 40 um array on
each rail, with the supplies held ideal there. The power comes from the
testbench's sustained workload at the typical corner (0.70 V), with glitch
power left out. Each 256x128 macro is taken as active at 1.5 mW and the
256x32 macro at 0.4 mW, added to what their Liberty views give. The results
of run F35 are listed in the following table.

=================================== ================== ===========
Figure                              Run F35            Limit
=================================== ================== ===========
Power, sustained workload           29.1 mW            \-
Macros' part of it (estimate)       23.3 mW            \-
Static IR drop, VDD                 1.64% (11.5 mV)    3%
Static IR drop, VSS                 0.70% (4.9 mV)     3%
=================================== ================== ===========

The macros' 23.3 mW is 10.9 mW from their typical Liberty views and 12.4 mW
from the active figures above. The 3% limit applies to this block alone. A
chip that adds its own drop above the block must share the 3% between the
levels.

8. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the
final database, and builds that database first when it is missing.
``make signoff`` writes them as well. None of them is kept in the
repository.

=============== ====================== ==============================================
View            File                   Contents
=============== ====================== ==============================================
GDS             ``ofmt.gds``           routed layout with the kit's cells merged
LEF             ``ofmt.lef``           abstract with the pins, the M9 supply pins
                                       and obstructions on M1 to M9
Netlist         ``ofmt.v``             final Verilog netlist with the scan chains
SPEF            ``ofmt_SS.spef``,      parasitics of the final layout
                ``ofmt_FF.spef``
SDC             ``ofmt_func.sdc``,     constraints of the modes func and shift,
                ``ofmt_shift.sdc``     written from the final layout
Liberty         ``ofmt_SS.lib``,       timing models at SS (0.63 V, 100 C) and
                ``ofmt_FF.lib``        FF (0.77 V, 0 C)
=============== ====================== ==============================================

Each Liberty model is written in a session that reads only its own corner's
libraries, because with both corners loaded every model gets the slow
corner's clock-to-output delays. ASAP7 has one set of extraction rules, so
the two SPEF files are the same. The GDS places the nine macros as
references to cells that it does not define, because the kit's SRAM macros
are abstracts with no layout. The DRC and LVS of run F35 took them as their
LEF pins. The abstract obstructs every layer from M1 to M9 over the die.

The SDC of mode func does not time hold at the scan input (SI) of any scan
flop. In mode func ``scan_en`` is held at 0, so every scan flop stores D and
a value at SI is never stored (the block specification, section 15.2). Setup
at SI stays timed. In the written files of runs F35 and F36 this cut and the
hold cut at the ``scan_out`` ports form one command, which begins with the
following lines.

.. code-block:: tcl

   set_false_path -hold\
       -to [list [get_ports {scan_out[0]}]\

Its list goes on with the other seven ``scan_out`` ports and the SI pins of
all 5,001 scan flops, the first of them
``[get_pins {g_engine[0].u_engine.done$_SDFFE_PP0P_/SI}]``. The SDC of mode
func therefore serves mode func alone, and a top must not time a capture or
scan mode with it. The SDC of mode shift times hold at every SI pin and
serves those modes.

9. Estimates from the SRAM models
=================================

Both SRAM macros, fakeram7_256x32 and fakeram_256x128, have only typical
timing views. The constraints therefore derate their cell delays by 10%,
early and late, at every corner, in place of the 5% used for the other
cells. The sign-off command marks every path that touches either macro as
an estimate. The following figures rest on these models and are estimates.

* The setup and hold slack of every path that starts or ends at a macro pin,
  at every corner and in both modes. These are the row buffer writes and
  reads and the context RAM accesses.
* The macros' 23.3 mW of the 29.1 mW workload power (section 7).
* The static IR drop of 1.64% on VDD and 0.70% on VSS, which that power
  feeds.

In runs F35 and F36 the worst setup path (+135.1 ps and +51.6 ps at SS, an
engine's bit-plane loop) touches no macro. The worst hold paths at FF of
both runs, in both modes (section 6), end at a write data pin (``wd_in``)
of a row buffer macro.

10. The 900 MHz grade
=====================

The 900 MHz grade is the same block, with the same pins, budgets in ns,
resets, power grid, hold margin and multicycle paths, at the clocks of the
block specification, section 14 (clk 1.111 ns, clk_h 2.222 ns, clk_q
4.444 ns). ``make handoff GRADE=900`` writes its views into
``build/handoff_900/`` under the names of section 8. The grade's figures
come from run F36, its build of commit 75d8216 by ``make signoff`` in a
clean clone, and from the sign-off of that build's final database (run
S65), unless another run is named. Its insertion delays are listed in the
following table, as the project's clock report measured them on the routed
layout and parasitics of run F36, in the form of section 2.3.

===== ======== ====== ====== ====== ====== ====== ======= =======
Mode  Tree     Limit  SS min SS max FF min FF max Skew SS Skew FF
===== ======== ====== ====== ====== ====== ====== ======= =======
func  clk      350    290.0  324.4  182.9  218.3  34.4    35.3
func  clk_h    420    301.5  356.0  185.0  238.8  54.5    53.7
func  clk_q    420    290.6  324.6  183.6  223.7  34.0    40.1
shift clk      \-     304.8  339.2  189.4  224.7  34.4    35.3
shift clk_h    \-     332.9  387.4  202.6  256.3  54.5    53.7
shift clk_q    \-     321.0  355.0  200.2  240.3  34.0    40.1
===== ======== ====== ====== ====== ====== ====== ======= =======

The clk_h skew, macro pins counted, is 54.5 ps at SS in both modes, and
every skew is within the 80 ps limit of the block specification, section 12.
Each of the nine macro clock pins has one delay cell ahead of its clock
buffer (section 2.3). The pins lie 19 to 29 ps ahead of the mean register
arrival of clk_h at SS and 18 to 26 ps ahead at FF, and the latest clk_h
register, ``u_in_skid.spare_data[62]``, 25.6 ps behind it at SS. At TT in
mode func the trees reach 254.2 ps (clk), 277.5 ps (clk_h) and 256.9 ps
(clk_q). The hold slack of run F36 keeps the margin (section 6), but one
pin, ``_55789_/B``, slews 0.3229 ns at SS against the 0.32 ns limit, so
the grade's sign-off fails and its build is no release (section 11). Both
timing models of the grade agreed with its routed block within 2 ps, or
erred on the pessimistic side, at all 339 ports.

11. Open items
==============

The following points concern integration and are open.

* The figures of this document come from runs F35 and F36, the builds of
  release 1.3's commit. The 800 MHz grade (F35) meets every target and is
  release 1.3. The 900 MHz grade (F36) fails sign-off on the signal slew
  at one pin (section 10), so its last release stays 1.2 (run F22), which
  has the status faults below. Release 1.2's views have the same ports,
  outline, grid and budgets, but the pin placer put some pins elsewhere
  along their regions than the spans of section 1, which are those of F35
  and F36.
* The views with the arcs of section 5 have been compared with the routed
  block only, by the model check of section 5.
* Release 1.2 has two faults of the status registers, which release 1.3
  mends (the interface specification, section 6). SURFACES can miss a
  surface whose last beat is taken as a reset of clk or clk_q alone begins,
  and STATUS.BUSY can read 0 for one clk_h cycle while a tile is in flight.
  On release 1.2 software should see BUSY 0 in two successive reads before
  it takes the block as idle.
* The hand-off views have not been read at a top, and no flat timing of the
  block within a top has been run. The hold margin of section 6 rests on the
  sensitivities measured on the block alone, on the layout of run F07.
* In capture mode (``test_mode`` = 1, ``scan_en`` = 0) the crossings see no
  mid edge, so the clk and clk_h domains stay flushed and only the control
  port works (the block specification, section 7.5). A functional test at
  ``scan_clk`` cannot exercise the datapath.
* The GDS carries no layout of the macros (section 8).
