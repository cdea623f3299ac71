..
   ===========================================================================
   m01_mutant_baseline.rst : bench failure on the RTL as Yosys reads it
   ===========================================================================

==============================================
M01 Bench failure on the RTL as Yosys reads it
==============================================

1. Symptom
==========

The first mutant run (S02, commit 1e92705) stopped before any mutant was
applied. The sign-off command reported:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 43 s
           error run: with no mutant on, run test=workload of ofmt_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL test=workload: 32
           errors, 30 failed checks, after: ERROR 1950.500 ns test=workload:
           output beat 0 (surface 0, row 0): got sof=1 eol=0
           808080808080808080808080807a7676, expected sof=1 eol=0
           868a8a8e8a86868680808080807a7676

Every run failed the same way: blocks 1 to 3 of each tile came out as all 128
while block 0 was right. The same bench passed on the RTL as written.

2. Cause
========

Tile assembly wrote the result of an engine into its lane with an indexed
part-select (``tile_magnitude[128*lane +: 128]``). Yosys wrote that as a
part-select with a negative offset, and the Verilator release installed here
evaluates such a select with the offset of lane 0 for every lane. So lanes 1
to 3 were never written. The RTL is legal and Icarus simulates it correctly.

A same-edge race between the divided clocks was suspected first, because clk_h
and clk_q come out of divider flops and rise one evaluation step after clk in
zero-delay simulation. Delaying each clock by 0.1 ns in turn, alone and in
pairs, left every run passing on the old design, so the race was not the
cause of this failure.

3. Fix
======

Tile assembly now writes each lane under a constant index in a loop, with the
same logic (commit 15ac600). The same commit also brought every crossing
between clk, clk_h and clk_q in line with the rule of specification section
6.1, so that no simulation model depends on the order of evaluation at
coincident edges. Before that, the dispatcher slots, the tile acknowledge,
the reset copies, the bank handover, the macro reads, the busy flag and the
surface count could change and be sampled on the same coincident edge.

4. Result
=========

The results before and after the fix are listed in the following table.

============================== ======================== ==========================
Check                          Commit 1e92705           Commit 15ac600
============================== ======================== ==========================
bench, RTL as written          11 of 11 pass            11 of 11 pass
bench, RTL as Yosys reads it   0 of 11 pass             11 of 11 pass
mutants, all modules           not run                  28 of 30 caught (26 needed)
mutants, control logic         not run                  17 of 20 caught (14 needed)
coverage                       pass                     pass, lines 100%,
                                                        branches 98.3%
============================== ======================== ==========================

The bench figures were unchanged: 16,000 samples per 1,000 clk_q cycles and a
row latency of 10 clk_q cycles. A gate-level netlist of the fixed RTL from a
quick Yosys synthesis (RVT, typical corner, 31,581 cells) passed all 11 runs
from three random starts and from all ones. That run used cell models made
outside the repository and is not a sign-off result.

Five mutants survived that run.

5. Survivors
============

Better bench checks were then written for the five survivors (commit after
15ac600, run S04), and caught two of them. A later run, ``planes``, catches a
third. The outcome of each survivor of run S04 is listed in the following
table.

====== ========================================= ==========================================
Mutant Change                                    Outcome
====== ========================================= ==========================================
12     scan clock input of the clk mux inverted  survives: only the clk domain moves to the
                                                 falling edge of scan_clk in mode shift, and
                                                 in that mode it reaches no pin, so no run
                                                 of the RTL can see it (20 seeds compared
                                                 every output on every edge)
21     clk-side phase copy of clk_h inverted     caught by ``resets``: ``s_axis_tready``
                                                 falls at E3 of a reset of ``rst_n`` alone
90     engine flush stuck at 0 in its loop       survives: the loop ends by itself within
       control                                   8 clk cycles, while a flush within the
                                                 specification lasts 32 clk cycles or more
107    engine loop end condition stuck           caught by ``planes``: tile rows of
                                                 seven-plane blocks take 110 clk cycles
                                                 from beat 9 to their last beat instead of
                                                 88, as long as rows of eight planes
109    readout issue condition stuck             caught by ``gaps``: an empty output cycle
                                                 after a stall with three beats of a tile
                                                 row left
====== ========================================= ==========================================

Mutant 107 delayed the next block of an engine by 2 clk cycles after an odd
number of planes. The output rate stayed the same and the row latency stayed
within 16 clk_q cycles, and the specification only bounded the block period
at 10 clk cycles, so no check could fail. Section 4.1 of the specification
now gives the period exactly, as the header cycle and the plane cycles
rounded up to an even count. The run ``planes`` feeds the tile rows of a case
of six, seven and eight planes a block one at a time, with a bank free and a
beat offered on every clk_h edge, so that the engines set the input pace. The
time from beat 9 to the last beat of each row must then scale with the block
period of its plane count, within 2 clk cycles. The first row, of six planes,
sets the scale, because the engine count is not visible at the pins. The
other five rows are checked in each run, with the results listed in the
following table.

======== ====== ============ ============ ================================
Tile row Planes Block period Expected     Measured
======== ====== ============ ============ ================================
1, 3     7      8 clk        88 clk       88 clk, 110 clk with mutant 107
4        6      8 clk        88 clk       88 clk
2, 5     8      10 clk       110 clk      110 clk
======== ====== ============ ============ ================================

Mutant 90 lets the plane loop of engine 3 run on through a flush. The flush
still clears the update stage, the result handshake and the slot handshake,
so the loop only moves registers of the plane datapath, which the next
header cycle overwrites. A flush lasts at least as long as the shortest reset
allowed, 8 clk_q cycles (32 clk cycles), and the loop ends within 8, so no
pin can show the mutant under any input that the specification allows.
Pulses of 1 to 16 clk cycles on ``rst_n`` alone at each clk phase, tried in a
scratch bench outside the repository, showed it only after a pulse of 2
cycles at one phase. Such pulses break the specification, and after 6 of the
12 pulses of 1 to 3 cycles the correct RTL decodes the next surface wrongly
as well, so no check was added for it.

The counts of the mutant run with ``planes`` in the bench (``signoff run
signoff/ofmt.toml --only mutants``) are compared with run S04 in the following
table. In the draw of that run the loop-end mutant is number 108, and the
survivors are 12 and 90.

======================= ============================ ============================
Check                   Run S04                      With ``planes``
======================= ============================ ============================
bench, RTL as written   11 of 11 pass                12 of 12 pass
mutants, all modules    29 of 30 caught (26 needed)  29 of 30 caught (26 needed)
mutants, control logic  18 of 20 caught (14 needed)  19 of 20 caught (14 needed)
coverage                pass, lines 100%,            pass, lines 100%,
                        branches 98.3%               branches 98.3%
======================= ============================ ============================

Mutant 12 stays listed as a weakness of the bench, since no run of the RTL in
mode shift reaches a pin from the clk domain. Mutant 90 stays listed as logic
that no input within the specification reaches.
