.. ======================================================================
.. top_signoff_layout.rst : top layout and timing checks of sign-off
.. ======================================================================

=====================================
Top Layout and Timing Checks
=====================================

1 Run
=====

The routed top (run 12 of the table, then again after the hold margin was
raised to 30 ps) was judged by the sign-off command's layout and timing
checks::

    signoff run signoff/pst_top.toml --only slack,clocks,electrical,sdc,
        constrained,exceptions,corners,parasitics,placement,macros,grid,
        routing,power,ir,structure,levels -j 6

drc, lvs, gatesim, equiv, rtl, crossings and the record were not run, so the
top has no whole sign-off run yet.

2 Results
=========

The figures before and after the hold margin are listed below.

=================================  ==================  ==================
Figure                             Hold margin 10 ps   Hold margin 30 ps
=================================  ==================  ==================
setup slack, func, SS              0.0 ps              0.0 ps
hold slack, func, SS               -13.7 ps            +20.9 ps
hold slack, func, FF               -15.6 ps            -14.9 ps
hold endpoints missing, FF         137                 60
port skew (limit 37.0 ps)          43.5 ps             43.2 ps
static IR drop (limit 2.6%)        2.07%               2.07%
power, workload                    255.7 mW            255.7 mW
router violations                  1                   1
=================================  ==================  ==================

The remaining hold misses are all on the write-data pins of one chain-state
SRAM at FF. The flow times SS alone, so a margin at SS covers the fast corner
only in part; the next fix is to repair hold at FF in the flow, or an ECO on
the routed database. The port skew comes from the input buffer's registers,
which the tree clocks about 43 ps after the mean. Four clock pins of the
feeder's staging registers see 61 ps of slew at TT against 60 ps, and one
repair buffer's input 340 ps against 320 ps.

3 Passing
=========

placement, structure, grid, macros, parasitics, corners, power, exceptions,
constrained, sdc, ir and levels passed. The levels check reads the tile's
passing run. The IR drop rests on the SRAMs taken at 4 mW each, with abstract
models, so it is an estimate.
