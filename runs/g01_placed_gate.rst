..
   ===========================================================================
   g01_placed_gate.rst : placed-database gate made to fail in mode shift
   ===========================================================================

===========================================================
G01 ``make check-placed``: clock gates and clocks in shift
===========================================================

1. Run
======

``make check-placed`` reads each mode's SDC onto the placed database and
fails on what ``check_setup`` finds. Until this change it only counted two
kinds of finding in mode shift, so a real unconstrained endpoint or unclocked
register among them would have passed CI. The gate was run on the databases
of run F07 (``3_3_place_gp.odb``, and once on ``6_final.odb``), with 4
threads, before and after the change. No flow stage was rebuilt. The
constraints are unchanged.

The gate on the F07 placed database gave these lines before the change:

.. code-block:: text

   note: check_setup -unconstrained_endpoints with constraints/shift.sdc: 4 bounded
   by set_max_delay alone, 2280 behind or fed from a clock gate held open
   note: check_setup -multiple_clock with constraints/shift.sdc: Warning: There are
   1944 register/latch pins with multiple clocks.
   check_placed: clean, .../3_3_place_gp.odb with constraints/shift.sdc

2. Causes
=========

2.1 Registers with two clocks
-----------------------------

The 1944 registers are exactly the clk_core tree: 624 registers on the output
of the clk_core mux (``u_clocks.u_clk_mux.u_cell``) and 1320 behind the four
engine clock gates. Each has {clk, scan_clk}. No register of the clk_h or
clk_q trees is among them. In mode shift clk is defined on port clk only for
the two divider flops, and test_mode = 1 holds the mux select for clk (B2)
at 0, so the search disables the clk input (B1):

.. code-block:: text

   u_clk_mux/A2 sim=1   u_clk_mux/B2 sim=0
   B1 -> Y combinational
     Disabled by constant

``report_checks -from [get_clocks clk]`` then finds only the two divider
flops (``u_clocks.div_q`` and ``u_clocks.div_h``, D pins), and the search
carries scan_clk alone to every one of the 1944 registers.

The second clock comes from the clock network of OpenSTA, which
``check_setup -multiple_clock`` and ``all_registers -clock`` read. It is
found without the case analysis. With test_mode held at 1 and only clk
defined, ``sta::is_clock`` is still 1 at the mux output and
``all_registers -clock clk`` returns 1946 registers. This holds when the
constants are propagated before the clock is created, and after another
clock is created and deleted. The cause is therefore a tool behaviour, not a missing
case value. clk is correctly defined, and removing it leaves the divider flops
unclocked (section 4), so the constraints were not changed.

2.2 Registers behind the engine clock gates
-------------------------------------------

OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1.
Under scan_en = 1 the 1320 registers behind the engine gates had no clock in
the search. Their SI pins (1320) and 960 D pins fed only from them were
listed as unconstrained, which the old gate excused as "behind or fed from a
clock gate held open". ``check_setup -no_clock`` did not list them, because
it also reads the clock network. A gate held open by its enable is worse
than it looks. The search then brings only the falling edge of scan_clk to
the flops, which launch on the rising edge:

.. code-block:: text

   g_engine[1].u_engine.word[9]$_DFFE_PP_/CLK
      283 default vmax scan_clk v (clock ideal) clk_src scan_clk crpr_pin null

3. Fix
======

Only ``flow/check_placed.tcl`` changed. The gate now fails on the
following:

* A port that ``check_setup -no_input_delay`` or ``-no_output_delay`` lists,
  unless every path from or to it is bounded by a set_max_delay or stops
  before any endpoint (the reset inputs, the scan ports in mode func, and
  scan_clk in mode func, which stops at the clock muxes).
* An unconstrained endpoint, unless each of its starts is a port and a
  set_max_delay bounds the path from it, or, in mode shift, it is an SE pin
  fed from scan_en alone.
* A register clock pin to which the search brings no clock on the edge that
  launches it, or more than one clock. This replaces the count of gated
  registers and holds in both modes.
