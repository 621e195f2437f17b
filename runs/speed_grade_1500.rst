.. ======================================================================
.. speed_grade_1500.rst : closing the 1.5 GHz grade, tile and top
.. ======================================================================

=====================
Speed Grade 1.5 GHz
=====================

1 Tile
======

The grade's tile (pst_tile_1500) was synthesized at 666.7 ps from the
released RTL, on RVT and LVT as before, and taken through the tile's flow
with its own constraints (chain launch 255 ps and capture 300 ps, Design
Plan 11.3). Synthesis estimated a 2 ps miss and gave 10,749 cells, where the
released tile's gave 10,695 at 740.7 ps. The first run sized its own
outline from that netlist and came out 0.162 um wider than the released
tile, so the grade sets the released core (62.856 x 42.120 um) and keeps
the outline that the top was floorplanned for.

The runs that decided the tile are listed below. The stage slacks are the
flow's own at SS, with scan flops, clock gates, derate and uncertainty in.

============================  ==================  ==================  ==================
Figure                        Placed (run 44)     Global route        Routed (run 44)
============================  ==================  ==================  ==================
stage 1                       61.2 ps             29.2 ps             36.6 ps
stage 2                       38.4 ps             19.3 ps             18.9 ps
stage 3                       64.8 ps             38.7 ps             38.6 ps
stage 4                       36.4 ps             16.7 ps             13.9 ps
============================  ==================  ==================  ==================

Every stage met its budget at placement and at global route, so no stage
needed a change before detailed routing. The first routed tile (run 43,
RVT clock tree as released) passed every check of its sign-off but the
record, which had no row yet: setup +23.4 ps at SS, hold +8.1 ps at FF,
clock arrival 190 ps at SS. Its tree was then built in LVT to match the
top's (section 2), and the tile was judged again with --record (run 44):

::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      3 of 3 items passed
    SIGNOFF PASS pst_tile_1500: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Run 44 reads setup +23.3 ps at SS, hold +35.7 ps at SS and +10.1 ps at FF
(func and shift alike), clock arrival 158 ps at SS, IR 0.32% and 10.48 mW.
Its cells are 85.7% RVT, 14.0% LVT and 0.4% SLVT (44 cells), and the
floorplan check reads 71.0% utilization (target 72%, checked 70 to 76).
Repair needed almost no SLVT, because the faster netlist came from
synthesis at the new period.

2 Top
=====

2.1 First run
-------------

The grade's top (pst_top_split_1500) was first built with the derivative's
layout settings at 666.7 ps on the grade's tile (run 45). The flow's own
timing on extracted wires after the ECO, at SS, is listed below.

==============================================================  ==========
Worst path                                                      Slack
==============================================================  ==========
rst_n to rst_west_n (reset's first register, 452 um from the    -49.95 ps
pin, nine buffers)
u_ingress.s_axis_tready (strip logic)                           -40.10 ps
u_reduce.half_take[0] (seven-level compare chain)               -39.45 ps
s_axis_tvalid to u_stream_buffer.in_ready                       -38.07 ps
u_feeder.group_q_base[1][0]                                     -33.31 ps
m_axis_tready to u_egress.place_free                            -30.96 ps
m_axis_tready to u_egress.m_axis_tdata[59]                      -6.82 ps
==============================================================  ==========

The run held no SLVT cell, because the top's flow bars SLVT, and the
placer had pulled the reset's first register towards its loads in the
east. The same input paths had been read on the derivative's routed
database at 666.7 ps before the run (m_axis_tready to the egress register
-53.7 ps, s_axis_tvalid to in_ready -58.6 ps, outputs +24.5 ps; Design Plan
11.4), which showed hold buffers behind the pins and RVT and LVT enable
trees as the causes.

2.2 Attempts
------------

The top then took the changes below, each judged at placement and after
the ECO before the next. The slacks are the flow's own at SS, and a dash
marks a figure that was not kept.

====  ===========================================  ==========  ==========  ==========
Run   Change                                       Placed      ECO setup   ECO hold
====  ===========================================  ==========  ==========  ==========
45    derivative's settings at 666.7 ps            -76.5 ps    -49.95 ps   +2.5 ps
46    SLVT in repair on logic cells (never on      -2.9 ps     -0.64 ps    +10.5 ps
      registers), hold repair in the ECO after
      its swaps, reset register fenced at the
      west pins
47    M8 and M9 straps at 50/9 um                  --          -0.75 ps    +8.7 ps
48    LVT register tree, trim and balance stages   0.0 ps      0.0 ps      +13.6 ps
      and tile tree
====  ===========================================  ==========  ==========  ==========

