.. ======================================================================
.. integration_figures.rst : figures of the integration notes, run 19
.. ======================================================================

=====================================
Integration Figures of Run 19
=====================================

1 Runs
======

The figures of the LEYTE-PST Integration Notes were taken from the layout of
run 19, the one that the top's sign-off run C judged (final.def sha256
8897366f24969126..., tile GDS f48f9c21bd56ed85...). The routed netlists were
the top's final.v (22e0869e56ca894b...) and the tile's (324c574688bff3b8...).
The runs below were made on copies in the build folder and read the layout as
it stood. None of them rebuilt it.

==========================  ===================================================  ========
Command                     Result                                               Section
==========================  ===================================================  ========
make scan-shift-top         four chains traced and shifted, PASS                 2
make check-xstate           RTL and routed netlists from X, PASS                 3
make clock-reference        reference register and two paths at SS, TT and FF    4
make integration-figures    LEF, Liberty, sign-off reports, signoff/pending      5
make record-examples        the worked records, EXAMPLES PASS                    6
==========================  ===================================================  ========

``make integration-figures`` took TOP_SIGNOFF and TILE_SIGNOFF from the
folders of run C and of the tile's second sign-off run.

2 Scan Chains
=============

The chains of run 19 differ from those of the Scan Shift Run, which was made
on an earlier layout, because the chains are stitched by place. The two are
compared below.

=======  =======================  =======================
Chain    Scan Shift Run           Run 19
=======  =======================  =======================
0        14,165, inverted         14,106, not inverted
1        15,638, not inverted     15,671, inverted
2        14,738, not inverted     14,755, inverted
3        14,959, inverted         14,968, not inverted
=======  =======================  =======================

The summary lines read as follows.

::

  top: 4 chains, 59500 flops (8396 in the top, 16 tiles of 3194), 8 lockup latches
  simulation: 15831 cycles, 4 chains, 4.7 s, exit 0, log build/scan/top/simulation.log
  chain lengths 59500, flops 59500
  scan shift top: PASS

3 Reset From X
==============

Both cases of the four-state check passed, and s_axis_tready rose in cycle
15 after reset in each, as on the earlier layout::

  s_axis_tready rose in cycle 15 after reset, limit 17
  reset xcheck netlist: PASS

4 Clock Reference and the Top's Timing Views
============================================

``make clock-reference`` times the routed top in OpenSTA, one session a
corner, with the tiles' Liberty views, the SPEF of the top's views, the
sign-off drivers of constraints/pst_top.sdc, propagated clocks and on-chip
variation with the SDC's 5% derate. It prints the register that the SDC
takes as the port-budget reference, with its clock arrival, and the worst
paths from s_axis_tvalid and to m_axis_tlast. The results are listed below.

======  ============================  ======  ======  =============  ==========
Corner  Reference register            Late    Early   s_axis_tvalid  clk to
                                      (ps)    (ps)    slack (ps)     tlast (ps)
======  ============================  ======  ======  =============  ==========
SS      u_feeder.cycle_count[0]       610.7   532.9   -8.3           796.9
TT      u_ingress.prev_windows[303]   434.9   380.8   +101.1         558.2
FF      u_ingress.entry_readback[10]  335.2   292.9   +157.2         422.3
======  ============================  ======  ======  =============  ==========

The slack on s_axis_tvalid at SS is 1.6 ps worse than in the sign-off run
(-6.7 ps), so the session stands close to the sign-off timing.

The top's Liberty views do not. Their clk to m_axis_tlast arcs, at 0 ps
input slew and 0 fF, are compared below with the same path in the sessions.
A session by hand at SS without the clock driver gave 784.8 ps, so the
driver accounts for about 12 ps.

======  ======================  ====================  ==========
Corner  Liberty view of run 19  make clock-reference  Difference
======  ======================  ====================  ==========
SS      491.5 ps                796.9 ps              305.4 ps
TT      338.9 ps                558.2 ps              219.3 ps
FF      252.3 ps                422.3 ps              170.0 ps
======  ======================  ====================  ==========

Each session that wrote the views reports that the timer saw no wires,
because the top's views script extracts without passing the extraction to
the timer (LEYTE-PST Flow Tools, section 5). The timing model was therefore
written with no wires. The clk pin capacitance of the views confirms it:
2.17579 fF at SS is exactly the A pin of the first clock buffer
(BUFx12f_ASAP7_75t_R), and the SPEF adds 0.106 fF of wire. The tile's views
script gives the extraction to the timer, and its views match flat timing.
The top's views script was not changed here, so the views of run 19 stand as
written. The LEF and SPEF are not affected.

5 Figures Read
==============

``make integration-figures`` prints the outline, the pins by edge and layer
with their spans, the obstruction and the supply straps from both LEF
views, the clk pin of the top's Liberty views, the figures and items of both
sign-off reports, the power of each kind of instance, the outputs compared
in the bench logs and the open items of signoff/pending. Of the 252.7 mW of
run C, the instance list gives 30.11 mW to the eight fakeram_256x128, 7.53 mW
to the two fakeram_256x64 and 22.16 mW to the strip's cells. The sixteen
tiles count with 9.556 mW each from the tile's run and the ten SRAMs again
with the 4 mW each of power.macro_mw, which makes up the total.

6 Worked Records
================

``make record-examples`` printed the three records of the LEYTE-PST
Interface Specification, section 5.1.1, and ended with EXAMPLES PASS. The
same harness built with Verilator printed the same lines.

7 Not Checked
=============

The views of TT and FF were compared on the one output path only. The
block was not checked at MY. The reference register was not compared with
the sign-off run's own choice, which the report does not give, and the
sessions take every coupling capacitance as grounded.
