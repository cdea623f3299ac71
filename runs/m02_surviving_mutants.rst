..
   ===========================================================================
   m02_surviving_mutants.rst : test mode run and the two mutant survivors
   ===========================================================================

=============================================
M02 Test mode run and the survivors 12 and 90
=============================================

1. Survivors
============

With the bench of commit 1074560 the mutant run caught 29 of 30 mutants over
all modules and 19 of 20 in control logic. The sign-off command reported the
two survivors as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 112 s
           note: survivor 12 (all): rtl/cells/ofmt_clock_mux.v:20:
           u_clocks.u_clk_h_mux.test_clk inverted at pin A1 of u_clocks.u_clk_mux.u_cell
           note: survivor 90 (control): rtl/ofmt_engine.v:271: g_engine[0].u_engine.flush
           stuck at 0 as the condition of 'if (flush) begin', in the logic of
           g_engine[3].u_engine.loop_valid

Mutant 12 inverts the scan clock at the clk mux alone, so in test mode the clk
domain runs on the falling edge of scan_clk while clk_h and clk_q stay on the
rising edge. Mutant 90 lets the plane loop of engine 3 run on through a flush
of the clk domain. No bench run had set ``test_mode`` before.

2. Test mode run
================

The bench already had the twelve runs that the sign-off command allows, so
the new test follows the run ``divider`` when ``+capture`` is given. The run
is now ``+test=divider +capture``, which the command names
``test=divider,capture``. The design review still refers to it as ``divider``.

After the divider tests the block streams a surface. Both clocks are stopped
low with an output beat stalled, a write response and a read response waiting
and ``s_axis_tready`` at 1. ``test_mode`` then rises with ``scan_en`` at 0,
all three reset pins fall, and scan_clk runs alone. The pins rise after 8
scan_clk cycles, the minimum of 8 clk_q cycles with clk_q on scan_clk. A read
is offered with the release, the registers are read and written, CTRL.ENABLE
is set and a surface start beat is offered for 16 cycles. The clocks stop
again, ``test_mode`` falls, and after a reset of all three domains in mode
func a whole surface must decode exactly. The pins are sampled 1 ns before
every scan_clk edge, and the bench changes its inputs 1 ns after a falling
edge. ``scan_out`` is not sampled, because only the netlist has chains.

The new checks are listed in the following table.

=============== ================================================== ==========================
Check           Rule                                               Source
=============== ================================================== ==========================
``test_still``  No output moves while both clocks are stopped and  Interface specification,
                ``test_mode`` or the reset pins change.            section 1
``test_edge``   In test mode an output changes only across a       Block specification,
                rising scan_clk edge. Outputs of clk_h and of      sections 6.1 and 6.3
                clk_q both change at least once.
``test_reset``  Every ready and valid output is 0 after the first  Block specification,
                rising edge of the reset and through all 8.        sections 7.2 and 7.5
``test_access`` The first read is accepted within 4 scan_clk       Block specification,
                cycles of the release. Every access gets OKAY,     section 7.4, interface
                and reset and written values read back.            specification 5.1 and 6
=============== ================================================== ==========================

The run shows the edge of two of the three domains, as listed in the
following table.

====== ================================================ ===========================
Domain Seen at the pins                                 Rising scan_clk edges
====== ================================================ ===========================
clk_h  ``s_axis_tready``, ``bvalid`` and ``rvalid``     40 of 71 move an output
       fall at the first edge, and the control port
       answers on the rising edge
clk_q  ``pix_valid`` falls at the first edge, and       3 of 71 move an output
       ``pix_data`` follows the idle readout
clk    nothing (section 3)                              \-
====== ================================================ ===========================

The run's own lines are as follows:

.. code-block:: text

   INFO capture: stopped with handshakes 1000111 (tready awready wready arready bvalid rvalid pix_valid)
   INFO capture: start beat not accepted; pins moved after 40 (clk_h) and 3 (clk_q) of 71 rising scan_clk edges
   COUNTS test=divider out_beat=160/0* ... test_still=5/0* test_edge=214/0* test_reset=8/0* test_access=23/0*

