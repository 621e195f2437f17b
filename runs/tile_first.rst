.. ======================================================================
.. tile_first.rst : first tile runs and the array size
.. ======================================================================

=====================================
Tile First Runs
=====================================

1 Run
=====

The tile was taken from RTL through synthesis, floorplan, scan-flop swap,
placement, chain stitching, clock tree, routing and fill with the flow of
the repository (make tile), first at eight cells a tile and then at nine. The
figures are from the flow's own reports at SS in functional mode, with scan
flops, clock gates, 5% derate and 22 ps of uncertainty.

2 Array Size
============

The specification sets CELLS_PER_TILE within 5 to 9 to come nearest 18,000
cells a tile. Synthesis at SS with RVT and LVT cells gave the counts below.

=================  ========  ===========
CELLS_PER_TILE     Cells     Registers
=================  ========  ===========
5                  5,972     1,834
8                  9,228     2,830
9                  10,278    3,176
=================  ========  ===========

Each array cell costs about 1,090 cells, and the rest of the tile about 550,
so 18,000 would need about 16 cells a tile. Nine is the value of the range
nearest the estimate, and the plan's sizes were corrected rather than padded.

3 Timing and Stage Balance
==========================

The worst setup slack of each loop stage, found by register name, is listed
below for the run at nine cells.

=======  ==========  ==========
Stage    Placed      Routed
=======  ==========  ==========
1        96.9 ps     52.1 ps
2        34.7 ps     34.5 ps
3        136.8 ps    21.9 ps
4        52.1 ps     16.2 ps
=======  ==========  ==========

After routing the four stages lie within 36 ps of one another against a
limit of 60 ps. Before the clock tree the spread was 102 ps, because stage 3
is short, so the balance is judged on the routed tile only. A later run of
the same tile (run 8 of the table) gave 46.9, 28.3, 19.3 and 19.6 ps, a spread
of 27.6 ps.

4 Fixes on the Way
==================

The first sign-off run of the tile failed ir at 1.74% against the tile's
0.4%. The M5 straps were widened to 0.312 um at a 2.16 um pitch, after which
ir passed. One V0.M1.AUX.3 marker went away once optimize_mirroring was left
out of detailed placement. The GDS had not been rebuilt after a change of the
layout, so the GDS and the pictures now depend on the saved database.

5 Not Checked
=============

Scan chains were not flushed in simulation, and shift-mode timing was judged
only by the sign-off command.
