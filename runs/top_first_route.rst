.. ======================================================================
.. top_first_route.rst : pin phase, clock balance and top timing
.. ======================================================================

=====================================
Top First-Route Run
=====================================

1 Run
=====

The top had reached global routing. Detailed routing stopped with DRT-0073
on 423 M6 chain pins of the R180 row, which had no access point. The tile was
rebuilt with its M6 tracks moved, and the top was run again from synthesis to
global routing (``make build/pst_top/route_global.odb``) with the changes
below. Detailed routing, fill, the GDS and sign-off were not run.

2 Pin Phase
===========

The kit's M6 tracks lie at 16 nm with a 64 nm pitch and the M4 tracks at
12 nm with a 48 nm pitch, so the two differ by 4 nm modulo 16 nm. A tile
turned 180 degrees mirrors its pin heights about its own height, and no
position of it then puts both layers' pins on the top's tracks. The tile's
floorplan now makes its M6 tracks at 12 nm (m6_track_offset), in the phase
of M4, and the top takes its M6 phase from a signal pin of the tile's
abstract (the M6 supply pins keep the kit's phase). The top's floorplan
now places all sixteen tiles with no pin between tracks, against 423 pins
before.

The rebuilt tile is listed below (build/pst_tile, final.log and
check_floorplan.py).

==============================  ==================
Item                            Value
==============================  ==================
die                             65.016 x 44.28 um
router violations               0
setup slack, SS                 19.35 ps
hold slack                      10.52 ps
floorplan check                 10 passed, 0 failed
==============================  ==================

3 Clock Balance
===============

The tree builder takes the tile's insertion delay from the
max_clock_tree_path arc of its Liberty view (about 196 to 210 ps at SS) and
clocks the tile pins early by that amount. The arrivals after global
routing, with placement parasitics, are listed below.

==============================  ==================
Point                           Arrival (max, SS)
==============================  ==================
tile clk pins                   441 to 462 ps
tile flops, pin plus view       about 640 to 670 ps
top flops                       664 to 699 ps (median 676)
==============================  ==================

Two pairs of chain neighbours exceed the 15 ps tile skew limit: tiles 1 and 2
(15.4 ps) and tiles 11 and 12 (18.3 ps). The tiles' flops sit about 15 to
30 ps before the top's. Neither was corrected in this run.

4 Timing
========

The worst paths after placement ran from s_axis_tvalid into s_axis_tready
and places_used, from s_axis_tdata into header_data and the beat buffer, out
of the last flop of chain 3 to scan_out[3], and through the merge tree of
pst_reduce. The report lines read::

    u_ingress.s_axis_tready$_DFF_P_/D    -111.26
    scan_out[3] (output)                  -65.35
    u_reduce.column_best[0][18]$_DFFE_PP_/D  -54.79

The scan_out[3] path crossed the die through 14 buffers, because chain 3's
column lies at the east end and its ports stood on the west edge. The scan
ports of chains 2 and 3 now stand on the east edge, each chain ends at the
flop nearest its scan_out port, and the entry lockup latch stands at the
scan_in port (the latch to tile path is shift-only).

The column stage of pst_reduce compared two candidates 95 um apart across
the strip and then drove the choice through six buffers. Each level of the
merge tree now registers the comparison with both candidates and makes the
choice in the next cycle. The latency grew by four cycles to 1,175 of the
1,250 allowed, and the eleven bench runs pass.

A placement region for the ingress registers west of the window store was
tried twice. With every register that s_axis reaches, the 512-bit beat
buffer included, global routing overflowed over the banks and repair
inserted 228,000 buffers. Without the beat buffer but with the well-valid
vector, the input paths into the beat buffer reached -195 ps after the tree
and global routing stopped with GRT-0116. The region was taken out.

The figures before and after are listed below.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
placement WNS                   -55.7 ps        -45.8 ps
placement TNS                   -713 ps         -313 ps
after tree WNS                  -132.2 ps       -121.8 ps
global route WNS                -111.3 ps       -120.0 ps
global route TNS                -9.01 ns        -9.21 ns
global route hold (SS)          +6.5 ps         +20.9 ps
worst u_reduce path             -54.8 ps (35)   -38.3 ps (1)
scan_out paths failing          3               0
==============================  ==============  ==============

The before column is the first run on the rebuilt tile with no other change.
After global routing the worst paths are still the ingress input paths
(221 endpoints, worst -120.0 ps) and the feeder (29, worst -66.9 ps).

5 Not Checked
=============

Hold at FF, detailed routing, fill, the final database, the GDS and both
sign-off runs were not run. The tile skew limit is missed at two tile pairs.
The tile in build/pst_tile was built from the working copy of pst_tile.sv
and pst_tile_reduce.sv, with the clone changes made for the fan-out limit.
