..
   ===========================================================================
   h01_handoff_views.rst : port arcs of the hand-off timing models
   ===========================================================================

==============================================
H01 Port arcs of the hand-off timing models
==============================================

1. Problem
==========

The Liberty models that ``make handoff`` wrote for run F10 (commit 6ab7ba7)
held 11 timing groups. OpenSTA's ``write_timing_model`` gives no arc to a
port timed against a generated clock, so the ``s_axis_*``, ``s_axil_*`` and
``pix_*`` ports had none, and the scan ports carried arcs against clk from
mode func, in which they are idle.

2. Arcs
=======

``flow/handoff_arcs.tcl`` runs once for each corner and mode on the final
database with its SPEF and one corner's Liberty files. For each port timed
against clk, clk_h or clk_q in mode func, and each scan port against
scan_clk in mode shift, it sets a zero port delay on the port's own clock,
with no uncertainty, and turns the worst slack of each data edge into an
arc against the rising edge of the block's clock pin. The divided clocks'
latency through the divider is thereby folded into each arc. An input gets
the period less its setup slack as setup constraint and its negated hold
slack as hold constraint. An output gets the period less its setup slack in
the SS model and its hold slack in the FF model, because a Liberty arc
carries one delay. ``flow/handoff_merge.tcl`` puts the groups into the
model in place of those that ``write_timing_model`` gave the same ports. The
integration notes give the multicycle paths that the top applies (2 and 1
for the clk_h ports, 4 and 3 for the clk_q ports).

The first comparison showed every input's hold slack 197.1 ps better in the
FF model than on the layout, ``div_align`` included, whose arc came from
``write_timing_model`` itself. OpenSTA reads the clock pin's clock tree path
groups as latency inside the model:

.. code-block:: text

           0.00 ^ u_block/clk (ofmt)
   197.05 -197.05   macro clock tree delay
    24.47 -172.58   library hold time

Since every arc already counts from the pin, the merge drops those groups,
and ``div_align`` takes its arcs from the same script as the other ports.

3. Comparison
=============

``scripts/model_check.tcl`` (``make model-check-SS``, ``make
model-check-FF``) times the routed block with its SPEF and its mode
constraints, and the model in a wrapper in ``sta``, both with the interface
budgets counted from the clk edge at the block's pin and no uncertainty.
It fails where the model is more than 2 ps more optimistic than the layout
or where a port that the layout times has no arc. Outputs are judged for
setup at SS and for hold at FF. The views were built again by ``make
handoff`` from F10's final database with these scripts. Both corners
passed:

.. code-block:: text

   model_check: PASS, 339 ports within 2.0 ps or pessimistic, corner SS
   model_check: PASS, 339 ports within 2.0 ps or pessimistic, corner FF

A few rows of the tables (``runs/f10/model_check_SS.txt`` and
``model_check_FF.txt``, slack in ps, L the layout and M the model):

.. code-block:: text

   port                 dir    clock      setup L   setup M    hold L    hold M  result
   div_align            input  clk          860.8     860.8     -90.2     -90.2  pass
   pix_ready            input  clk_q       1624.7    1624.7      21.3      21.3  pass
   s_axis_tvalid        input  clk_h       1457.8    1457.8     -64.5     -64.5  pass
   pix_valid            output clk_q       1892.2    1892.2     303.3     355.3  pass
   scan_in[0]           input  scan_clk    8002.0    8002.0    -118.4    -118.4  pass
   scan_out[0]          output scan_clk    7391.7    7391.7     526.5     606.1  pass

The hold slack of an input is negative by about the block's insertion
delay in this view, because the budgets count from the clk edge at the pin
and not from the neighbours' registers, whose latency the top's tree gives.

With the timing groups of ``pix_ready`` removed from a copy of the SS model,
the comparison failed:

.. code-block:: text

   FAIL: pix_ready no arc (setup)
   model_check: FAIL, 1 of 339 ports, corner SS

4. Not run
==========

The models were not read at a real top, and no flat timing of the block in
a top was run. Output arcs are scalars at 10 fF. The reset pins keep the
arcs of ``write_timing_model``, which the comparison does not judge, since
the block bounds them by a maximum delay alone. No ``make signoff`` has yet
run with these scripts from a clean clone.
