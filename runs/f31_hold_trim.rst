..
   ===========================================================================
   f31_hold_trim.rst : the 900 MHz hold miss traced to the port budgets
   ===========================================================================

=================================================================
F31 to F34: the routed hold stage's port budgets and a trim stage
=================================================================

1. Purpose
==========

Run F30 (900 MHz, commit d275c95, record F29) failed sign-off's hold goal
by 0.28 ps: +9.72 ps in mode shift at FF, from ``s_axil_wdata[8]`` to
``u_regs.height_reg[8]`` (run S58). These runs find the cause and judge two
changes of the flow after the clock leaf stage.

2. Cause
========

The endpoint was on none of the routed hold stage's lists. Read in the
stage's way on F30's final database (the SDC before the parasitics, the
case on ``scan_en`` lifted after the SDC), the path gave +14.56 ps; the
launch side's input delay counted from ``u_recon.hold_magnitude[494]/CLK``
at 192.66 ps. Sign-off's effective SDC counts it from
``u_recon.hold_sign[57]/CLK``, at 187.82 ps there. The port budgets count
from the register nearest the mean clock arrival (interface specification
2), and the stage's mean differed from sign-off's twice over: it was taken
before the parasitics were read, and in mode shift the case on ``scan_en``
keeps OpenSTA from clocking the registers behind the engine clock gates,
so they fell out of the mean. Read with the parasitics first and without
that case while the SDC is set, the same database gave +9.72 ps, and in
mode func at FF +11.50 ps, both as sign-off (S58: 0.009722 and 0.011498
ns). The fresh detailed route of the routed hold stage did not cause the
miss, as record F29 had supposed.

3. Runs
=======

All four are stage restarts on copies of earlier builds, at
``NUM_CORES=8``; none is a ``make signoff`` from an empty build folder.

- F31 (900 MHz, commit 4d29047): the new trim stage on F30's build. It
  extracted F30's routed hold database and listed six endpoints under
  11 ps, all in mode shift at FF (+9.72 to +10.68 ps, the tester inputs
  into ``u_regs``), put one BUFx2 before each and routed their 12 nets with
  every other wire kept (61 min, 50 min of it in the detailed route; no
  marker left). The router found 178 markers on M1 and M2 that the edit
  did not cause and cleared them in its third and fourth iterations.
  Its sign-off (run S62) failed the hold goal elsewhere: +9.742 ps in mode
  func at FF, at ``g_engine[3].u_engine.word[54]``, which read +12.12 ps on
  F30. The delay of the clock leaf buffer ``clkbuf_leaf_16_clk_h`` on the
  launch side fell by 2.4 ps at the same load, so the router had routed that
  leaf net again while it cleared the markers. Mode shift at FF rose to
  +11.68 ps. Every other sign-off check and all 16 scripts of the project
  passed (``runs/f31/``). The layout of F31 is therefore not signed off.
- F32 (800 MHz, commit 4d29047): the trim stage on F29's build found no
  endpoint under 11 ps and left 5_route.odb byte-equal to F29's (MD5
  8a974895...). ``make signoff-checks`` there (run S61) gave SIGNOFF PASS
  with 29 checks and 17 of 17 project checks (``runs/f32/``).
- F33 (900 MHz, commit f401b76, the trim's config and comments as at
  3cc413a): the routed hold stage with the new view (``flow/budgets.tcl``)
  from F30's clock leaf database. Its lists held 139 endpoints in mode func
  at FF and 248 in mode shift at FF (237 in F30), 405 delay cells in all,
  routed afresh; the trim that followed found no endpoint under 11 ps and
  changed nothing (``runs/f33/make_gds_handoff.txt``). Its sign-off was run
  only for the parasitics, slack and goals checks (run S63), as given in
  section 4.
- F34 (800 MHz, commit 3cc413a): the same from F29's clock leaf database.
  Stopped in its first hold list session, because the session's time ran
  out; no result.

4. Results
==========

The trim stage's margin was cut from 11 to 10.1 ps at commit 3cc413a, after
F31: its route moves other endpoints, so it acts only where sign-off would
fail. F33's trim sessions read 11 ps; they found nothing under it, so the
result is the same at 10.1 ps.

5. F33's sign-off subset
========================

Run S63 ran ``signoff run signoff/ofmt_900.toml -D variant=g900 --only
parasitics,slack,goals`` on F33's final database
(``runs/f33/signoff_subset.txt``). Parasitics and slack passed. The goals
check ended in ERROR, because the other goals' figures (bench, die area)
come from checks that the subset did not run, so the run is no sign-off.
Its hold and setup figures, in ps:

=========== ============= ============= ==========================
Mode        Hold, FF      Hold, SS      Setup, SS
=========== ============= ============= ==========================
func        +11.42        +34.58        +51.6
shift       +11.42        +33.91        +747.5
=========== ============= ============= ==========================

Against F30 (S58), hold in mode shift at FF rose from +9.72 to +11.42 ps
and in mode func at FF fell from +11.50 to +11.42 ps; setup fell from
+55.2 to +51.6 ps. DRC, LVS, the record and the project's scripts were not
run on F33.

6. Open
=======

No build of the current flow has been made by ``make signoff`` from an
empty build folder, in either grade, and no ``--release`` ran. Release 1.2
stays the last release. The tree stage's sessions (``flow/hold_tree.tcl``,
``flow/shift_mode.tcl``) still read the SDC before any parasitics estimate
is final, and the hand-off SDC of mode shift (``flow/handoff_sdc.tcl``)
sets its budgets with ``scan_en`` held at 1, so its reference register
differs from sign-off's (F30: ``u_readout.beat_data_reg[39]`` at SS against
sign-off's ``u_recon.hold_magnitude[89]``). Neither was changed.
