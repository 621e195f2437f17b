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

The figures below are those of one layout: run 19 of LEYTE-PST Runs, judged
as run C of the record "Top Sign-Off Runs", with the tile of run 16 (record
"Tile Sign-Off Run", section 4). The views were written from the same
databases. Each table names the run or file that a figure comes from, so
that the figures can be taken again from a later layout. The block is not
signed off, and the items still open are listed in section 12.

2 Views
=======

The views that ``make handoff`` collects in build/handoff/ are listed below.
Every view is built from the committed sources, and none is committed.

======================  ==================================================  =======================
View                    Level                                               Built by
======================  ==================================================  =======================
GDS                     pst_tile, pst_top (tiles and SRAMs merged)          make tile, make top
LEF abstract            pst_tile, pst_top                                   make tile, make top-views
Liberty SS, TT, FF      pst_tile, pst_top, one session each corner          make tile, make top-views
netlist                 pst_tile, pst_top                                   make tile, make top-views
SPEF                    pst_tile, pst_top                                   make tile, make top-views
SDC                     constraints/pst_tile.sdc, constraints/pst_top.sdc   committed
======================  ==================================================  =======================

The SRAMs are the kit's fakeram_256x128 and fakeram_256x64. They have
abstract views and a typical-only timing model, so every figure that rests on
them is an estimate (section 11).