Run 46 closed the strip: repair built the m_axis_tready enable tree from
SLVT buffers and gates (BUFx6f, OAI21 and BUFx2 in SLVT, fan-out 4 and 15)
and took SLVT onto the strip's compare chains, and the reset's input wire
fell from 452 um to the width of the input fence. Run 47 changed only the
grid (section 2.3). Run 48 put the strip's register tree and the tiles'
trees on one flavour (section 2.4). At placement, with ideal clocks, run 48
reads +31.6 ps on m_axis_tready to the egress register and +79.9 ps on the
outputs, against the 274.7 ps budgets of Design Plan 11.4, so both budgets
were met together on the placed top with no RTL change.

2.3 Grid
--------

The grid was planned from the first placed power figure. The flow's own
power at placement (TT, 0.1 activity on the inputs, without the tree) read
168 mW for the grade against 152 mW for the derivative, a ratio of 1.105.
Scaling the derivative's sign-off power (314.7 mW) by that ratio, with the
SRAMs' 4 mW allowance held fixed, gave about 340 mW, and its 2.30% drop on
VSS about 2.49% against the top's 2.6%. VSS took the larger drop because a
VSS bump (at 50i, 50j um) falls between two VSS straps at the 6.25 um pitch
and feeds two, where each VDD bump feeds three. At 50/9 um (5.556 um) every
VSS bump is centred on a VSS strap, so each bump of either net feeds three
straps, with the bump positions, pitch and counts (33 VDD, 22 VSS)
unchanged. scripts/power_sources.py writes the feed points from the pitch,
and the derivative's and release 1.0's files are reproduced exactly.

The grade's own sign-off run judged power and IR on its first routed
database with that grid, as listed below.

==============================  ===============  ===============
Figure                          Derivative       Grade
==============================  ===============  ===============
power, workload, TT             314.7 mW         338.7 mW
IR drop, VDD                    1.27%            1.39%
IR drop, VSS                    2.30%            1.77%
VSS feed points                 132              198
==============================  ===============  ===============

2.4 Clock
---------

In release 1.2 the tiles' trunk was LVT and the strip's register tree and
the tiles' own trees RVT, so the strip's registers came 8.9 ps (TT) and
16.2 ps (FF) before the tiles' after a balance made at SS. The grade builds
the register tree, its delay and trim stages and the grade tile's own tree
from LVT buffers, as the trunk is (run 48). Flat timing reads the balance
at every corner, as listed below.

==========  =================  =================  ==========
Corner      Strip registers    Tiles' registers   Strip
==========  =================  =================  ==========
SS          450.5 ps           456.8 ps           -6.3 ps
TT          339.3 ps           345.1 ps           -5.8 ps
FF          276.1 ps           282.6 ps           -6.5 ps
==========  =================  =================  ==========

The two sides now track within 0.7 ps across the corners. The clock
arrival fell from 534.8 ps to 449.9 ps at SS.

2.5 Sign-off and flat timing
----------------------------

Run 48 was judged by its own whole sign-off run with --record:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      2 of 3 items passed
    SIGNOFF FAIL pst_top_split_1500 (not signed off): 28 passed; failed:
    mutants; not applicable: frozen, antenna, rebuilt, faults, record

The mutants are the derivative's (21 of 30, 19 of 20 control, the same
survivors), since the grade builds the derivative's RTL, and they are
listed in signoff/pending. Setup is met at every corner. Hold reads +13.8
ps at SS, +6.4 ps at TT and +3.7 ps at FF in both modes, the worst at FF an
input hold path from m_axis_tready to u_egress.m_axis_tdata[20]. Port skew
reads 32.9 ps at SS against 33.3 ps, set by the scan-input lockup latch
scan_lockup_in_1, clock-pin slew 46.6 ps at TT against 60 ps, and
neighbouring-tile skew at most 7.6 ps (FF) against 15 ps.

Flat timing (make flat-timing) met setup and hold at every mode and
corner. Its figures at SS in functional mode are listed below beside the
derivative's at 1.35 GHz (release 1.2).

==============  =================  =================
Group           Derivative, 740.7  Grade, 666.7
==============  =================  =================
tile            +20.75 ps          +18.91 ps
flops           +9.59 ps           +13.31 ps
inputs          +9.59 ps           +13.31 ps
outputs         +97.72 ps          +66.79 ps
SRAM inputs     +66.61 ps          +71.18 ps
hold, SS        +31.16 ps          +17.15 ps
hold, TT        +19.36 ps          +10.65 ps
hold, FF        +10.77 ps          +9.61 ps
==============  =================  =================

3 Not Run and Left Open
=======================

- No RTL change was made, so no grade-specific mutant draw exists; the
  derivative's survivors stand for the grade.
- The port skew (0.4 ps under its limit) and the FF hold at the top (+3.7
  ps) were not widened by a further run.
- The skid stage of the plan was not tried, because the layout met both
  budgets without it.