The start beat was not accepted. The specification defines no input or output
transfer in test mode with ``scan_en`` at 0, so the run does not judge them.

3. Mutant 12
============

Mutant 12 is not caught, and no run of the RTL within the specification can
catch it. Once clk_h and clk_q run on scan_clk the block has no mid edges
(block specification, section 6.1). ``phase_h`` toggles on every scan_clk edge
and its copy in the clk domain always differs from it, so ``mid_c`` stays 0,
and ``mid_h`` likewise. Every copy that a crossing takes on mid edges keeps
the value of the last mid edge, which falls within two edges after the reset
pin of the slower domain rises. The clk_h copy of ``flush_q`` and the clk
copy of the clk_h reset state are both last taken while still high, so
``flush_h`` and ``flush_c`` stay high for as long as test mode lasts. The
input port, dispatcher, reconstruction and row buffer writer stay flushed,
and no engine loads a block, because a load needs a mid edge too. The clk domain reaches the other two only through those
copies and through the engine and tile handshakes, which are all held, so
with the mutant they move half a cycle later and no pin does.

A scratch bench outside the repository compared the pins with and without
the mutant. Every output was equal at every half cycle of scan_clk and every
clk cycle of the new run. The ready and valid pins and the low read data bits
were also equal for 343 release orders of the three reset pins, each rising 0
to 6 scan_clk cycles after the eighth edge, and ``flush_c`` and ``flush_h``
stayed high after all of them. Record M01 found the same in mode shift.

4. Mutant 90
============

Mutant 90 is not caught, and no input within the specification can show it.
Only the three reset pins flush the clk domain. The faults of block
specification section 8 are handled as data or dropped, and neither clearing
CTRL.ENABLE nor a ``div_align`` pulse flushes anything. Each reset pin is low
for at least 8 clk_q cycles (32 clk cycles), and the clk domain takes another
domain's reset state within 2 clk cycles, so a flush in mode func lasts at
least 30 clk cycles. The clock gate of each engine is open during a flush.

With the mutant the flush still clears ``header_valid`` but not the
``loop_valid`` of engine 3. A block whose header or plane loop is under way
when the flush starts runs on to its last plane, which ends the loop at most
9 clk edges after the flush starts. The state of the engine at the end of the
flush is listed in the following table.

============================================ ========================== ==========================
Registers                                    At the end of the flush    Written again
============================================ ========================== ==========================
``loop_valid``                               0, as without the mutant   \-
``word``                                     moved on by the loop       at the next load
``pointer``, ``pending``, ``pending_mask``,  moved on by the loop       in the next header cycle
``plane``
``pred``                                     can differ (note 1)        at the next load
``window`` and the seven other update        idle values, as without    \-
registers                                    the mutant (note 2)
``magnitude``, ``sign``, ``nz``, ``lp``      unchanged (note 3)         \-
``header_valid``, ``loop_first``,            cleared by the flush       \-
``update_valid``, ``insignificant``,
``done``, ``taken_toggle``
============================================ ========================== ==========================

Notes:

1. Without the mutant a slot can still be loaded during a flush, before the
   dispatcher's flush clears its toggle. The mutant blocks that load while
   the loop runs. The load changes only ``word`` and ``pred``.
2. The update registers take their idle values on the first edge with
   ``loop_valid`` at 0, and the engine clock runs through the flush.
3. These are written only while ``update_valid`` is set, and the flush
   clears it in both.

The registers that differ are read only while ``header_valid`` or
``loop_valid`` is set, and the load condition sees ``loop_valid`` at 0 in
both. Before ``loop_valid`` can rise again, a load replaces ``word`` and
``pred``, and the header cycle sets ``pointer``, ``pending``,
``pending_mask``, ``plane`` and ``loop_nz``. From the end of the flush on,
engine 3 therefore behaves as without the mutant, and during the flush its
outputs are held or cleared in both. In test mode ``flush_c`` stays high
(section 3), and the reset that leaves test mode lasts 32 clk cycles in mode
func.

