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
LVT buffers, BUFx12f but for those that the trim changes (section 2), with
repeaters at most 150 um apart. The column buffer of tiles 1 and 14 lies on
window-store bank 2 and moves 14.6 um east along its row, which both tiles
of the column share.

The tile's own tree is taken from its timing view: the midpoint of the
clk pin's min and max clock tree path at the slew seen at the pin (about
210 ps at SS), times the SDC's late derate. After the trunk is built, delay
stages go in at the root of the earlier side until the mean arrival of the
strip's registers equals the tiles' clk arrival plus that tree. In the
merged layout (run 24, section 6) the strip's registers were the earlier
side::

    tile clock: 19 buffers from the clk port to 16 tiles
    tile clock: strip registers -70.1 ps from the tiles' registers before balancing
    tile clock: 3 delay stages, strip registers +7.8 ps from the tiles' registers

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
buffer masters that brings the two sides' mean arrivals closest. In run 24
it changed the repeater of the east root arm and the column buffer of
tiles 0 and 15::

    tile clock trim: tile_clk_buf_11 BUFx8_ASAP7_75t_L, sides -12.8 ps apart, now +0.6
    tile clock trim: tile_clk_buf_6 BUFx16f_ASAP7_75t_L, sides +3.0 ps apart, now +0.7

The trim reads SS only, so the fast corner keeps more of the difference
(2.7 ps at FF in run 24, 8.3 ps in run 23). The part of the tree that two neighbouring tiles do not
share is largest across the root (tiles 3 and 4, 11 and 12): about 173 ps at
SS, below the 250 ps that the Design Plan's chain budget assumes
(section 7.1).

3 Results
=========

The baseline is the committed build before this work (so_base). Run 20 is
the layout with the tiles' trunk and its trim, balanced at the midpoint of
the view and at the tree only (so_1). Run 22 lowers the hold margin from 20
to 12 ps (so_3), which is the clock flow as merged. Run 23 balanced at three
quarters of the view's clock tree paths and again after the trim (so_4),
and was not carried over (section 4). Runs 20 to 23 were built before the
input buffer's fence and its new next-state logic. All four were judged by
``signoff run signoff/pst_top.toml --only slack,clocks,electrical -j 6``,
and the tile skew by ``make top-check-tile-skew``. Times are in ps, and hold
buffers are those inserted at the tree and at global routing.

=================================  ==================  ===============  ===============  ===============  =====
Figure                             Baseline            Run 20           Run 22           Run 23           Limit
=================================  ==================  ===============  ===============  ===============  =====
neighbouring-tile skew, SS/TT/FF   15.2 / 12.3 / 11.4  3.0 / 5.3 / 6.7  2.6 / 4.2 / 6.7  1.2 / 5.6 / 8.3  15
tile clk arrival, SS (own check)   382.6 to 409.5      308.8 to 312.6   318.5 to 321.2   314.6 to 316.9   --
mean clock arrival, SS             575.1               486.5            483.0            505.0            --
mean clock arrival, TT / FF        412.0 / 318.4       353.5 / 276.3    350.4 / 273.6    366.2 / 285.8    --
setup, func, SS                    -6.7                -20.2            -18.6            -6.0             0
setup, func, TT / FF               0.0 / 0.0           0.0 / 0.0        0.0 / 0.0        0.0 / 0.0        0
setup, shift, SS                   +203.8              +215.7           +232.9           +236.6           0
hold, func, SS                     +20.4               +36.0            +30.7            +29.9            0
hold, func, TT / FF                +14.5 / +8.6        +22.1 / +12.8    +17.6 / +9.9     +19.0 / +11.1    0
port skew, worst corner            32.4                32.7             33.3             36.9             37.0
clock skew                         56.4                61.7             61.0             63.4             --
clock-pin slew, TT                 45.9                44.2             44.5             42.9             60
electrical                         pass                pass             pass             pass             --
hold buffers, tree + global route  2,763 + 2,144       2,274 + 1,418    1,215 + 1,728    1,206 + 1,613    --
hold buffers in the final layout   4,914               3,691            2,941            2,818            --
clock buffers                      587                 546              546              548              --
=================================  ==================  ===============  ===============  ===============  =====

The setup of 0.0 ps at TT and FF is the scan lockup latches, which borrow
what their inputs need. In run 23 one input path missed at SS::

    setup/func/SS: -0.005963 ns (at least 0), s_axis_tvalid to u_stream_buffer.in_ready$_SDFF_PP0_/D;
        1 of 19858 endpoints miss, by 0.005963 ns in all

The path's clock and data parts are listed below.

=============================  ========  ======  ======  ======
s_axis_tvalid to in_ready, SS  Baseline  Run 20  Run 22  Run 23
=============================  ========  ======  ======  ======
reference register, late       614.0     521.3   518.3   540.8
in_ready clock pin, early      549.3     468.7   464.8   490.8
clock gap                      64.7      52.6    53.5    50.0
data path from the port        307.2     327.6   324.9   320.2
slack                          -6.7      -15.9   -14.8   -6.0
=============================  ========  ======  ======  ======

