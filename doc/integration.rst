.. ======================================================================
.. integration.rst : notes for placing LEYTE-PST on the chip
.. ======================================================================

=====================================
LEYTE-PST Integration Notes
=====================================

1 Block
=======

pst_top is a hard block with one clock (clk), one synchronous active-low reset
(rst_n) and two 128-bit AXI4-Stream ports. Its behaviour at the ports is given
in the LEYTE-PST Interface Specification, and its structure in the LEYTE-PST
Design Plan. The analysis ASIC carries four instances, so area is the cost
that matters most.

The figures below are those of one layout, run 24 of LEYTE-PST Runs (record
"Top Clock Structure", section 5), with the tile of the second run of the
record "Tile Sign-Off Run" (section 4). Each figure names the run that gave
it, as listed below.

==============================  ===============================================================
Run                             What it judged or timed
==============================  ===============================================================
top sign-off run D              the merged top of run 24 (record "Top Sign-Off Runs", section 5)
power and IR rerun of run D     power, IR drop and levels of the same copy, after the tile's
                                third run
tile sign-off, third run        the tile's GDS as the top merges it, SIGNOFF PASS (same record)
flat timing of run 24           run 9 of the record "Flat Timing of the Top", section 5
==============================  ===============================================================

Run D passed every check but levels, which failed because the tile's GDS
had been streamed again after the tile's own run, and the rerun passed it.
Its mutants and its die-area goal are open, so the block is not signed off,
and the items still open are listed in section 12. The views were written
from the same databases. Each table names the run or file that a figure
comes from, so that the figures can be taken again from a later layout.

Release 1.5 laid every top configuration out again after the reset change
of the Design Plan, section 13. Its sign-off figures are given in the README
and in the record "Release 1.5 Sign-Off", and section 7 below was revised
for it. The other sections keep the figures of the runs that they name,
which were not taken again from the release 1.5 layouts.

Release 1.6 made the SRAM clock-gating ECO again on release 1.5's
derivative. Section 15 and the ECO's rows in section 2 give its figures
from the release 1.6 layout and runs.

Release 1.0 was built again from its commit on a fresh clone and judged by
``make signoff`` (record "Release 1.0 Sign-Off"). That build's sign-off runs
gave the same worst setup and hold slack at every mode and corner, mean
clock arrival, port skew, clock slew, power and IR drop as run D and its
rerun in their reports (the port-by-port slacks below were not compared),
and the views of the hand-off are written from that build's databases.

2 Views
=======

``make handoff`` collects the views of both levels in build/handoff/, one
folder a level, with a manifest beside them. Every view is built from the
committed sources and the routed database of its level, and none is
committed. The views are listed below.

===========================  ==================================================  ==================
View                         Content                                             Built by
===========================  ==================================================  ==================
LEVEL.gds                    layout, pst_top merged with its 16 tiles            make tile, make top
LEVEL.lef                    abstract                                            make tile, make top-views
LEVEL_SS/TT/FF.lib           timing view with its wires, one corner each         make tile, make top-views
LEVEL.v                      routed netlist                                      make tile, make top-views
LEVEL.spef                   parasitics, grounded, one RC set for every corner   make tile, make top-views
LEVEL_MODE_CORNER.sdc        standalone constraints, func and shift, SS/TT/FF    make handoff
LEVEL_scan_chains.txt        scan chain map (section 8)                          make handoff
MANIFEST.txt                 commit, databases, sign-off verdicts, checksums,    make handoff
                             result of each SDC's check
===========================  ==================================================  ==================

LEVEL is pst_tile or pst_top, and MODE is func or shift. The SRAMs are the
kit's fakeram_256x128 and fakeram_256x64. The kit has no layout of them, so
they stay abstract cells in the top's GDS, and their timing model is typical
only. Every figure that rests on them is therefore an estimate (section 11).

2.1 Timing views
----------------

The top's Liberty views are now written from a session that passes the
extraction to the timer, so every arc holds the wires, the clock tree's
included. A session in OpenSTA that reads each view as one cell, with the
BUFx4_ASAP7_75t_R driver on clk, 10 fF on m_axis_tlast and 5% derate, is
compared below with ``make clock-reference``, which times the routed
netlist of run 24 on the SPEF of its views (clk to m_axis_tlast). The views
of run 19, written without wires, are listed for comparison.

======  =====================  =====================  ======================
Corner  Liberty view, run 24   make clock-reference   Liberty view, run 19
======  =====================  =====================  ======================
SS      737.3 ps               736.1 ps               491.5 ps
TT      521.8 ps               520.5 ps               338.9 ps
FF      399.6 ps               398.4 ps               252.3 ps
======  =====================  =====================  ======================

The views of run 24 thus agree with timing on the routed netlist within
1.3 ps on this path, and can be used for the block's timing on the chip.
Only this path was compared (record "Integration Figures of Run 24",
section 4). The tile's views were always written from the
extraction.

2.2 Standalone constraints
--------------------------

The working constraints (constraints/pst_top.sdc, constraints/pst_tile.sdc)
depend on the sign-off installation and cannot be read alone. Each hand-off
SDC holds the constraints of one level, mode and corner, resolved, and
sources no file and reads no variable. Its port delays count from the edge
at the clock port clk. The budgets of section 6 count from the clock pin of
one register inside the block, the one nearest the mean clock arrival (the
reference register of section 5), so each hand-off delay holds the
insertion delay of that register.

OpenSTA, which the sign-off uses, times a delay against a reference pin at
the pin's late arrival in a setup check and at its early arrival in a hold
check, for inputs and outputs alike, and gives the path no common-path
credit. The register at the other end of a port path is timed on its
propagated clock under both sets of constraints, so only the reference is
replaced. Input delays add the reference register's late arrival to -max
and its early arrival to -min, and output delays subtract the late arrival
from -max and the early arrival from -min. The arrivals are taken on the
routed database of the corner after extraction, with the corner's Liberty,
the parasitics, the derates and the propagated clock, at the register that
the working constraints name in the generator's session. That session runs
in the router, which can name a neighbouring register of nearly the same
arrival, so the hand-off figures differ from OpenSTA on the working
constraints by up to 1.23 ps. Each SDC also gives the mean clock arrival of
the level's rising-edge registers (clock gates and macros left out), which
is the insertion delay that a chip's tree must match. The arrivals are the
same in both modes and are listed below (ps).

