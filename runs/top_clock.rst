.. ======================================================================
.. top_clock.rst : clock distribution of the top to tiles and registers
.. ======================================================================

=====================================
Top Clock Structure
=====================================

1 Structure
===========

The sixteen tiles no longer hang on the stock tree. Their clk pins are taken
off before clock_tree_synthesis, which then builds the tree for the strip's
registers alone, and flow/top/tile_clock.tcl gives the tiles a trunk of
their own. The script finds the tiles and their clk pins by query and groups
the pins by x, which gives eight columns of a north and a south tile (tiles
7 and 8, the east turn, are one column). Each column gets one buffer midway
between its two pins, so both tiles of a column see the same wire. The
columns are joined in pairs by a tree whose forks stand where both arms are
equally long: the lower forks run on the lowest row that spans the strip,
below the SRAMs, and the root stands at the clk port's height, where its
arms cross over the window store before they turn down. The trunk has 19
LVT buffers, BUFx12f but for the two that the trim changes (section 2),
with repeaters at most 150 um apart. The column buffer
of tiles 1 and 14 lies on window-store bank 2 and moves 14.6 um east along
its row, which both tiles of the column share.

The tile's own tree is taken from its timing view: the midpoint of the
clk pin's min and max clock tree path at the slew seen at the pin (about
210 ps at SS), times the SDC's late derate. After the trunk is built, delay
stages go in at the root of the earlier side until the mean arrival of the
strip's registers equals the tiles' clk arrival plus that tree. Here the
strip's registers were the earlier side::

    tile clock: 19 buffers from the clk port to 16 tiles
    tile clock: strip registers -57.5 ps from the tiles' registers before balancing
    tile clock: 2 delay stages, strip registers -3.0 ps from the tiles' registers

The SRAMs stay on the leaf net of their nearest flop, as before, so they are
balanced to the same arrival. The leaf steps of flow/top/clock_balance.tcl
(strengthen, split, move late port registers) run after the balance.

2 Trim on Extracted Wires
=========================

The first routed layouts reached the west half of the tiles 14 to 22 ps
later than the east half, with every pair of the west half within 3 ps. The
router takes the west half's wires through the window store's channels and
in jogs between M6 and M7, and the west buffers see 5 to 7 ps more slew at
each stage. The ECO stage therefore trims the trunk on extracted wires: at
each fork, the first buffer on the earlier side takes the one of eight
buffer masters that brings the two sides' mean arrivals closest. In the
final layout it changed the repeater of the east root arm and the column
buffer of tiles 0 and 15::

    tile clock trim: tile_clk_buf_11 BUFx8_ASAP7_75t_L, sides -15.7 ps apart, now -2.6
    tile clock trim: tile_clk_buf_6 BUFx16f_ASAP7_75t_L, sides +2.4 ps apart, now +0.3

The trim reads SS only, so the fast corner keeps more of the difference
(6.7 ps at FF). The part of the tree that two neighbouring tiles do not
share is largest across the root (tiles 3 and 4, 11 and 12): about 173 ps at
SS, below the 250 ps that the Design Plan's chain budget assumes
(section 7.1).

3 Results
=========

The baseline is the committed build before this work (so_base), and run 20
is the layout of the two commits (so_1). Both were judged by
``signoff run signoff/pst_top.toml --only slack,clocks,electrical -j 6``,
and the tile skew by ``make top-check-tile-skew``. Times are in ps, and hold
buffers are those inserted at the tree and at global routing.

=================================  =====================  =====================  =====
Figure                             Baseline               Run 20                 Limit
=================================  =====================  =====================  =====
neighbouring-tile skew, SS/TT/FF   15.2 / 12.3 / 11.4     3.0 / 5.3 / 6.7        15
tile clk arrival, SS (own check)   382.6 to 409.5         308.8 to 312.6         --
mean clock arrival, SS/TT/FF       575.1 / 412.0 / 318.4  486.5 / 353.5 / 276.3  --
setup, func, SS                    -6.7                   -20.2                  0
setup, func, TT / FF               0.0 / 0.0              0.0 / 0.0              0
setup, shift, SS                   +203.8                 +215.7                 0
hold, func, SS / TT / FF           +20.4 / +14.5 / +8.6   +36.0 / +22.1 / +12.8  0
port skew, worst corner            32.4                   32.7                   37.0
clock skew                         56.4                   61.7                   --
clock-pin slew, TT                 45.9                   44.2                   60
electrical                         pass                   pass                   --
hold buffers, tree + global route  2,763 + 2,144          2,274 + 1,418          --
hold buffers in the final layout   4,914                  3,691                  --
clock buffers                      587                    546                    --
=================================  =====================  =====================  =====