The scratch bench confirmed this. Over both ``resets`` runs and 48 more
resets of exactly 32 clk cycles (``rst_n``, ``rst_h_n``, ``rst_q_n`` and all
three, each starting 0 to 11 clk cycles after engine 3 loads an eight-plane
block), the shortest flush was 36 clk cycles. The loop ran on for up to 8 of
them, and every output was equal on every clk edge with and without the
mutant. A pulse of 2 clk cycles on ``rst_n`` shows the mutant, but it breaks
the specified minimum, and in the same sweep the bench failed on the correct
RTL for every pulse of 16 clk cycles or less. No check was added.

5. Result
=========

The sign-off command ran with ``--only bench,coverage,mutants`` on both
benches. The results are compared in the following table.

====================== ============================ ============================
Check                  Commit 1074560               With ``+capture``
====================== ============================ ============================
bench, RTL as written  12 of 12 pass                12 of 12 pass
mutants, all modules   29 of 30 caught (26 needed)  29 of 30 caught (26 needed)
mutants, control logic 19 of 20 caught (14 needed)  19 of 20 caught (14 needed)
survivors              12, 90                       12, 90
coverage, lines        100%, 536 of 536             100%, 536 of 536
coverage, branches     98.3%, 289 of 294            99.3%, 292 of 294
gatesim                not run                      24 of 24 pass
====================== ============================ ============================

The run with ``+capture`` gave the following lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 112 s
           note: survivor 12 (all): rtl/cells/ofmt_clock_mux.v:20:
           u_clocks.u_clk_h_mux.test_clk inverted at pin A1 of u_clocks.u_clk_mux.u_cell
           note: survivor 90 (control): rtl/ofmt_engine.v:271: g_engine[0].u_engine.flush
           stuck at 0 as the condition of 'if (flush) begin', in the logic of
           g_engine[3].u_engine.loop_valid
   figures: bench_output_samples_per_kcycle=16000 bench_cycles=4258 bench_row_latency_qcycles=10

The branches now reached are the test mode arms of the three reset bypasses.
The new phase adds about 1.5 us of simulated time to its run. The gatesim
check ran the new bench on the synthesized and final netlists that the flow
last built, from three random starts and from all ones.

6. Checks seen to fail
======================

Mutant 12 itself does not fail the run, for the reason in section 3. Each new
check was seen to fail on a changed copy of the RTL outside the repository,
as listed in the following table.

=========================================== =============== ====================================================
Change                                      Check           First line
=========================================== =============== ====================================================
Scan clock inverted at the clk_h mux        ``test_edge``   s_axis_tready or s_axil outputs changed after
                                                            falling scan_clk edge 1
Scan clock inverted at the clk_q mux        ``test_edge``   pix outputs changed after falling scan_clk edge 1
Reset synchronizers not bypassed in test    ``test_reset``  handshakes 1000111 after scan_clk edge 1 of the
mode                                                        reset, expected all 0
``s_axis_tready`` gated by the hold after   ``test_still``  outputs changed with the clocks stopped when the
its register                                                reset pins fell
Control port held while ``test_mode`` is 1  ``test_access`` first read after the reset not accepted within 8
                                                            scan_clk edges of the release
=========================================== =============== ====================================================

7. Open
=======

Both survivors stay listed. The bars are met with them. The scratch benches
used hierarchical probes and are not part of the repository. The scan shift
simulation and the rest of sign-off were not run for this change.

The specification does not say what the block does in test mode with
``scan_en`` at 0. The RTL keeps the clk and clk_h domains flushed there after
the reset that follows the mode change, so the input never accepts a beat and
the output never presents one. Only the control port works.