==================  ======  =========  ======  ================  ================
Configuration       Corner  Registers  Mean    Reference, early  Reference, late
==================  ======  =========  ======  ================  ================
pst_tile            SS      3194       206.97  187.47            226.47
pst_tile            TT      3194       143.31  130.58            156.04
pst_tile            FF      3194       108.11  98.79             117.42
pst_tile_1500       SS      3194       159.32  143.24            175.40
pst_tile_1500       TT      3194       113.45  102.76            124.13
pst_tile_1500       FF      3194       87.96   79.86             96.05
pst_top             SS      8406       512.20  476.33            548.07
pst_top             TT      8406       367.68  342.59            392.76
pst_top             FF      8406       285.56  266.54            304.57
pst_top_split       SS      8507       530.86  493.45            568.26
pst_top_split       TT      8507       385.82  359.21            412.43
pst_top_split       FF      8507       302.46  281.49            323.43
pst_top_split_1500  SS      8507       450.60  419.62            481.58
pst_top_split_1500  TT      8507       339.43  316.21            362.65
pst_top_split_1500  FF      8507       276.22  257.93            294.50
pst_top_split_eco   SS      8508       516.43  479.56            553.29
pst_top_split_eco   TT      8508       375.98  350.10            401.86
pst_top_split_eco   FF      8508       295.34  275.10            315.57
==================  ======  =========  ======  ================  ================

At SS on pst_top_split, for example, the 330 ps input budget of s_axis
becomes -max 898.26 ps and -min 493.45 ps, and the 370 ps output budget of
m_axis becomes -max -198.26 ps and -min -493.45 ps.

Up to release 1.3 the output delays subtracted the early mean from -max
and the late mean from -min, each moved by the early-late spread of the
tree's root, on the assumption that a timer credits a capture at the
reference register with that shared root. OpenSTA reads the reference on
the other side of the spread and gives no such credit, so those output
figures were pessimistic by about the spread of the mean arrival (75.8 ps
at SS on pst_top_split). Input delays used the early and late means, which
lie within 0.5 ps of the reference register's arrivals.

Each hand-off SDC is read alone in OpenSTA with the kit's Liberty of its
corner (and the SRAM and tile views at the top), the level's netlist and
SPEF, and compared with the working constraints read in OpenSTA in a
session of its own, so that the two timers do not differ in the comparison
(the router had read the grade tile's inner setup at 13.85 ps where OpenSTA
reads 18.91 ps). The router's figure is still printed beside each line.
The check fails on an unconstrained endpoint or port, and where a worst
setup or hold slack (overall, inside the level, from the inputs or to the
outputs) differs from the working figure by more than 5 ps either way, or
is negative where the working figure is not. SDCs made by release 1.3's
generator fail it on the outputs of every configuration, mode and corner,
and the grade's functional SS SDC among them reads an output setup of
-4.45 ps where the working constraints read +57.35 ps.