The setup of 0.0 ps at TT and FF is the scan lockup latches, which borrow
what their inputs need. Two input paths miss at SS in run 20::

    setup/func/SS: -0.020151 ns, rst_n to u_stream_buffer.expect_header$_SDFF_PP1_/D;
        2 of 19858 endpoints miss, by 0.036 ns in all

The other is s_axis_tvalid to in_ready at -15.9 ps. The clock side of that
path improved and its data path got slower, as listed below.

=================================  ==========  ==========
s_axis_tvalid to in_ready, SS      Baseline    Run 20
=================================  ==========  ==========
reference register, late           614.0       521.3
in_ready clock pin, early          549.3       468.7
clock gap                          64.7        52.6
data path from the port            307.2       327.6
slack                              -6.7        -15.9
=================================  ==========  ==========

The gap is now mostly the 5% derate on each side of about 490 ps of clock
that the input delay and the capturing register do not share, since the
reference register is a strip register near the mean. The data path lost
20.4 ps in its logic (141 ps against 88 ps, the same 182 ps of buffers from
the port). In run 20 the setup repair at the tree was taken back whole
(``RSZ-9930 ... timed in full, it ended worse than it began``), so the cones
that the baseline's repair rebuilt on this path were not rebuilt, and the
ECO had nothing left to size. The trunk alone cannot take the latency much
lower, because the tiles' registers sit at the trunk's 310 ps plus their own
tree of about 210 ps.

3.1 Flat timing
---------------

``make flat-timing`` on the copies of run 20 gives the figures below, beside
run 7 of the Flat Timing of the Top, which timed the baseline (ps).

======  ==================  ==================  ==================  ==================
Corner  WNS, baseline       WNS, run 20         WHS, baseline       WHS, run 20
======  ==================  ==================  ==================  ==================
SS      -11.63 (1 failing)  -26.53 (6 failing)  +21.41              +36.16
TT      0.00                0.00                +12.49              +22.19
FF      0.00                0.00                +7.57               +11.11
======  ==================  ==================  ==================  ==================

The six failing endpoints are the stream buffer's registers behind rst_n and
s_axis_tvalid, worst expect_header. Flat, the input budgets count from a
tile register at 532.9 ps (late, SS), against the strip register at
521.3 ps in the sign-off, so the tiles' registers still sit about 11 ps after
the strip's. The midpoint of the view's clock tree paths is short of the
tiles' mean arrival by that much, because most of the tile's registers lie
nearer its latest path. Hold inside the tiles is exactly the tile's own
figure at every corner, as before.

4 Trials Dropped
================

The layouts below were built and dropped. The own tile skew check failed on
three of them.

=====================================================  =================================================
Trial                                                  Result
=====================================================  =================================================
RVT trunk, repeaters 80 um apart                       tiles at 500 ps (placement, SS), register tree
                                                       held back 166 ps to match
feed from the port along the trunk line                west root arm in jogs, tile skew 17.1 ps at SS,
                                                       check failed
feed at the port's height, root on the trunk line      tile skew 14.1 ps at SS
tree builder's rule (double spacing) on the trunk      tile skew 22.4 ps at SS, check failed
root at the port's height, no trim (first commit)      tile skew 16.3 ps at SS, check failed
trim on global-route estimates                         forks below the root misjudged, 13.1 ps at SS
input flops clocked late by one buffer, in the ECO     in_ready left out (its path to s_axis_tready is
                                                       short of room in the router), expect_header only
the same ahead of the repair at the tree, wider limit  run 21: setup -9.6 ps, FF hold +2.3 ps, port skew
                                                       57.1 ps against 37.0 ps (failed)
=====================================================  =================================================

5 Open
======

The two input paths of section 3 miss at SS, by 20.2 and 15.9 ps, where the
baseline missed by 6.7 ps on one, and flat timing misses by 26.53 ps on six.
The clock side of these paths gained 12.1 ps, and the loss is in the repair
of their logic, which was not taken further here. The whole sign-off was not
run on run 20. The balance takes the tile's tree from its timing view, which
flat timing puts about 11 ps early (3.1). The trim reads SS alone. The own
tile skew check times the router's extraction, not the sign-off's. The hold
margin of 20 ps, which most of the remaining hold buffers serve on scan
shift paths and SRAM write data at FF, was not revisited.