The gap is now mostly the 5% derate on each side of about 500 ps of clock
that the input delay and the capturing register do not share, since the
reference register is a strip register near the mean. The data path varies
with the repair from layout to layout (88 to 141 ps of logic after the same
182 ps of buffers from the port). In runs 20, 22 and 23 the setup repair at
the tree was taken back whole, because timed in full it ended worse than it
began (WNS -70.1 against -63.5 ps on placement estimates), so this path was
repaired at global routing and in the ECO only. The trunk alone cannot take
the latency much lower, because the tiles' registers sit at the trunk's
315 ps plus their own tree of about 215 ps. Port skew in run 23 is set by
``u_stream_buffer.entry_1[5]`` at 542.0 ps against the mean of 505.0 ps, and
stands 0.1 ps inside the window.

3.1 Flat timing
---------------

``make flat-timing`` on the copies of runs 20, 22 and 23 gives the figures
below, beside run 7 of the Flat Timing of the Top, which timed the baseline
(ps). The functional setup of 0.00 ps is the scan lockup latches.

======  ==================  ==================  ===================  ======  ====================
Corner  Baseline            Run 20              Run 22               Run 23  Figure
======  ==================  ==================  ===================  ======  ====================
SS      -11.63 (1 failing)  -26.53 (6 failing)  -37.72 (15 failing)  0.00    WNS, functional mode
TT      0.00                0.00                0.00                 0.00    WNS, functional mode
FF      0.00                0.00                0.00                 0.00    WNS, functional mode
SS      +21.41              +36.16              +30.05               +31.02  WHS, functional mode
TT      +12.49              +22.19              +19.16               +20.36  WHS, functional mode
FF      +7.57               +11.11              +10.85               +11.11  WHS, functional mode
======  ==================  ==================  ===================  ======  ====================

Flat, the input budgets count from a tile register, because the tiles'
registers are most of the block. In runs 20 and 22 it stood at 532.9 and
540.6 ps (late, SS), against the strip register at 521.3 and 518.3 ps in
the sign-off, so the tiles' registers sat 11 to 22 ps after the strip's.
The midpoint of the view's clock tree paths fell short of the tiles' mean
by about 11 ps, because most of the tile's registers lie nearer its latest
path, and the trim then slowed the east half of the trunk by about 20 ps
after the balance. The stream buffer's input paths failed on 6 and 15
endpoints. Run 23 takes the point three quarters of the way to the latest
path and balances again after the trim. Its flat reference is a tile
register at 540.1 ps against the sign-off's strip register at 540.8 ps,
and flat timing meets setup at every corner (``6 passed, 0 failed`` in
``make flat-timing``). Hold inside the tiles is
exactly the tile's own figure at every corner, as before.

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
port window of 8 ps at the tree                        58 port registers moved, spread at the tree
                                                       +16.3 ps against +14.8, router setup -0.8 ps
balance at three quarters of the view's tree paths,    run 23: flat reference and sign-off reference
again after the trim                                   agree, but port skew 36.9 ps against 37.0 on the
                                                       old input buffer; with the fence the midpoint
                                                       meets flat timing (section 6), so not carried
=====================================================  =================================================

5 Merged Flow with the Input Buffer's Fence
===========================================

The clock flow of run 22 was merged with the input buffer's fence beside
the west pins and its next-state logic (Design Plan, sections 8.2 and 9).
Run 24 is that layout, built by ``make top`` and judged by the same partial
sign-off, with flat timing by ``make flat-timing`` on its copies. Its
figures are listed below beside the baseline (ps).

=================================  ======================  ======================  =====
Figure                             Baseline                Run 24                  Limit
=================================  ======================  ======================  =====
neighbouring-tile skew, SS/TT/FF   15.2 / 12.3 / 11.4      2.6 / 2.7 / 2.7         15
spread of all 16 tile clk pins     --                      2.6 / 4.1 / 5.9         --
setup, func, SS / TT / FF          -6.7 / 0.0 / 0.0        0.0 / 0.0 / 0.0         0
setup, shift, SS                   +203.8                  +240.3                  0
hold, func, SS / TT / FF           +20.4 / +14.5 / +8.6    +33.4 / +19.3 / +11.1   0
port skew, worst corner            32.4                    24.2                    37.0
clock-pin slew, TT                 45.9                    48.4                    60
mean clock arrival, SS / TT / FF   575.1 / 412.0 / 318.4   512.2 / 369.1 / 287.6   --
hold buffers at the tree           2,763                   1,493                   --
flat timing, func SS               -11.63                  0.00 (6 passed)         0
flat, worst flop setup, SS         --                      +20.75 (in tile 1)      0
flat, worst input to a flop, SS    --                      +44.38 (rst_n)          0
flat, worst output, SS             --                      +120.10                 0
flat, worst hold, FF               +7.57                   +11.11                  0
=================================  ======================  ======================  =====

No path fails in the sign-off's slack check, whose only failure was the
pending row of the input path, now removed. The flat figures for flops,
inputs and outputs count edge-triggered registers only, because the scan
lockup latches at the scan ports read 0.0 ps in functional mode.

6 Open
======

The trim reads SS alone. The own tile skew check times the router's
extraction, not the sign-off's. The balance takes the tile's tree from its
timing view at the midpoint, which flat timing put about 11 ps early in
runs 20 and 22; with the fence the flat reference and the input paths meet
with margin, and the three-quarter point of run 23 was not tried on the
merged layout. Most of the remaining hold buffers serve scan shift paths
and SRAM write data at FF.