The SDCs were issued again for all five released configurations, each by
make TILE_CONFIG=CONFIG handoff-tile or make TOP_CONFIG=CONFIG handoff-top
on a routed build (the grade's routed DEFs match those of release 1.3), and
for the ECO. ``make handoff`` in the release 1.6 build issued all six
configurations' views again with the manifest, and all 36 checks passed
(worst gap 1.36 ps, on the ECO). Their worst slacks are listed below as
working / stand-alone (ps); the ECO's come from its release 1.6 layout
(``make TOP_CONFIG=pst_top_split_eco handoff-top``, all six checks passed,
worst gap 1.36 ps), the others from the first issue. The top's functional inner setup of 0.00 ps is that of
the scan lockup latches, whose D pins borrow time.

==================  =====  ======  =================  =================  =================  =================
Configuration       Mode   Corner  Inner setup        Inner hold         Output setup       Output hold
==================  =====  ======  =================  =================  =================  =================
pst_tile            func   SS      20.75 / 20.75      30.98 / 31.90      47.26 / 46.27      140.31 / 139.38
pst_tile            func   TT      143.65 / 143.67    18.46 / 18.46      146.20 / 146.18    89.25 / 89.25
pst_tile            func   FF      202.18 / 202.16    10.63 / 10.63      203.18 / 203.20    60.82 / 60.81
pst_tile            shift  SS      2791.66 / 2792.64  30.98 / 31.90      2700.44 / 2699.45  140.31 / 139.38
pst_tile            shift  TT      2855.19 / 2855.21  18.46 / 18.46      2794.50 / 2794.48  89.25 / 89.25
pst_tile            shift  FF      2888.07 / 2888.05  10.63 / 10.63      2847.43 / 2847.45  60.82 / 60.81
pst_tile_1500       func   SS      18.91 / 18.91      36.07 / 36.07      43.19 / 42.92      128.33 / 128.17
pst_tile_1500       func   TT      132.18 / 132.36    22.16 / 22.36      127.63 / 127.45    89.55 / 89.35
pst_tile_1500       func   FF      179.09 / 179.08    10.76 / 10.76      173.81 / 173.82    64.86 / 64.84
pst_tile_1500       shift  SS      2795.22 / 2795.49  36.07 / 36.07      2702.92 / 2702.65  128.33 / 128.17
pst_tile_1500       shift  TT      2855.31 / 2855.49  22.16 / 22.36      2796.90 / 2796.73  89.55 / 89.35
pst_tile_1500       shift  FF      2889.95 / 2889.94  10.76 / 10.76      2850.15 / 2850.16  64.86 / 64.84
pst_top             func   SS      0.00 / 0.00        33.31 / 33.31      118.98 / 120.21    125.10 / 125.66
pst_top             func   TT      0.00 / 0.00        19.29 / 19.29      196.27 / 196.53    85.54 / 85.26
pst_top             func   FF      0.00 / 0.00        11.20 / 11.20      239.56 / 239.57    62.19 / 61.74
pst_top             shift  SS      237.25 / 236.02    33.31 / 33.31      2749.06 / 2750.29  125.10 / 125.66
pst_top             shift  TT      315.43 / 315.16    19.29 / 19.29      2820.24 / 2820.51  85.54 / 85.26
pst_top             shift  FF      359.26 / 359.24    11.20 / 11.20      2859.20 / 2859.21  62.19 / 61.74
pst_top_split       func   SS      0.00 / 0.00        31.16 / 31.16      94.86 / 95.82      92.90 / 92.88
pst_top_split       func   TT      0.00 / 0.00        19.36 / 19.36      170.29 / 170.72    60.87 / 60.59
pst_top_split       func   FF      0.00 / 0.00        8.62 / 8.94        214.00 / 214.03    43.43 / 43.10
pst_top_split       shift  SS      241.11 / 240.15    31.16 / 31.16      2709.37 / 2710.33  92.90 / 92.88
pst_top_split       shift  TT      324.41 / 323.98    19.36 / 19.36      2789.83 / 2790.27  60.87 / 60.59
pst_top_split       shift  FF      368.16 / 368.12    8.62 / 8.94        2836.09 / 2836.13  43.43 / 43.10
pst_top_split_1500  func   SS      0.00 / 0.00        15.30 / 15.67      57.35 / 57.59      116.13 / 115.76
pst_top_split_1500  func   TT      0.00 / 0.00        7.58 / 8.03        128.98 / 129.11    83.85 / 83.40
pst_top_split_1500  func   FF      0.00 / 0.00        4.47 / 4.27        164.00 / 164.61    62.44 / 62.64
pst_top_split_1500  shift  SS      277.95 / 277.71    15.30 / 15.67      2748.96 / 2749.20  116.13 / 115.76
pst_top_split_1500  shift  TT      344.14 / 344.01    7.58 / 8.03        2811.86 / 2811.99  83.85 / 83.40
pst_top_split_1500  shift  FF      381.45 / 380.84    4.47 / 4.27        2845.18 / 2845.79  62.44 / 62.64
pst_top_split_eco   func   SS      0.00 / 0.00        24.55 / 24.55      61.88 / 63.24      122.69 / 123.11
pst_top_split_eco   func   TT      0.00 / 0.00        13.95 / 14.14      161.56 / 161.49    82.71 / 82.06
pst_top_split_eco   func   FF      0.00 / 0.00        4.09 / 4.18        217.98 / 218.17    58.95 / 58.73
pst_top_split_eco   shift  SS      262.63 / 261.28    24.55 / 24.55      2651.18 / 2652.54  122.69 / 123.11
pst_top_split_eco   shift  TT      334.96 / 335.02    13.95 / 14.14      2750.86 / 2750.79  82.71 / 82.06
pst_top_split_eco   shift  FF      374.53 / 374.34    4.09 / 4.18        2807.28 / 2807.47  58.95 / 58.73
==================  =====  ======  =================  =================  =================  =================

3 Outline and Orientation
=========================

The outline in the LEF is listed below.

======================  ==========================  ==================================
Item                    Value                       Source
======================  ==========================  ==================================
size                    568.296 x 185.76 um         LEF SIZE, top views of run 24
area                    105,567 um2                 top sign-off run D
aspect                  3.06:1                      LEF SIZE
class, origin           BLOCK, lower left at 0 0    LEF
obstruction             M1 to M9, whole outline     LEF OBS
signal pins             west and east edges, M4     LEF
supply pins             M9 straps over the block    LEF
======================  ==========================  ==================================

The block is placed at R0 or MY. At R0 the subread stream is on the west
edge and the pass-record stream on the east edge, and MY exchanges them.
The adapter finder must abut the subread edge, because s_axis carries 330 ps
of input delay. The consensus dispatcher may sit across a channel from the
pass-record edge, within the 370 ps output budget of m_axis. The obstruction
covers every metal layer over the whole outline, so no chip wire may cross
the block. The block's own signals use M1 to M7, and M8 and M9 carry its
power mesh. The bump positions of section 9 are given at R0 and mirror with
the block at MY.

4 Pins
======

4.1 Top
-------

Every signal pin of pst_top is an M4 rectangle at the die edge, 0.084 um
deep and 0.024 um wide, on a pitch of at least 0.096 um. The north and south
edges carry no pin. The pins by edge are listed below, with the span of their
rectangles along the edge (y, from the lower left corner at R0), as the LEF
of the top views of run 24 gives them.

=====  ==================================  =====  ==================  ================
Edge   Pins                                Count  Span (um)           Layer
=====  ==================================  =====  ==================  ================
west   s_axis_tdata[127:0]                 128    94.176 to 127.608   M4
west   s_axis_tvalid, s_axis_tready,       4      96.960 to 99.576    M4
       s_axis_tlast, s_axis_tuser[0]
west   clk                                 1      93.120 to 93.144    M4
west   scan_en                             1      92.832 to 92.856    M4
west   rst_n                               1      97.536 to 97.560    M4
west   scan_out[0]                         1      88.224 to 88.248    M4
west   scan_out[1]                         1      94.464 to 94.488    M4
west   scan_in[1:0]                        2      46.464 to 46.584    M4
east   m_axis_tdata[127:0]                 128    86.400 to 106.296   M4
east   m_axis_tuser[0], m_axis_tlast,      4      96.960 to 97.464    M4
       m_axis_tvalid, m_axis_tready
east   scan_out[2]                         1      86.304 to 86.328    M4
east   scan_out[3]                         1      106.368 to 106.392  M4
east   scan_in[3:2]                        2      46.368 to 46.488    M4
=====  ==================================  =====  ==================  ================

The control pins of each stream lie among its data pins, and the data pins
are not in the order of their bits, so the chip's wires must take each pin's
place from the LEF. The LEF names the one-bit tuser ports s_axis_tuser[0]
and m_axis_tuser[0].

The supply pins are vertical M9 straps, 1.6 um wide, listed below.

=====  ======  =================================  ==================
Net    Straps  Centre lines (x, um)               Span (y, um)
=====  ======  =================================  ==================
VDD    90      6.25 + 6.25 k, k = 0 to 89         1.071 to 184.689
VSS    91      3.125 + 6.25 k, k = 0 to 90        1.071 to 185.175
=====  ======  =================================  ==================

4.2 Tile
--------

pst_tile is needed only where the top's netlist is read with its
hierarchy. Its outline is 65.016 x 44.28 um, with the obstruction on M1 to
M6. Its pins are listed below, from the tile's LEF as the tile sign-off's
third run judged it.

======  ==========================================  ===========  ===================
Edge    Pins                                        Layers       Span (um)
======  ==========================================  ===========  ===================
west    west_* chain inputs and outputs, 94 pins    M4 and M6    y 2.108 to 10.972
east    east_* chain inputs and outputs, 94 pins    M4 and M6    y 2.108 to 10.972
south   bcast_*, rst_n, scan_en, clk, scan_in,      M5           x 10.032 to 55.848
        scan_out, result_*
inside  VDD and VSS, six straps each                M6           y 12.936 to 40.608
======  ==========================================  ===========  ===================

5 Clock
=======

clk enters on the west edge and feeds two trees inside the block, both
balanced to the same arrival (LEYTE-PST Design Plan, section 5). The sixteen
tiles hang on matched branches of their own, 19 buffers from the clk pin to
the tiles' clk pins, with one buffer for the north and south tile of each
column and forks where both arms are equally long. The strip's registers and
the ten SRAMs are on a tree of their own, with delay stages at its root that
set the mean arrival of the strip's registers to the tiles' clk arrival plus
the tile's own insertion delay. The sign-off counts 8,430 clock pins on
clk, the tiles' 16 among them. The clk pin drives the first buffer of each
tree (tile_clk_buf_0, BUFx12f_ASAP7_75t_L, and register_clk_delay_buf_19,
BUFx4_ASAP7_75t_L) over 4.79 fF of wire. The sign-off driver of the clk pin
is BUFx4_ASAP7_75t_R, and the pin accepts at most 320 ps of slew.

A chip register that launches into the block or captures from it is timed
as if it were clocked at the mean arrival of the strip's registers, which
is the insertion delay that the chip's tree must match. The hand-off SDCs
hold it to within 0.5 ps (section 2.2). The working constraints count the
same budgets from one strip register, the one nearest the mean arrival of
the strip's registers (the reference register). The figures are listed
below.

=========================================  ===============  ===============  ===============  ============================
Figure                                     SS               TT               FF               Source
=========================================  ===============  ===============  ===============  ============================
clk pin capacitance, with its wire (fF)    7.574            7.784            8.109            Liberty, top views of run 24
clk wire to the two first buffers (fF)     4.791            4.791            4.791            SPEF, top views of run 24
clock tree path at 0 ps slew, rise (ps)    453.7 to 528.0   328.4 to 382.2   254.3 to 308.9   Liberty, top views of run 24
mean arrival, 8,406 registers (ps)         512.20           367.68           285.56           hand-off SDC of run 24
early and late means (ps)                  476.45, 547.95   342.58, 392.79   266.46, 304.65   hand-off SDC of run 24
mean arrival, 411 port registers (ps)      512.2            369.1            287.6            top sign-off run D
worst port register from that mean (ps)    24.2             16.6             12.5             top sign-off run D
reference register, late arrival (ps)      546.8            392.5            304.6            make clock-reference
reference register, early arrival (ps)     476.9            342.3            266.1            make clock-reference
tiles' clk pins, 16 tiles (ps)             322.5 to 325.1   247.3 to 251.4   205.1 to 211.0   make top-check-tile-skew
neighbouring-tile skew (ps)                2.6              2.7              2.7              make top-check-tile-skew
tile's own mean arrival (ps)               206.1            142.8            107.8            tile sign-off, third run
clock slew, worst pin (ps)                                  48.4                              top sign-off run D
=========================================  ===============  ===============  ===============  ============================

The port registers lie within 24.2 ps of their mean at SS (16.6 ps at TT,
12.5 ps at FF) against the 37.0 ps window (5% of the period), which is the
skew that the block leaves at its ports. The worst of them is
scan_lockup_in_1 at every corner. Their timing against the mean is part of
the block's own slack. The clock tree path arcs of the Liberty views now
hold the wires and bracket the mean arrival at every corner.

``make clock-reference`` times the routed top in OpenSTA on the SPEF of its
views and the tiles' Liberty views, with the BUFx4_ASAP7_75t_R driver and
5% derate. Its reference register is u_reduce.edge_score[13][6] at SS,
u_stream_buffer.entry_0[9] at TT and u_broadcast.tile_value[6][1] at FF, and
it can change with every layout. The same sessions give +65.0, +166.5 and
+222.2 ps at SS, TT and FF on the path from s_axis_tvalid to
u_stream_buffer.in_ready.

The skew between neighbouring tiles, which is inside the block, is at most
2.6 ps at SS, 2.7 ps at TT and 2.7 ps at FF, each between tiles 13 and 14,
against the 15 ps of the Design Plan, section 7.1. The check times the
router's extraction of run 24, not the sign-off's.

6 Port Budgets
==============

The working constraints give every port a maximum delay outside the block,
counted from the clock arrival of the reference register of section 5 (its
late arrival for setup and its early arrival for hold), with 22 ps (setup)
and 8 ps (hold) of clock uncertainty and 5% early and late derate. Every
minimum delay is 0 ps. The hand-off SDCs give the same budgets against the
clk port (section 2.2). The budgets, drivers and loads are listed below
(constraints/pst_top.sdc).

==================================  ===========  ============  ==================  ======
Ports                               Input delay  Output delay  Driver              Load
==================================  ===========  ============  ==================  ======
s_axis_tdata, tvalid, tlast, tuser  330 ps                     BUFx2_ASAP7_75t_R
s_axis_tready                                    330 ps                            2 fF
m_axis_tready                       370 ps                     BUFx2_ASAP7_75t_R
m_axis_tdata, tvalid, tlast, tuser               370 ps                            10 fF
rst_n                               330 ps                     BUFx4_ASAP7_75t_R
scan_in, scan_out, functional       330 ps       330 ps        BUFx4_ASAP7_75t_R   10 fF
scan_in, scan_out, shift (5 ns)     2000 ps      2000 ps       BUFx4_ASAP7_75t_R   10 fF
clk, scan_en                                                   BUFx4_ASAP7_75t_R
==================================  ===========  ============  ==================  ======

scan_en is held at 0 in functional mode and at 1 in shift mode, and is not
timed as data. The worst slack of the block's own part of the port paths in
functional mode is listed below.

==========================  ======  ==========  ====================================================  ==========================
Check                       Corner  Slack       Path                                                  Run
==========================  ======  ==========  ====================================================  ==========================
input setup                 SS      0.0 ps      scan_in[0] to scan_lockup_in_0, a latch that borrows  top sign-off run D
input setup, to a flop      SS      +44.38 ps   rst_n                                                 flat timing of run 24
output setup                SS      +120.6 ps   u_egress.m_axis_tdata[108] to m_axis_tdata[108]       top sign-off run D
input hold                  FF      +16.7 ps    not named by the check                                hand-off SDC check, run 24
output hold                 FF      +61.9 ps    u_egress.m_axis_tdata[38] to m_axis_tdata[38]         top sign-off run D
==========================  ======  ==========  ====================================================  ==========================

Every port meets its budget at every corner. The sign-off report does not
give input hold apart from the other hold paths, whose worst is +11.1 ps at
FF, so the input hold figure is that of OpenSTA on the hand-off SDC of FF.
Flat timing, whose input budgets count from a tile register, gives +120.10 ps
on the worst output.

7 Reset
=======

rst_n enters on the west edge with the subread stream. The input buffer
beside the west pins and the port copy of the output valid near the east
pins take it directly, and the rest of the block takes it through a
register at the west edge. It must be held low for at least 8 cycles (LEYTE-PST Interface
Specification, section 11). The behaviour at the ports is listed below.

=============================================  ==============================  ==========================
Event                                          Cycle                           Source
=============================================  ==============================  ==========================
s_axis_tready low                              from the second cycle of reset  specification, section 11
m_axis_tvalid low                              from the second cycle of reset  specification, section 11;
                                                                               bench run reset and make
                                                                               check-xstate, release 1.5
s_axis_tready first sampled high, bench        15th rising edge that samples   top sign-off run D, all
                                               rst_n high                      16 resets of the 12 runs
s_axis_tready first sampled high, from X       15th rising edge that samples   make check-xstate, RTL and
                                               rst_n high (cycle 15 after      release 1.5 netlists
                                               reset)
s_axis_tready high again, limit                by the 16th rising edge that    specification, section 11
                                               samples rst_n high
=============================================  ==============================  ==========================

The four-state check and its rules are described in the record "Link Depth
and Four-State Reset Runs", section 2, and its result on run 24 in
"Integration Figures of Run 24", section 3. Reset lengths from 2 to 7 cycles
also gave known and correct outputs on an earlier layout, but only 8 cycles
or more are specified.

8 Scan
======

scan_en = 1 selects shift in every register of the block, the tiles' own
included, and opens every clock gate. The block has four chains, from
scan_in[k] to scan_out[k]. Each enters through a lockup latch, passes both
chains of four tiles, leaves them through a second lockup latch and ends in
the strip's own flops. ASAP7's scan flop has only an inverting output, so a
chain with an odd number of inversions delivers its data inverted. The
chains of the routed top of run 24 are listed below, from its chain map.

=======  ==========  ===========  =======  ========  =======================  ==============
Chain    scan_in     scan_out     Length   Inverted  Tiles, in shift order    Lockup latches
=======  ==========  ===========  =======  ========  =======================  ==============
0        west        west         14,458   no        0, 1, 15, 14             2
1        west        west         15,878   no        2, 3, 13, 12             2
2        east        east         14,187   yes       4, 5, 11, 10             2
3        east        east         14,977   yes       6, 7, 9, 8               2
=======  ==========  ===========  =======  ========  =======================  ==============

The chains hold 59,500 flops, the strip's 8,396 and 3,194 in each tile. Each
tile has two chains of 1,597 flops, and both deliver their data inverted.
The chain maps of the hand-off (pst_top_scan_chains.txt and
pst_tile_scan_chains.txt) list every chain in shift order, with each
element's instance and kind (lockup latch, tile chain or flop), and for each
chain its flop count, its inversion count and whether data leaves true or
inverted. ``make scan-shift-top`` traced the chains and shifted them
through the routed netlist (PASS). The chains are stitched by place after
placement, so their lengths and inversions change with every layout and
must be taken from the chain map of the final one.

Shift is timed at 200 MHz (5 ns). The shift mode of top sign-off run D meets
setup by +240.3 ps at SS and hold by +33.4, +19.3 and +11.1 ps at SS, TT and
FF. A full load of the longest chain takes 15,878 shift cycles, 79.4 us at
200 MHz.

9 Power
=======

The block is fed from the chip's bumps over it. The bumps are 16 um pads on
M9, VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um from the block's
origin at R0, that is 44 VDD and 33 VSS pads, and each pad lands on the M9
straps beneath it. The static drop limit of 3% per rail is shared, 2.6% to
the top's grid from the bumps to the tile pins and 0.4% inside each tile.
The figures are listed below.

==================================  ===============================  ================================
Figure                              Value                            Source
==================================  ===============================  ================================
static drop, top, VDD               1.23% (8.58 mV), limit 2.6%      power and IR rerun of run D
static drop, top, VSS               2.02% (14.1 mV), limit 2.6%      power and IR rerun of run D
static drop, tile, VDD              0.26% (1.84 mV), limit 0.4%      tile sign-off, third run
static drop, tile, VSS              0.29% (2.05 mV), limit 0.4%      tile sign-off, third run
power, workload, TT                 252.6 mW                         power and IR rerun of run D
energy of the workload run          2,951 nJ in 11,680 ns            power and IR rerun of run D
one tile, same workload             9.556 mW                         tile sign-off, third run
==================================  ===============================  ================================

The drop is static, with the supplies ideal at the bump points, and both
worst points lie in the tiles of the south row (gen_tile[14] for VDD and
gen_tile[15] for VSS). The worst rail, VSS, adds up to 2.31% of the two
levels against 3%. The power is that of the bench's workload run
(test=workload, seed 1) at 1.35 GHz, with activity from a simulation without
cell delays, so glitch power is left out. Run D itself counted the tiles
with nothing (99.7 mW), because no run of the tile had judged its GDS, and
its power and IR checks were therefore run again after the tile's third
run.

Each tile counts with the power of its own run, and the sign-off adds 4 mW
to each SRAM's Liberty power (power.macro_mw). The total splits as listed
below.

==================================  ==========  ==============================================
Part                                Power       Basis
==================================  ==========  ==============================================
sixteen tiles                       152.9 mW    9.556 mW each, tile sign-off, third run
eight fakeram_256x128, Liberty      30.1 mW     typical view, 3.76 mW each
two fakeram_256x64, Liberty         7.5 mW      typical view, 3.76 mW each
ten SRAMs, power.macro_mw           40.0 mW     4 mW each
strip cells                         22.1 mW     instance list of the rerun
total                               252.6 mW
==================================  ==========  ==============================================

The SRAMs thus take 77.6 mW, of which 40.0 mW is the sign-off's allowance.
The SRAM figures rest on typical-only views and an allowance, so the power
and the drop are estimates (section 11).

10 Reference Model
==================

The reference model is the SystemVerilog package pst_model_pkg
(model/pst_model_pkg.sv). It works on whole packets and has no timing. It
gives exactly the output beat of each packet, in packet order, and the
cycles at which outputs leave are given by the LEYTE-PST Interface
Specification, section 10. A consumer calls it as below.

::

    import pst_model_pkg::*;

    pst_model     model  = new(144);     // N, as BAND reads it
    pst_packet    packet = new();
    output_beat_t beat;

    packet.add_beat(data, user, last);   // once for each beat, up to its tlast
    if (model.apply(packet, beat)) begin
      // beat.user is m_axis_tuser, beat.data is m_axis_tdata
    end

The members that a consumer uses are listed below.

==================================  ===========================================================
Member                              Use
==================================  ===========================================================
new(band_cells)                     the array size N, which is 144 in the delivered design (the
                                    default of 128 does not match it)
apply(packet, beat)                 takes one packet, updates the model and returns 1 with the
                                    output beat, or 0 for a malformed packet (ERROR_COUNT + 1)
reset()                             the effect of rst_n: well-valid vector and registers to
                                    their reset values, stored windows and chain states kept
is_first_pass(header)               1 when a header will give a first pass
last_kind, last_results[0:3]        the kind of the last packet, and the score, move, diagonal,
                                    row and column of A0 to A3 of the last aligned subread
align(query, reference, ...)        one banded alignment of the LEYTE-PST Interface
                                    Specification, section 6, on its own (scoring, band)
describe_beat(user, data)           the fields of an output beat as text
==================================  ===========================================================

A packet must end at its first beat with tlast = 1, as the block splits the
stream, so the caller cuts the stream at each tlast. Backpressure and reset
in mid-packet are outside the model. A packet that reset cuts short is not
given to it, and reset() is called in the first cycle of reset.

The top-level testbench compares every output beat of the block with the
model, all 128 bits of m_axis_tdata with m_axis_tuser and m_axis_tlast. In
top sign-off run D, its twelve runs passed on the RTL in Verilator with 542
outputs compared (272 pass records and 270 readbacks), so the model matched
the RTL bit for bit on every output of those runs. The same twelve runs
passed on the synthesized and the routed netlists from four start states
(gate simulation check of the same run). The worked records of the
LEYTE-PST Interface Specification, section 5.1.1, come from the model by
``make record-examples``, which gave the same output in Verilator.

11 Estimates
============

The figures listed below rest on views or methods that are not of sign-off
quality, and are estimates.

==================================  ==================================================================
Figure                              Reason
==================================  ==================================================================
timing through the SRAMs            typical-only SRAM views, derated 10% each way at every corner,
                                    in the sign-off, the top's Liberty views and the hand-off SDCs
power and IR drop                   SRAMs at their typical view with 4 mW each added (section 9), and
                                    activity from a simulation without cell delays
DRC of the top                      SRAMs taken as their LEF pins without layout, and the deck run on
                                    217 of the die's 1,083 windows in run D
LVS                                 no LVS deck in the kit, so metal and vias were traced to the pins
                                    of the cells, SRAMs and tiles, and no device was extracted
==================================  ==================================================================

12 Open Items
=============

The items still open are listed below as signoff/pending states them.

==============================  ================================================================
Item                            Figure
==============================  ================================================================
floorplan aspect                3.06:1 against about 4:1 after three attempts (record "Top
                                Outline Attempts"). A turned fakeram_256x128 cannot be reached
                                on M4 under the kit's rules (602 and 267 router violations),
                                and the split banks that routed at 3.96:1 need eighteen SRAMs
                                where the requirements name ten.
die area (sign-off goal)        105,567 um2 against 83,000 at 568.3 x 185.8 um, for the same
                                cause as the floorplan aspect (split banks reached 81,630 um2
                                with eighteen SRAMs).
mutants (top sign-off)          22 of 30 caught (26 needed) and 19 of 20 control. The eight
                                survivors are argued unreachable from legal inputs (record "Top
                                Mutant Runs"), not proven.
==============================  ================================================================

The hand-off manifest lists pst_top as not judged, because it reads the
top's verdict from the folder that ``make signoff`` writes, and run D and its
rerun were made in folders of their own. A clean ``make signoff`` judges the
tile first, on the GDS that the top then merges, and gives the top a single
run.

13 Derivative pst_top_split
===========================

The derivative pst_top_split builds each window-store bank from two
fakeram_256x64 halves, which lowers the strip and the die (LEYTE-PST Design
Plan, section 10). Its module is pst_top, as in release 1.0, and ``make
handoff`` writes its views to build/handoff/pst_top_split under the same
file names (pst_top.gds, pst_top.lef and so on). A chip must take every
view of an instance from one of the two folders.

13.1 Differences
----------------

The items in which the derivative differs for chip integration are listed
below.

=========================  ====================================  ====================================
Item                       pst_top (release 1.0)                 pst_top_split
=========================  ====================================  ====================================
outline                    568.296 x 185.760 um                  568.296 x 143.640 um
area                       105,567 um2                           81,630 um2
aspect                     3.06:1                                3.96:1
SRAMs                      8 fakeram_256x128, 2 fakeram_256x64   18 fakeram_256x64
VDD pads                   44                                    33
VSS pads                   33                                    22
SRAM power allowance       40 mW                                 72 mW
strip flops                8,396                                 8,489
hand-off folder            build/handoff/pst_top                 build/handoff/pst_top_split
=========================  ====================================  ====================================

The eighteen SRAMs are a deviation, because the requirements name ten, and
release 1.0 remains the configuration that meets that requirement. The pads
stand at the pitch and in the pattern of section 9, VDD at (25 + 50i,
25 + 50j) um and VSS at (50i, 50j) um from the origin at R0, and only pads
wholly inside the die are fed. The lower outline therefore loses the VDD
row at y = 175 um and the VSS row at y = 150 um.

13.2 Unchanged items
--------------------

The ports and the edge of each pin (section 4.1), the clock and its two
trees (section 5), the port budgets, drivers and loads (section 6), the
reset (section 7) and the four scan chains with their scan_in and scan_out
edges (section 8) are those of release 1.0. The hand-off SDCs are written
in the same way, and count the budgets from the derivative's own mean clock
arrival. The pins lie within the lower strip, and the placer orders them
along each edge afresh for every layout, so their positions must be taken
from the derivative's LEF. The estimates of section 11 hold for the
derivative in the same way.

13.3 Figures of the views
-------------------------

The figures of the derivative's views and sign-off runs are listed below.

====================================  ===============================  ========================
Figure                                Value                            Source
====================================  ===============================  ========================
signal pin span, west edge (y)        68.08 to 97.26 um, 139 pins      view LEF
signal pin span, east edge (y)        46.38 to 97.16 um, 136 pins      view LEF
supply straps, span (y)               1.07 to 142.57 um                view LEF
mean clock arrival, SS / TT / FF      534.8 / 390.9 / 307.7 ps         sign-off clocks check
port skew, SS                         21.6 ps, window 37.0 ps          sign-off clocks check
clock-pin slew, TT                    43.9 ps, limit 60 ps             sign-off clocks check
neighbouring-tile skew, SS / TT / FF  4.7 / 6.8 / 7.8 ps, limit 15 ps          make top-check-tile-skew
worst hold, SS / TT / FF              +31.0 / +19.1 / +8.1 ps          sign-off slack check
flat timing, setup SS / hold FF       +9.59 ps (flops) / +10.77 ps     make flat-timing
strip against tiles' registers, SS    -0.4 ps flat, -3.2 ps views      make flat-timing, ECO
static drop, top, VSS / VDD           2.30% / 1.27%, limit 2.6%        sign-off ir check
power, workload, TT                   314.7 mW (estimate)              sign-off power check
mutants, all / control                21 of 30 (open) / 19 of 20       sign-off mutants check
====================================  ===============================  ========================

The figures come from the release 1.2 build (record "Release 1.2 Sign-Off").
Since release 1.2 the derivative is judged on its own locked limits, which
give the power for fakeram_256x64 alone, so power and the static drop come
from its own sign-off run. Release 1.1 took them from a stand-in
configuration (pst_top_split_power), which release 1.2 removed. The clock
figures changed in release 1.2 with the balance on routed wires and one
SRAM clock pin a leaf (record "Derivative Clock Balance"): the strip's
registers are now clocked within a few ps of the tiles' registers at SS,
and the hand-off SDCs count the port budgets from the new mean arrival.

The chains hold 59,593 flops, the strip's 8,489 and 3,194 in each tile.
They are stitched by place as in section 8, so their lengths and inversions
must be taken from the chain map of the derivative's hand-off. The lengths
are listed below.

=======  ==========  ===========  ========================
Chain    scan_in     scan_out     Length
=======  ==========  ===========  ========================
0        west        west         14,856
1        west        west         14,230
2        east        east         13,868
3        east        east         16,639
=======  ==========  ===========  ========================

13.4 Power by Class
-------------------

The power of both configurations on the same workload (the bench's workload
run, 11,680 ns at 0.74 ns, TT) is listed below by class and by unit, from
the power reports of the release 1.2 build's sign-off runs (make
power-classes, which reads each run's power figures, its instance list and
the instances that its power check counts as the clock network). Both count
each tile at its own run's 9.556 mW. Every row that includes the SRAMs is an
estimate: their Liberty power is the fakeram view's, and the limits add
4 mW to each SRAM on top of it.

======================================  ===========  ==========  ==========
Class (mW)                              release 1.0  derivative  difference
======================================  ===========  ==========  ==========
SRAMs, Liberty power (estimate)         37.64        67.75       30.11
SRAMs, power.macro_mw added (estimate)  40.00        72.00       32.00
tiles, from the tile's run              152.90       152.90      0.00
clock network                           7.21         7.09        -0.12
registers                               13.65        13.80       0.15
combinational                           1.25         1.14        -0.11
total (estimate)                        252.65       314.68      62.04
of which leakage                        1.31         2.34        1.04
SRAMs / tiles                           10 / 16      18 / 16
workload (ns)                           11680        11680
======================================  ===========  ==========  ==========

===================  ===========  ==========  ==========
Cells by unit (mW)   release 1.0  derivative  difference
===================  ===========  ==========  ==========
u_broadcast          0.90         0.89        -0.01
u_decide             1.81         1.83        0.02
u_egress             0.41         0.42        0.01
u_feeder             3.79         3.83        0.05
u_ingress            2.99         3.07        0.08
u_reduce             3.28         3.30        0.02
u_stream_buffer      0.44         0.43        -0.01
clock network        7.21         7.09        -0.12
no unit in the name  1.27         1.16        -0.11
cells, total         22.10        22.03       -0.07
===================  ===========  ==========  ==========

The derivative's 62 mW more than release 1.0 are all in the SRAMs. Eight
more SRAMs at the limits' 4 mW make 32 mW. The other 30 mW are the eight
more SRAMs' own Liberty power: each fakeram reads 3.76 mW, of which 3.63 mW
is the 1.345 pJ that its view charges to each edge of its clk pin at
1.35 GHz, whatever ce_in does, and 0.13 mW leakage. A 64-bit half costs as
much as a 128-bit macro under this view, so two halves a bank cost twice
one. The clock network, the registers and the combinational cells differ by
less than 0.2 mW each, and the pair copies in the ingress by less than 0.1
mW, so neither the copies nor the clock tree to the halves is a defect: the
30 mW is the derivative's cost under these views. Gating the SRAMs' clocks
by their enables would lower both configurations' figures under this view;
it changes release 1.0's RTL and was not made. Tiles' power, 152.9 mW, is
the same in both.

14 Speed Grade pst_top_split_1500
=================================

The speed grade pst_top_split_1500 is the derivative of section 13 closed at
1.5 GHz (666.7 ps) on its own tile, pst_tile_1500 (LEYTE-PST Design Plan,
section 11). Its module is pst_top and its tile's module pst_tile, as
before, and ``make handoff`` writes their views to
build/handoff/pst_top_split_1500 and build/handoff/pst_tile_1500 under the
same file names. A chip must take every view of an instance, and of the
tiles inside it, from the grade's folders.

14.1 Differences
----------------

The outline, pins and their edges, SRAMs, bump positions and counts, port
budgets in absolute terms, reset and scan chains are the derivative's. The
items that differ for chip integration are listed below.

=========================  ===============================  ===============================
Item                       pst_top_split                    pst_top_split_1500
=========================  ===============================  ===============================
functional clock           1.35 GHz, 740.7 ps               1.5 GHz, 666.7 ps
clock trees                LVT trunk, RVT register tree     LVT on both sides, tile too
                           and tile tree
M8 and M9 strap pitch      6.25 um                          5.556 um (50/9), 1.6 um wide
VSS feed points a bump     two straps                       three straps
SLVT                       none at the top                  logic cells and drivers only
hand-off folders           pst_top_split, pst_tile          pst_top_split_1500,
                                                            pst_tile_1500
=========================  ===============================  ===============================

14.2 Figures of the views
-------------------------

The figures of the grade's sign-off runs and checks are listed below.

====================================  ===============================  ========================
Figure                                Value                            Source
====================================  ===============================  ========================
mean clock arrival, SS / TT / FF      449.9 / 339.9 / 277.4 ps         sign-off clocks check
port skew, SS                         32.9 ps, window 33.3 ps          sign-off clocks check
clock-pin slew, TT                    46.6 ps, limit 60 ps             sign-off clocks check
neighbouring-tile skew, SS / TT / FF  4.3 / 6.5 / 7.6 ps, limit 15 ps  make top-check-tile-skew
worst hold, SS / TT / FF              +13.8 / +6.4 / +3.7 ps           sign-off slack check
flat timing, setup SS / hold FF       +13.31 ps (flops) / +9.61 ps     make flat-timing
strip against tiles, SS / TT / FF     -6.3 / -5.8 / -6.5 ps            make flat-timing
static drop, top, VSS / VDD           1.77% / 1.39%, limit 2.6%        sign-off ir check
power, workload, TT                   338.7 mW (estimate)              sign-off power check
tile clock arrival, SS                158.4 ps                         tile sign-off
tile hold, SS / FF                    +35.7 / +10.1 ps                 tile sign-off
tile power, IR drop                   10.48 mW, 0.32%                  tile sign-off
====================================  ===============================  ========================

The figures come from the release 1.3 build (record "Release 1.3
Sign-Off"). The grade's port skew lies 0.4 ps inside its window, set by the
scan-input lockup latch scan_lockup_in_1, and its worst hold at FF is an
input hold path from m_axis_tready, so a chip's hold margin at m_axis_tready
is that of the port budgets' minimum delay of 0 ps and no more. The
grade's stand-alone functional SS SDC of release 1.3 read the worst output
setup at -4.45 ps, where the working SDC in OpenSTA reads +57.35 ps and
flat timing +66.79 ps, for the reason given in section 2.2. The reissued
SDC reads +57.59 ps, and the outputs meet their budget in sign-off.

15 SRAM Clock Gating ECO pst_top_split_eco
==========================================

The configuration pst_top_split_eco is the derivative of section 13 with
the clock of each of its eighteen SRAMs gated by that SRAM's own enable,
made as a functional ECO on the derivative's routed database (LEYTE-PST
Design Plan, section 12). Its module is pst_top and its tile the released
pst_tile. ``make handoff`` writes its views to
build/handoff/pst_top_split_eco under the same file names, and the tile's
views come from build/handoff/pst_tile. A chip must take every view of an
instance from one of these folders.

15.1 Differences
----------------

The items in which the ECO differs from the derivative for chip
integration are listed below.

=========================  ===============================  ===============================
Item                       pst_top_split                    pst_top_split_eco
=========================  ===============================  ===============================
SRAM clock                 from a leaf of the strip's       through one clock gate a SRAM,
                           register tree                    enabled by its ce_in, test
                                                            enable low
cells added                                                 18 clock gates, 18 TIELOx1, 12
                                                            drivers of the gates' clocks,
                                                            18 hold buffers
cells resized                                               18 SRAM leaf buffers
SRAM clock at SS           553.3 to 573.4 ps                554.1 to 573.1 ps
SRAM clock-pin slew, TT    27.7 to 38.4 ps                  23.6 to 44.8 ps, limit 60 ps
power, workload, TT        314.9 mW (estimate)              249.4 mW (estimate), goal
                                                            250.0 mW
hand-off folder            build/handoff/pst_top_split      build/handoff/pst_top_split_eco
=========================  ===============================  ===============================

The SRAM clock figures come from ``make eco-clock-report``, which times the
start and the ECO on their extracted wires at SS, TT and FF. The hand-off
views of the ECO (GDS, LEF, Liberty, netlist, SPEF, SDCs and chain map)
are issued anew from its own routed database, so a chip that moves from
the derivative to the ECO must take all of them again.

15.2 Unchanged items
--------------------

No port, pin, pin position, outline or placement changes. The sign-off's
frozen check compares the ECO's layout with the derivative's routed DEF
and keeps ports, pins, pin order, outline and the place of every start
cell, and the ECO moves and removes none. The outline of 568.296 x
143.640 um, the bumps and feed points, the clock port, the port budgets,
the reset and the four scan chains' ports are those of section 13. The
released configurations keep their RTL, netlists, routed databases,
sign-off verdicts and figures, and their views.

15.3 Figures of the views
-------------------------

The figures of the ECO's whole sign-off run in release 1.6, with the
released tile judged by its own run in the same build, are listed below
(record "SRAM Clock Gating ECO", section 6.4).

====================================  =======================================  ========================
Figure                                Value                                    Source
====================================  =======================================  ========================
mean clock arrival, SS / TT / FF      523.9 / 383.4 / 302.4 ps                 sign-off clocks check
port skew, SS                         21.6 ps, window 37.0 ps                  sign-off clocks check
clock-pin slew, TT                    32.8 ps, limit 60 ps                     sign-off clocks check
SRAM clock-pin slew, TT               23.6 to 44.8 ps, limit 60 ps             make eco-clock-report
worst hold, SS / TT / FF              +24.2 / +11.8 / +2.7 ps                  sign-off slack check
power, workload, TT                   249.4 mW (estimate), goal 250.0 mW       sign-off power check,
                                                                               tile judged
static drop, top, VSS / VDD           2.20% / 1.25%, limit 2.6% (estimate)     sign-off ir check, tile
                                                                               judged
neighbouring-tile skew, SS / TT / FF  7.2 / 9.7 / 11.1 ps, limit 15 ps         make top-check-tile-skew
flat timing, setup SS / hold FF       +5.37 ps (SRAM inputs +80.32) / +4.18    make flat-timing
====================================  =======================================  ========================

The run's verdict was SIGNOFF OPEN with one open item, the mutants: 21 of
30 caught and 19 of 20 control mutants, as on the derivative, whose
survivors it shares. The frozen check kept every item with no exception.
The power rests on the fakeram view, which charges nothing for a gated
clock edge, so a real macro saves less than it shows.