The top's Liberty views of run 19 must not be used for timing yet. The
sessions that wrote them report that the timer saw no wires, because the
extraction was not passed to it, so every arc leaves out the wires. From clk
to m_axis_tlast the views give 491.5, 338.9 and 252.3 ps at SS, TT and FF
(0 ps slew, 0 fF), where OpenSTA on the routed netlist and the views' SPEF
gives 796.9, 558.2 and 422.3 ps, about 12 ps of it the clock driver (record
"Integration Figures of Run 19", section 4). The view's clk capacitance is
the pin of the first clock buffer alone. The tile's views are written from
the extraction and match flat timing within 0.7 ps (record "Flat Timing of
the Top", section 4.5). Until the top's views are written again, the figures
of sections 5 and 6 that come from the sign-off run are the ones to use.

3 Outline and Orientation
=========================

The outline in the LEF is listed below.

======================  ==========================  ==================================
Item                    Value                       Source
======================  ==========================  ==================================
size                    568.296 x 185.76 um         LEF SIZE, top views of run 19
area                    105,567 um2                 top sign-off, run C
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
of the top views of run 19 gives them.

=====  ==================================  =====  ==================  ================
Edge   Pins                                Count  Span (um)           Layer
=====  ==================================  =====  ==================  ================
west   s_axis_tdata[127:0]                 128    90.912 to 127.992   M4
west   s_axis_tvalid, s_axis_tready,       4      94.080 to 95.736    M4
       s_axis_tlast, s_axis_tuser[0]
west   clk                                 1      92.064 to 92.088    M4
west   scan_en                             1      92.832 to 92.856    M4
west   rst_n                               1      93.984 to 94.008    M4
west   scan_out[0]                         1      87.840 to 87.864    M4
west   scan_out[1]                         1      93.792 to 93.816    M4
west   scan_in[1:0]                        2      46.464 to 46.584    M4
east   m_axis_tdata[127:0]                 128    83.328 to 103.896   M4
east   m_axis_tuser[0], m_axis_tvalid,     4      93.312 to 94.200    M4
       m_axis_tready, m_axis_tlast
east   scan_out[3:2]                       2      86.976 to 87.192    M4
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
M6. Its pins are listed below, from the tile's LEF of run 16.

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

clk enters on the west edge and is balanced inside the block, over 8,430
clock pins. The sign-off driver of the clk pin is BUFx4_ASAP7_75t_R, and the
pin accepts at most 320 ps of slew. The port budgets of section 6 count from
the clock arrival at one register of the strip, the one nearest the mean
arrival of the strip's registers (the reference register). A chip register
that launches into the block or captures from it is therefore timed as if it
were clocked at that arrival, which is the insertion delay that the chip's
tree must match. The figures are listed below.

========================================  =======  =======  =======  ===========================
Figure                                    SS       TT       FF       Source
========================================  =======  =======  =======  ===========================
clk pin, first clock buffer (fF)          2.176    2.343    2.602    Liberty, top views
clk wire to the first buffer (fF)         0.106    0.106    0.106    SPEF, top views
reference register, late arrival (ps)     610.7    434.9    335.2    make clock-reference
reference register, early arrival (ps)    532.9    380.8    292.9    make clock-reference
mean arrival, 411 port registers (ps)     575.1    412.0    318.4    top sign-off, run C
worst port register from that mean (ps)   32.4     23.1     18.5     top sign-off, run C
clock slew, worst pin (ps)                         45.9              top sign-off, run C
========================================  =======  =======  =======  ===========================

The reference arrivals come from ``make clock-reference``, which times the
routed top in OpenSTA on the SPEF of its views and the tiles' Liberty views,
with the BUFx4_ASAP7_75t_R driver and 5% derate (record "Integration
Figures of Run 19", section 4). The reference register is
u_feeder.cycle_count[0] at SS, u_ingress.prev_windows[303] at TT and
u_ingress.entry_readback[10] at FF, and it can change with every layout.
The same session gives -8.3 ps on s_axis_tvalid at SS, where the sign-off
run gives -6.7 ps. The port registers lie within 37.0 ps of their mean (5% of
the period) at every corner, which is the skew that the block leaves at its
ports, and their timing against the reference is part of the block's own
slack. The min and max clock tree path arcs of the top's Liberty views (297
to 413 ps at SS, rising, at 0 ps slew) come from the views without wires of
section 2 and do not give the insertion delay.

The clock skew between neighbouring tiles, which is inside the block, is
15.2 ps at SS between tiles 3 and 4, against the 15 ps of the Design Plan,
section 7.1 (record "Project Checks on Damaged Inputs", section 9). It is
listed in section 12.

6 Port Budgets
==============

The constraints give every port a maximum delay outside the block, counted
from the clock arrival of the reference register of section 5 (its late
arrival for setup and its early arrival for hold), with 22 ps (setup) and
8 ps (hold) of clock uncertainty and 5% early and late derate. Every
minimum delay is 0 ps. The budgets, drivers and loads are listed below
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
run C of the top sign-off is listed below.

======================  ======  ===============  ===============================================
Check, functional mode  Corner  Slack            Path
======================  ======  ===============  ===============================================
input setup             SS      -6.7 ps (open)   s_axis_tvalid to u_stream_buffer.in_ready
output setup            SS      +79.9 ps         u_stream_buffer.in_ready to s_axis_tready
input hold              FF      +8.6 ps          m_axis_tready to u_egress.m_axis_tvalid
output hold             FF      +46.9 ps         u_egress.m_axis_tdata[123] to scan_out[3]
======================  ======  ===============  ===============================================

Until the miss on s_axis_tvalid is closed, that path meets at SS only if
s_axis_tvalid arrives 11.6 ps inside its budget, at 318.4 ps, which is the
miss of the flat timing (section 12). Every other port meets its budget.

7 Reset
=======

rst_n enters on the west edge with the subread stream and is registered
there. It must be held low for at least 8 cycles (LEYTE-PST Interface
Specification, section 11). The behaviour at the ports is listed below.

=============================================  ==============================  ==========================
Event                                          Cycle                           Source
=============================================  ==============================  ==========================
s_axis_tready low                              from the second cycle of reset  specification, section 11
m_axis_tvalid low                              from the third cycle of reset   specification, section 11
s_axis_tready first high, bench                15th rising edge with rst_n     top sign-off, run C, all
                                               high                            16 resets of the 12 runs
s_axis_tready first high, from X               cycle 15 after reset            make check-xstate, RTL and
                                                                               run 19 netlists
s_axis_tready first high, limit                16 cycles after rst_n rises     specification, section 11
=============================================  ==============================  ==========================

The four-state check and its rules are described in the record "Link Depth
and Four-State Reset Runs", section 2, and its result on run 19 in "Integration
Figures of Run 19", section 3. Reset lengths from 2 to 7 cycles also gave
known and correct outputs on an earlier layout, but only 8 cycles or more are
specified.

8 Scan
======

scan_en = 1 selects shift in every register of the block, the tiles' own
included, and opens every clock gate. The block has four chains, from
scan_in[k] to scan_out[k]. Each enters through a lockup latch, passes both
chains of four tiles, leaves them through a second lockup latch and ends in
the strip's own flops. ASAP7's scan flop has only an inverting output, so a
chain with an odd number of inversions delivers its data inverted. The
chains of the routed top of run 19 are listed below, as ``make
scan-shift-top`` traced and shifted them (record "Integration Figures of Run
19", section 2).

=======  ==========  ===========  =======  ========  ==============
Chain    scan_in     scan_out     Length   Inverted  Lockup latches
=======  ==========  ===========  =======  ========  ==============
0        west        west         14,106   no        2
1        west        west         15,671   yes       2
2        east        east         14,755   yes       2
3        east        east         14,968   no        2
=======  ==========  ===========  =======  ========  ==============

The chains are stitched by place after placement, so their lengths and
inversions change with every layout and must be taken from the final one.
The chains hold 59,500 flops, the strip's 8,396 and 3,194 in each tile.
Shift is timed at 200 MHz (5 ns). The shift mode of run C of the top sign-off
meets setup by +203.8 ps at SS and hold by +20.4, +14.5 and +8.6 ps at SS, TT
and FF. A full load of the longest chain takes 15,671 shift cycles, 78.4 us at
200 MHz. No chain map for the netlist's users is written yet.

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
static drop, top, VDD               1.23% (8.59 mV), limit 2.6%      top sign-off, run C
static drop, top, VSS               2.04% (14.3 mV), limit 2.6%      top sign-off, run C
static drop, tile, VDD              0.26% (1.84 mV), limit 0.4%      tile sign-off, second run
static drop, tile, VSS              0.29% (2.05 mV), limit 0.4%      tile sign-off, second run
power, workload, TT                 252.7 mW                         top sign-off, run C
energy of the workload run          2,952 nJ in 11,680 ns            top sign-off, run C
one tile, same workload             9.556 mW                         tile sign-off, second run
==================================  ===============================  ================================

The drop is static, with the supplies ideal at the bump points, and both
worst points lie in the tiles of the south row (gen_tile[14] and
gen_tile[15]). The worst rail, VSS, adds up to 2.33% of the two levels
against 3%. The power is that of the bench's workload run (test=workload,
seed 1) at 1.35 GHz, with activity from a simulation without cell delays, so
glitch power is left out. Of the 252.7 mW, the sixteen tiles take 152.9 mW,
the ten SRAMs 77.6 mW and the strip's cells 22.2 mW (record "Integration
Figures of Run 19", section 5). The SRAMs enter the total twice over, at 3.76 mW each
from their typical Liberty view and at the 4 mW each that the sign-off
configuration sets for them (power.macro_mw). With 4 mW an SRAM in place of
both, the block would take 215.1 mW.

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
run C of the top sign-off, its twelve runs passed on the RTL in Verilator
with 542 outputs compared (272 pass records and 270 readbacks), so the model
matched the RTL bit for bit on every output of those runs. The same twelve
runs passed on the synthesized and the routed netlists from four start
states (gate simulation check of the same run). The worked records of the
LEYTE-PST Interface Specification, section 5.1.1, come from the model by
``make record-examples``, which gave the same output in Verilator.

11 Estimates
============

The figures listed below rest on views or methods that are not of sign-off
quality, and are estimates.

==================================  ==================================================================
Figure                              Reason
==================================  ==================================================================
timing through the SRAMs            typical-only SRAM views, derated 10% each way at every corner
power and IR drop                   SRAMs at their typical view and at 4 mW each (section 9), and
                                    activity from a simulation without cell delays
DRC of the top                      SRAMs taken as their LEF pins without layout, and the deck run on
                                    217 of the die's 1,083 windows in run C
LVS                                 no LVS deck in the kit, so metal and vias were traced to the pins
                                    of the cells, SRAMs and tiles, and no device was extracted
top Liberty views                   written without wires (section 2)
==================================  ==================================================================

12 Open Items
=============

The items still open are listed below as signoff/pending states them.

==============================  ================================================================
Item                            Figure
==============================  ================================================================
floorplan aspect                3.06:1 against about 4:1. Turned window-store SRAMs left 602
                                router violations in the pin-access trial, so the strip stands
                                upright at 95 um.
mutants (top sign-off)          22 of 30 caught (26 needed) and 19 of 20 control. The eight
                                survivors are argued unreachable from legal inputs (record "Top
                                Mutant Runs"), not proven.
setup slack (top sign-off)      -6.7 ps at SS in functional mode on one input path
                                (s_axis_tvalid to u_stream_buffer.in_ready), whose register is
                                clocked early of the port reference. The ECO stage could not
                                close it by sizing.
tile skew                       15.2 ps between the clk pins of tiles 3 and 4 at SS against the
                                plan's 15 ps (TT 12.3, FF 11.4 ps). The chain crossings that this
                                budget covers meet setup and hold in flat timing.
flat timing                     setup -11.6 ps at SS in functional mode on the same input path,
                                timed flat in OpenSTA. Every other path of every mode and corner
                                meets.
==============================  ================================================================

Two further gaps are not among the sign-off items. The top's Liberty views
leave out the wires (section 2), and the scan chain map is not written
(section 8).