* A register that ``check_setup -multiple_clock`` lists, unless it is in mode
  shift, its clocks are exactly {clk, scan_clk}, its clock path runs back
  through buffers, inverters and clock gates to the clk_core mux, B2 of that
  mux is 0, and the search carries scan_clk alone.

In mode shift the gate lifts the scan_en case after the port checks, as the
shift stage of the flow does, so the engine gates pass scan_clk. The SE
pins that scan_en then feeds (5001 flops and 4 gates) are the only endpoints
that this adds. The checks of SDC warnings, generated clocks, loops, macros
and supplies are as before. A report line that cannot be parsed, a name that
matches no pin and a finding count that differs from the list all fail.

4. Results
==========

The gate's findings before and after the change, on the F07 databases, are
listed in the following table.

=========================================== ============== ============== ==============
Finding                                     Before, placed After, placed  After, routed
=========================================== ============== ============== ==============
func: ports bounded by set_max_delay        not checked    12 in, 8 out   12 in, 8 out
func: endpoints bounded by set_max_delay    11             11             11
func: unclocked or two clocks in search     not checked    0              0
shift: ports bounded by set_max_delay       not checked    3 in           3 in
shift: endpoints bounded by set_max_delay   4              4              4
shift: endpoints behind held-open gates     2280, passed   0              0
shift: SE pins fed from scan_en alone       \-             5005           5005
shift: unclocked or two clocks in search    not checked    0              0
shift: {clk, scan_clk} at clk_core mux      1944, passed   1944           1944
Verdict, both modes                         clean          clean          clean
=========================================== ============== ============== ==============

The routed database gives the same figures as the placed one in both modes.
The gate ran with ideal clocks there, as on the placed database.

Copies of the constraints with one fault each were made outside the
repository, and each was run through ``make check-placed`` with
``MODE_SDCS`` pointed at the copy. The old gate was run by hand on the same
copies, with the environment of the make target.
The results are listed in the following table.

============================================ ===== ========== ===================================
Fault in the copy                            Mode  Old gate   New gate
============================================ ===== ========== ===================================
s_axis_tvalid without input delay            func  clean      FAIL, 1 finding
scan_out without output delay                shift FAIL       FAIL, 16 findings
clk not defined                              shift FAIL       FAIL, 6 findings
clk_q not defined                            func  FAIL       FAIL, 107 findings
no case analysis on test_mode                shift clean      FAIL, 43 findings
ENA of the engine 1 clock gate held at 1     shift clean      FAIL, 63 findings
============================================ ===== ========== ===================================

Some of the failing lines were as follows:

.. code-block:: text

   FAIL: port without a delay or a bound (-no_input_delay) with .../func.sdc: s_axis_tvalid
   FAIL: unclocked register with .../shift.sdc: u_clocks.div_h$_SDFFCE_PP0N_/CLK
   FAIL: register with more than one clock with .../shift.sdc:
         g_engine[0].u_engine.done$_SDFFE_PP0P_/CLK (clk, scan_clk)
   FAIL: unclocked register with .../shift.sdc: g_engine[1].u_engine.done$_SDFFE_PP0P_/CLK
   FAIL: register with an unexpected second clock with .../shift.sdc:
         g_engine[1].u_engine.done$_SDFFE_PP0P_/CLK (clk, scan_clk)

``signoff run signoff/ofmt.toml --early`` on the F07 placed database gave
SIGNOFF PARTIAL, with lock, placement, constrained, exceptions and sdc
passed.

5. Open points
==============

* The acceptance of {clk, scan_clk} names the clk_core mux and its select
  pin. A renamed mux makes the gate fail, and the rule must then be updated.
* The search is read through the path tags of OpenSTA. A change of their
  format leaves every register unclocked, so it fails rather than passes.
* In mode shift the SE pins are not timed, because scan_en is held static by
  the mode. A scan flop SE fed from anything but scan_en still fails.
* The full flow, ``make ci``, ``make ci-flow`` and the whole sign-off were
  not run. Only
  the F07 databases were checked, and ``LEGAL`` was not set for the routed
  database.
