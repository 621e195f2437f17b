.. ======================================================================
.. integration_figures.rst : figures of the integration notes, run 24
.. ======================================================================

=====================================
Integration Figures of Run 24
=====================================

1 Runs
======

The figures of the LEYTE-PST Integration Notes were taken again from the
layout of run 24, the one that top sign-off run D judged (final.def sha256
be27f80d7ea89a90..., top GDS 40ed0519d58bb0c4..., tile GDS
cbfa000ec91e6cd9...). The routed netlists were the top's final.v
(a5ed9de296b3f6a5...) and the tile's (324c574688bff3b8...). The notes were
first written from run 19 and run C, whose figures this record replaces.
The commands below read the layout as it stood, and none of them rebuilt
it.

==========================  ===================================================  ========
Command                     Result                                               Section
==========================  ===================================================  ========
make integration-figures    LEF, Liberty, sign-off reports, signoff/pending      5
make clock-reference        reference register and two paths at SS, TT and FF    4
make handoff                twelve SDCs checked, chain maps, manifest            2
make check-xstate           RTL and routed netlists from X, PASS                 3
session by hand             the top's Liberty views against the routed netlist   4
==========================  ===================================================  ========

``make integration-figures`` took TOP_SIGNOFF from the folder of run D and
TILE_SIGNOFF from that of the tile's third run. Power and IR drop were read
from the rerun of run D's levels, power and IR checks, because run D
counted the tiles with nothing. The flat figures are those of run 9 of the
record "Flat Timing of the Top", since the build holds no summary of a
flat run. ``make record-examples`` was not run again, because neither the
model nor its harness changed.

2 Hand-Off and Scan Chains
==========================

``make handoff PNR_THREADS=4`` took 3 min 40 s. Every content stamp of the
layout stages was unchanged and no GDS was streamed again (the tile's GDS
still has the checksum that its third run judged). It wrote the twelve
SDCs, and all twelve checks passed::

    pst_top_func_SS.sdc          hand-off check ok, setup and hold gaps +0.00 / +0.01 ps
    pst_tile_shift_FF.sdc        hand-off check ok, setup and hold gaps -3.45 / +0.19 ps

The top's output paths are printed as notes, 17.31 to 31.92 ps below the
router on the working SDC in functional mode and up to 39.22 ps in shift.
The insertion delays of the top differ from those of the record "Hand-Off
Views Run" (572.13 ps at SS on the old tree, now 512.20 ps), and the root
spread is 0.00 ps, because clk now drives both trees directly. The tile's
figures are as before.

The scan runs inside ``make handoff`` wrote the chain maps again, and they
came out byte for byte as before::

  top: 4 chains, 59500 flops (8396 in the top, 16 tiles of 3194), 8 lockup latches
  simulation: 16038 cycles, 4 chains, 2.0 s, exit 0, log build/scan/top/simulation.log
  scan shift top: PASS

The chains of run 24 are compared below with those of run 19.

=======  =======================  =======================
Chain    Run 19                   Run 24
=======  =======================  =======================
0        14,106, not inverted     14,458, not inverted
1        15,671, inverted         15,878, not inverted
2        14,755, inverted         14,187, inverted
3        14,968, not inverted     14,977, inverted
=======  =======================  =======================

The manifest names commit 6c1e1f51 on a work tree with uncommitted changes,
and gives pst_top as not judged, since run D was made outside
build/signoff/pst_top.

3 Reset From X
==============

Both cases of the four-state check passed on the netlists of run 24, and
s_axis_tready rose in cycle 15 after reset in each::

  s_axis_tready rose in cycle 15 after reset, limit 17
  reset xcheck netlist: PASS

4 Clock Reference and the Top's Timing Views
============================================

``make clock-reference`` (OpenSTA, four threads, 60 s) gave the results
below.

======  ============================  ======  ======  =============  ==========
Corner  Reference register            Late    Early   s_axis_tvalid  clk to
                                      (ps)    (ps)    slack (ps)     tlast (ps)
======  ============================  ======  ======  =============  ==========
SS      u_reduce.edge_score[13][6]    546.8   476.9   +65.0          736.1
TT      u_stream_buffer.entry_0[9]    392.5   342.3   +166.5         520.5
FF      u_broadcast.tile_value[6][1]  304.6   266.1   +222.2         398.4
======  ============================  ======  ======  =============  ==========

The top's Liberty views of run 24 were read as one cell in an OpenSTA
session by hand, with the kit's INVBUF view for the drivers, BUFx4 on clk,
BUFx2 on s_axis_tvalid, 10 fF on m_axis_tlast and 5% derate each way. The
path from clk to m_axis_tlast is compared below.

======  =============  ====================  ==========  ==============
Corner  Liberty view   make clock-reference  Difference  Without derate
======  =============  ====================  ==========  ==============
SS      737.3 ps       736.1 ps              +1.2 ps     702.2 ps
TT      521.8 ps       520.5 ps              +1.3 ps     496.9 ps
FF      399.6 ps       398.4 ps              +1.2 ps     380.5 ps
======  =============  ====================  ==========  ==============

On run 19 the same comparison gave differences of 170 to 305 ps. The clk
pin capacitance of the views (7.5735 fF at SS) is now the 4.79 fF wire of
the SPEF with the A pins of tile_clk_buf_0 (BUFx12f_ASAP7_75t_L, 2.26 fF)
and register_clk_delay_buf_19 (BUFx4_ASAP7_75t_L, 0.53 fF).

5 Figures Read
==============

``make integration-figures`` printed the outline, pins, obstruction and
straps of both LEF views, the clk pin of the top's Liberty views, the
figures and items of both sign-off reports, the power of each kind of
instance, the bench's outputs and signoff/pending. Its power lines come from
run D, where each pst_tile reads 0.00 mW. The instance list of the rerun
gives the same 30.11 mW to the eight fakeram_256x128, 7.53 mW to the two
fakeram_256x64 and 22.10 mW to the strip's cells. The rerun counts each
tile with the 9.556 mW of its own run (152.90 mW) and each SRAM with 4 mW
more (40.00 mW), which makes up its 252.65 mW.

6 Not Checked
=============

The Liberty views were compared on the one output path only. The block was
not checked at MY. The reference register was not compared with the
sign-off run's own choice, which the report does not give, and the
sessions take every coupling capacitance as grounded. The sign-off report
does not give input hold apart, so that figure was taken from the hand-off
check. The tile skew logs were read as ``make top-check-tile-skew`` left
them after run 24, and the check was not run again.
