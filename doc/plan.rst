.. ======================================================================
.. plan.rst : LEYTE-PST design plan and microarchitecture
.. ======================================================================

=====================================
LEYTE-PST Design Plan
=====================================

1 Design
========

LEYTE-PST is the subread orientation and pass stitcher of a long-read
sequencer's analysis ASIC. Its ports, formats and rules are given in the
LEYTE-PST Interface Specification. This plan gives the structure that
implements them, the floorplan, the clocking and the budgets. It closes at
1.35 GHz (740.7 ps) on ASAP7 at SS, 0.63 V, 100 C, with hold checked at SS and
FF.

The design has two levels. pst_tile holds CELLS_PER_TILE array cells (nine
in this design) and is hardened once and placed sixteen times. pst_top holds
the strip logic, ten SRAM macros and the sixteen tile instances.

2 Units
=======

The units and their places are listed below.

=================  =====  ==================================================================
Unit               Level  Function
=================  =====  ==================================================================
pst_stream_buffer  top    two-beat input buffer at the west pins, output-place reservation
pst_ingress        top    packet checks, header and configuration decode, well-valid vector,
                          admission, beat buffer
pst_window_store   top    eight pst_sram_256x128 banks
pst_config         top    configuration registers and counters
pst_feeder         top    batch launch, base streams into both chain ends, shadow fill
pst_broadcast      top    equal-latency pipeline of scoring values and array control
pst_reduce         top    merge of the sixteen tile results of each alignment
pst_decide         top    in-order packet queue, decision, chain state (two pst_sram_256x64)
pst_egress         top    m_axis output register
pst_tile           tile   CELLS_PER_TILE pst_cell, pst_tile_reduce, receive and clone registers
pst_cell           tile   one band diagonal for four interleaved alignments
pst_tile_reduce    tile   running best end cell of each alignment
pst_sram_256x128   top    wrapper of fakeram_256x128
pst_sram_256x64    top    wrapper of fakeram_256x64
pst_clock_gate     both   wrapper of ICGx1_ASAP7_75t_R
=================  =====  ==================================================================

3 Alignment Array
=================

3.1 Cells and diagonals
-----------------------

The array is a chain of N = 16 x CELLS_PER_TILE cells, p = 0 to N-1, from
tile 0's west edge to tile 15's east edge. Cell p computes diagonal
d = p - N/2 of every alignment. With CELLS_PER_TILE = 9 the array has
N = 144 cells and covers diagonals -72 to 71. At anti-diagonal step k = i + j
a cell computes the point (i, j) = ((k - d)/2, (k + d)/2) when both lie in
0 to 127, which happens on every second step.

A batch runs steps 0 to 255 in 1,024 cycles. Step 0 takes its bases from the
shadow registers (section 3.5), step 254 computes (127, 127) and step 255
drains the pipeline.

3.2 Four-cycle step
-------------------

A step takes four cycles, one for each alignment. Cycle c of a batch has step
k = c / 4 and phase c mod 4. Every cell has four register stages, and each
stage holds one alignment. In a cycle of phase a, stage 1 of every cell takes
alignment a; stage 2 holds alignment a-1, stage 3 a-2 and stage 4 a-3 (mod 4)
until the edge.

==========  ==========================================================================
Stage       Logic ahead of the stage's registers
==========  ==========================================================================
1 (hop)     link wires from the neighbours' stage 4 (or the chain-end inputs);
            boundary forcing of section 3.4; base-pair score select; swap select
2           five saturating sums: H_left - gap_open, E_left - gap_extend,
            H_up - gap_open, F_up - gap_extend, H_diag + s
3           two-way maxima E and F
4           three-way maximum with its tie order, and the move code
==========  ==========================================================================

The stage 4 registers are the cell's outputs: H and E go east, H and F go
west, and H also returns to the cell's own stage 1 as the diagonal term of the
step after next. A cell that does not compute in a step passes its stage 1
value of H through the stages unchanged, so H always holds the cell's last
computed value. Stage 1 therefore sees, in one cycle, the stage 4 outputs of
its neighbours and itself for the same alignment at the previous step. There
are exactly four registers from a cell's inputs to its neighbours' inputs,
including every tile crossing. The stage registers are named ``stage1_`` to
``stage4_`` so that a script can group timing endpoints by stage.

3.3 Bases
---------

Each base travels with the link as a 5-bit field: [1:0] base, [2] last,
[3] first, [4] valid. Query bases move one cell east per step and reference
bases one cell west. q[i] and r[j] meet in cell j - i at step i + j, so a cell
computes exactly when stage 1 holds a valid query base and a valid reference
base. A cell whose query or reference base has the last flag is at its end cell.

3.4 Boundary forcing
--------------------

In stage 1 a valid first query base forces H_up to 0 and F_up to MIN; a valid
first reference base forces H_left to 0 and E_left to MIN; either forces the
diagonal term to 0. The chain ends are driven by the feeder at MIN for H, E
and F, which is the value outside the band. No value of an earlier batch can
reach a computed point, and batches carry no tag.

3.5 Shadow chain and swap
-------------------------

Step 0 of a batch needs q[0] to q[N/4] in cells N/2, N/2-2, ..., 0 and r[0] to
r[N/4-1] in cells N/2, N/2+2, ..., N-2. Every cell has a query and a reference
shadow register of 10 bits each: [7:0] the bases of A0 to A3 (A0 in [1:0]),
[8] first, [9] valid. The two shadow registers form chains that shift one cell
per cycle (query east, reference west) in each cycle in which the broadcast
shift strobe is set. The feeder pushes N/2 + 1 entries into each chain while
the previous batch runs, or while the array is idle. Step 0 is the swap step.
In every cycle of it stage 1 takes its bases from the shadow registers, field
a of each for phase a, in place of the link. From step 1 on the feeder streams
the remaining bases into cell 0 and cell N-1 at the step rate.

=============  =========================================  =================================
Stream         Into the shadow chain                      Streamed at the chain end
=============  =========================================  =================================
query          q[i], i = 0 to N/4, cell N/2 - 2i          q[i] at step 2i - N/2
reference      r[j], j = 0 to N/4 - 1, cell N/2 + 2j      r[j] at step 2j - N/2 + 1
=============  =========================================  =================================

3.6 End cells and tile reduction
--------------------------------

pst_tile_reduce takes the stage 4 outputs of its cells. In a cycle of phase a
the stage 4 registers hold alignment a of the step before. At most one cell of
a tile is at its end cell in any step, because the cells of a tile have
distinct values of \|d\|. The reduce keeps one running best for each alignment,
ordered by higher score, then lower move code, then the column and row rule of
the interface specification. During step 255 it sends the result of alignment
a on the ``result_`` ports in the cycle after phase a, and clears that
running best.

3.7 Batch rate
--------------

A new batch can start in the cycle after the last cycle of step 255, once
its shadow fill is complete, so a stream of aligned subreads is taken at one
subread per 1,024 cycles. The testbench figures of the LEYTE-PST Interface Specification,
section 10, are listed below with their limits.

==================  ============  ============
Figure              Measured      Limit
==================  ============  ============
cycles_per_subread  1,024         1,024
latency_cycles      1,176         1,250
==================  ============  ============

4 Tile Interface
================

All tile inputs are registered at the tile edge, except the chain links of
stage 1. The broadcast and reset inputs pass a receive register and a clone
register, so a value at a ``bcast_`` pin in cycle t acts on the cells in
cycle t + 2. No clone drives more than 32 sinks.

The tile ports are listed below (C = CELLS_PER_TILE).

======================  =====  =====  ======================================================
Port                    Dir    Width  Function
======================  =====  =====  ======================================================
clk                     in     1      clock
rst_n                   in     1      reset from the top's reset tree
scan_en                 in     1      scan shift enable; also opens every cell clock gate
scan_in                 in     2      scan chain inputs
scan_out                out    2      scan chain outputs
west_q_in               in     5      query base from the west neighbour's stage 4
west_h_in               in     16     H from the west neighbour
west_e_in               in     16     E from the west neighbour
west_shadow_q_in        in     10     query shadow chain in
west_r_out              out    5      reference base to the west neighbour
west_h_out              out    16     H to the west neighbour
west_f_out              out    16     F to the west neighbour
west_shadow_r_out       out    10     reference shadow chain out
east_r_in               in     5      reference base from the east neighbour
east_h_in               in     16     H from the east neighbour
east_f_in               in     16     F from the east neighbour
east_shadow_r_in        in     10     reference shadow chain in
east_q_out              out    5      query base to the east neighbour
east_h_out              out    16     H to the east neighbour
east_e_out              out    16     E to the east neighbour
east_shadow_q_out       out    10     query shadow chain out
bcast_run               in     1      cell clock gates open (array running)
bcast_swap              in     1      step 0: stage 1 takes bases from the shadow registers
bcast_drain             in     1      step 255: results leave the tile
bcast_shift             in     1      shadow chains shift
bcast_phase             in     2      alignment entering stage 1
bcast_match             in     4      score of a match
bcast_mismatch          in     4      penalty of a mismatch
bcast_gap_open          in     4      gap-open penalty
bcast_gap_extend        in     4      gap-extend penalty
result_valid            out    1      one cycle for each alignment during drain
result_alignment        out    2      alignment of the result
result_score            out    16     best end-cell score of the tile
result_move             out    2      move into that end cell
result_cell             out    4      index of that cell in the tile, 0 at the west edge
======================  =====  =====  ======================================================

The chain links carry the same meaning at the top's chain ends: the feeder
drives tile 0's west inputs and tile 15's east inputs, with H, E and F at MIN.
The shadow outputs at the far ends (tile 15's east_shadow_q_out and tile 0's
west_shadow_r_out) are not used.

5 Clocking and Reset
====================

Each cell has one clock gate for its four stages and one for its two shadow
registers. The stage gate is enabled by bcast_run, the shadow gate by
bcast_shift, and both by the tile's reset clone; scan_en drives the gates'
test enable. The gate's enable in cycle t lets through the edge at the end of
cycle t.

The top's clock has two parts, both from the clk pin on the west edge. The
tiles get matched branches of their own. The north and south tile of a
column have their clk pins at one x, so one buffer in the strip, midway
between the two pins, drives both over equal wire. The eight column buffers
are joined in pairs by a tree whose forks lie where both arms are equally
long, with repeaters at most 150 um apart. Tiles 7 and 8, the east turn,
share one column buffer, and tiles 3 and 4 (11 and 12) share only the root.
The strip's registers and the ten SRAMs are on a tree of their own, built
by the tree builder without the tiles. Delay stages at its root set its mean
arrival equal to the tiles' clk arrival plus the tile's internal insertion
delay, so the strip's port registers sit at the arrival of the tiles'
registers. The internal delay is the midpoint of the clk pin's minimum and
maximum clock tree path in the tile's timing view (about 210 ps at SS).
After routing, each fork of the tile branches is trimmed on extracted wires
at SS, by giving the first buffer on the earlier side the size that brings
both sides closest.

The structure's targets are listed below.

===============================  ==========  ==========================================
Figure                           Target      Basis
===============================  ==========  ==========================================
skew between neighbouring tiles  15 ps       chain-port budget, section 7.1, at SS,
                                             TT and FF
unshared tile branches           250 ps      derate term of section 7.1
strip registers on port paths    37 ps       sign-off's port window (5% of the period)
                                             from the mean arrival
clock-pin slew                   60 ps       sign-off, at TT
===============================  ==========  ==========================================

rst_n is registered at the top's west edge and reaches every tile through the
broadcast pipeline of section 6.3, which has equal depth to every tile. Inside
the tile it passes the receive register and a clone register, which resets
the cells and opens their clock gates. The strip's units take it through the
west register and a second register each, and the egress's output valid,
skid flag and place_free through the west register alone. The input buffer
beside the west pins and the egress's port copy of its output valid take the
rst_n pin itself, so that s_axis_tready and m_axis_tvalid are low from the
second cycle of reset (Interface Specification, section 11). The port copy
stands near the east pins, so the pin's path to it crosses the die in one
cycle after the pin's 330 ps input delay. Its layout is described in
section 13.

6 Strip Units
=============

6.1 Packet path
---------------

A two-beat buffer (pst_stream_buffer) takes the s_axis beats into registers
beside the west pins, because the stream arrives 330 ps into the cycle. It
reserves a packet's output place when it takes the header (at most eight
places), and frees one when a beat leaves on m_axis or a packet turns out
malformed. pst_ingress takes one packet at a time from the buffer, reads the
header into a register, decodes it in the next cycle and then takes one of the
paths below.

* Configuration request: wait until the feeder reports that no subread waits
  to launch, apply it in pst_config, and push a readback entry into the
  decision queue.
* First-pass subread: accept the four window beats at once.
* Aligned subread: wait for the feeder's admission signal, pulse admit, read
  the well's four words from the window store (prev head and tail), then
  accept the four window beats.

Window beats go into a 512-bit beat buffer. In the cycle after a good tlast
the four words are written to the store, the well-valid bit is set, s_axis
tready is low, a queue entry is pushed, and an aligned subread hands its four
windows and the current scoring values to the feeder (launch). A malformed
packet releases its place (and its admission, with admit_cancel) instead.

The window store holds word w (0 head low, 1 head high, 2 tail low, 3 tail
high) of well n in bank {w, n[0]} at address n[8:1].

6.2 Internal interfaces
-----------------------

The signals between the strip units are listed below. All are registered at
their source unless noted.

=========================  ===============  ========  ==================================================
Signal                     From, to         Width     Meaning
=========================  ===============  ========  ==================================================
admit_ready                feeder, ingress  1         the admission conditions of the interface hold
config_ready               feeder, ingress  1         no subread is waiting to launch
admit                      ingress, feeder  1         pulse: a subread is admitted; the feeder reserves
                                                      its staging slot
admit_cancel               ingress, feeder  1         pulse: the admitted subread was malformed
launch_valid               ingress, feeder  1         pulse: windows and scoring of the admitted subread
launch_windows             ingress, feeder  1024      {prev tail, prev head, new tail, new head},
                                                      256 bits each, base 0 in the low bits
launch_scoring             ingress, feeder  16        SCORING[15:0] at launch
entry_valid                ingress, decide  1         pulse: push a queue entry
entry_kind                 ingress, decide  2         0 first pass, 1 aligned, 2 readback
entry_well                 ingress, decide  9         well
entry_subread_id           ingress, decide  16        subread_id
entry_full_threshold       ingress, decide  16        FULL_THRESHOLD at acceptance
entry_partial_threshold    ingress, decide  16        PARTIAL_THRESHOLD at acceptance
entry_readback             ingress, decide  64        readback bits [63:0]
place_free                 egress, buffer   1         pulse: an output beat left on m_axis
place_release              ingress, buffer  1         pulse: a malformed packet gives back its place
batch_result_valid         reduce, decide   1         pulse: results of the oldest unread batch
batch_result               reduce, decide   4 x 26    per alignment a at [26a+25:26a]: score [15:0],
                                                      move [17:16], diagonal [25:18]
batch_result_taken         decide, feeder   1         pulse: the decision took a batch's results
=========================  ===============  ========  ==================================================

pst_reduce keeps up to two batch results. The feeder launches a batch only
while fewer than two batches are running or holding results, and counts
batch_result_taken to know it.

6.3 Array control
-----------------

The feeder's sequencer counts the cycles of a batch and drives the array
control (run, swap, drain, shift and phase) and the scoring values from its
own output registers. The top's broadcast pipeline adds three register levels
(root, four groups, one register per tile) and the tile adds two (receive and
clone). The sequencer therefore runs six cycles ahead of the cells it
controls. The register levels from the sequencer to the cells are listed
below.

===================  =====  ====================================================
Register             Level  Copies
===================  =====  ====================================================
feeder output        top    1
broadcast root       top    1
broadcast group      top    4, each for the four tiles of two floorplan columns
broadcast tile       top    16, one for each tile
receive              tile   1, at the tile edge
clone                tile   by fan-out, as section 4 limits it
===================  =====  ====================================================

7 Tile Port Budgets
===================

The tile is hardened once and timed alone, so its port delays stand for
everything outside it. All budgets count from the mean clock arrival at the
tile's registers, at SS, with the clock uncertainty of 22 ps (setup) and 8 ps
(hold) and the 5% early and late derate that every path carries. The period
is 740.7 ps, which leaves 718.7 ps for a path between two registers.

7.1 Chain crossing
------------------

A chain link runs from a stage 4 register of one tile to a stage 1 register
of its neighbour. The neighbour is the same hardened tile, so the launch part
of the crossing is this tile's own clock-to-pin time and the capture part its
own pin-to-register time. The longest crossing is the east turn between tile
7's east edge and tile 8's west edge. The terms of the crossing are listed
below.

====================  =======  ==========================================================
Term                  Value    Basis
====================  =======  ==========================================================
launch                280 ps   stage 4 register to an east or west output pin, with the
                               16 fF load of the turn
turn wire             20 ps    about 80 um: the 50 um strip, twice the 11 um pin band and
                               a jog; M4 and M6 at 20 and 12 ohm/um, 0.19 fF/um
unshared derate       25 ps    5% on each side of about 250 ps of the top's clock
                               branches that two tiles do not share
tile skew             15 ps    limit between the clock pins of neighbouring tiles, to be
                               met by the top's tree
capture               330 ps   input pin to a stage 1 register, setup included
====================  =======  ==========================================================

The terms add up to 670 ps, which leaves 48.7 ps in the crossing when both
sides just meet their parts. The derate on the tiles' own trees is not among
them, because the timer already charges it inside the tile: the input delay
counts from the late arrival at the reference register, and the capturing
register takes its early arrival. The input delay of a chain input is the launch
plus the three outside terms (340 ps), and the output delay of a chain output
is the capture plus the same terms (390 ps). A stage 1 register behind a
chain input therefore shows the slack of the whole crossing, less the error in
the launch estimate, and the stage balance can be read from the tile alone.
The true slack of the crossing is the slack at the inputs plus the slack at
the outputs, less 48.7 ps.

7.2 Broadcast, reset and result
-------------------------------

The ``bcast_`` and rst_n inputs and the ``result_`` outputs meet registers of
the top's broadcast pipeline and reduce, placed in the channel between the
tile rows. Inside the tile each of these ports meets a receive register or leaves
from a result register, so most of the period is given to the top. The terms
are listed below.

====================  =======  ==========================================================
Term                  Value    Basis
====================  =======  ==========================================================
top launch            60 ps    clock to output of the top's pipeline register
channel wire          200 ps   up to 300 um of buffered wire to the tile's south edge
top setup             25 ps    setup of the top's reduce register
margin                40 ps    unshared derate and tile skew, as in section 7.1
====================  =======  ==========================================================

7.3 Port delays
---------------

The port delays of the tile are listed below. Every minimum delay is 0 ps.
The skew and derate are carried once, on the maximum delays, so hold at a
crossing is judged at the capturing side with its own hold buffers. Inputs
are driven by BUFx4_ASAP7_75t_R, except when the timing views are written.

================================  ============  ============  ======
Ports                             Input delay   Output delay  Load
================================  ============  ============  ======
west_*_in, east_*_in              340 ps
west_*_out, east_*_out                          390 ps        16 fF
bcast_*, rst_n                    300 ps
result_*                                        265 ps        10 fF
scan_in, scan_out (functional)    300 ps        265 ps        10 fF
scan_in, scan_out (shift, 5 ns)   2000 ps       2000 ps       10 fF
================================  ============  ============  ======

scan_en is held at 0 in functional mode and at 1 in shift mode. In the layout
flow it is left free with a 300 ps input delay, so that repair sees the shift
paths and gives them hold buffers.

7.4 Outline and supply
----------------------

The tile's core is sized from its netlist, with every flop counted as its
scan twin and 4% added for taps, the clock tree and repair, at a utilization
of 72% and a width of 1.5 times the height. The resulting sizes at
CELLS_PER_TILE = 9 are listed below. The outline is within 2% of 3:2.

===========================  ===================
Item                         Value
===========================  ===================
cell area, scan flops        1,833 um2
core                         62.856 x 42.12 um
die (1.08 um margin)         65.016 x 44.28 um
placed utilization           71%
chain pin band               2.1 to 11.0 um
chain pin pitch              0.192 um a layer
M5 straps                    0.312 um, 2.16 um pitch
M6 straps and supply pins    0.288 um, 5.4 um pitch, from 13.1 um
===========================  ===================

The supply is fed at the M6 pins, and the tile's own share of the static
drop is 0.4%. Most of the drop lies in the M1 and M2 rails between the M5
straps, so the straps are wide and close. No M6 strap crosses the band of
chain pins, which use M6 too.

The routed tile is shown below (tile flow, final stage, drawn by ``make
doc-images``). The M6 supply straps run across it, the chain pins sit in a
band low on the west and east edges, and the broadcast, reset, clock and
result pins on the south edge.

.. image:: images/pst_tile.png
   :width: 60%

7.5 Check on the routed tile
----------------------------

The routed tile (CELLS_PER_TILE = 9) was timed with extracted parasitics in
functional mode at SS. The parts of the chain crossing it shows, as the timer
counts them (derate on the tile's own tree included), are listed below.

===========================  ==========  =========
Part                         Budget      Routed
===========================  ==========  =========
launch, clock to pin         280 ps      303 ps
capture, pin to register     330 ps      327 ps
slack at chain inputs                    52.1 ps
slack at chain outputs                   25.8 ps
true crossing slack                      29.2 ps
===========================  ==========  =========

The launch runs over its estimate, so the slack at the chain inputs is about
23 ps better than the crossing's own. The worst setup slack of each loop
stage in the same run is listed below.

=======  ==============  ==============
Stage    Placed          Routed
=======  ==============  ==============
1        96.9 ps         52.1 ps
2        34.7 ps         34.5 ps
3        136.8 ps        21.9 ps
4        52.1 ps         16.2 ps
=======  ==============  ==============

The four stages lie within 36 ps of one another after routing, against a
limit of 60 ps. Before the clock tree they spread by 102 ps, mostly because
stage 3 is short. The worst stage 1 endpoint is behind a chain input
(east_r_in to stage1_score).

8 Size and Floorplan
====================

8.1 Array size
--------------

The requirements allow CELLS_PER_TILE from 5 to 9 and estimate 18,000 cells
a tile. Synthesis with RVT and LVT cells gave the tile sizes below, scan flops
and clock gates included.

==============  ==============
CELLS_PER_TILE  Cells a tile
==============  ==============
8               9,228
9               10,278
==============  ==============

An array cell costs about 1,090 cells and the rest of the tile about 550.
No value from 5 to 9 can reach the estimate, and 9 is the value nearest it.
The design is not padded to meet the estimate. The planned sizes are
corrected to those below, in place of the earlier 320,000 placed cells.

===========================  ========================================
Item                         Placed cells
===========================  ========================================
tile                         about 10,600
strip logic                  about 22,000
block                        16 x 10,600 + 22,000, about 192,000
===========================  ========================================

8.2 Floorplan
-------------

The die holds two rows of eight tiles with the strip between them. Tiles 0
to 7 stand north of the strip at R0, west to east, and tiles 8 to 15 south of
it at R180, east to west. Both rows face the strip with their south edges,
and the chain turns at the east end. Both streams enter on the die's west and
east edges within the strip's height.

The strip's data path starts with the two-beat input buffer of section 6.1,
fenced beside the west pins in a band 24 um wide, west of the window store. The eight window-store banks stand upright in
four pairs at the west end of the strip. The even bank of a pair is at MY and
the odd bank at R0, and the 14 um channel between them holds both banks'
registers. The banks were not turned (R90), because a turned bank left 602
router violations at its pins against none upright (R6 Pin-Access Trial,
section 2). The two chain-state SRAMs stand at the east end, west of the
chain's turn, 1.08 um apart. Abutted, they left shorts between their edge
pins.

The main sizes are listed below.

===========================  ===========================
Item                         Value
===========================  ===========================
tile                         65.016 x 44.28 um
channel between tiles        5 um
strip height                 95.04 um
die                          568.3 x 185.8 um
aspect                       3.06:1
===========================  ===========================

The upright window store sets the strip at one bank (84 um) plus a band of
rows on each side. The die's aspect of 3.06:1 misses the 4:1 of the
requirements, and this remains open. A turned window store would need a
macro view whose obstruction leaves room for a via landing at each pin.

The turn wire of section 7.1 was budgeted for the 50 um strip of a turned
window store. The upright strip makes that wire about 45 um longer, and the
crossing at the turn is checked in the top's own timing.

8.3 Outlines at RTL freeze
--------------------------

The locked limits carry a goal on the die area of each level. The goals are
derived below.

===========  ==============  ==================================================
Level        Die area goal   Derivation
===========  ==============  ==================================================
pst_tile     2,960 um2       routed cell area of 1,961 um2 at the 72%
                             utilization of the requirements, plus the core
                             ring
pst_top      83,000 um2      about 4:1 over the two tile rows, 568 x 142 um,
                             with 3% for row rounding
===========  ==============  ==================================================

The tile meets its goal at 2,879 um2. The top misses its goal at 105,567 um2
while the window store stands upright, and the goal stays open with the
aspect until a turned window store is shown to route.

9 RTL Freeze
============

The RTL is frozen at commit 1aa92e2. After it, the top's layout and timing
checks, the scan shift, link depth and four-state checks, flat timing and
both equivalence proofs called for no change to the RTL. Every later change
to rtl/ must name its reason: a report, a review finding or a failing test.
The changes after the freeze are listed below.

========================  ==============================  ==========================================
Unit                      Change                          Reason
========================  ==============================  ==========================================
input buffer              next state computed for both    top sign-off timing report, functional
                          outcomes of a push from         mode at SS: setup -6.7 ps from
                          registered state, selected by   s_axis_tvalid to u_stream_buffer.in_ready,
                          s_axis_tvalid and s_axis_tlast  with five gates behind the pin
                          at the registers
window store and ingress  under PST_SPLIT_BANKS only,     the outline miss of release 1.0 (record
                          each bank two 256 x 64 halves   "Top Outline Attempts"), for the
                          and the store's enables, well   derivative of section 10 only
                          and read select copied once a
                          pair, with release 1.0's
                          elaboration unchanged
SRAM wrapper              in pst_sram_256x64, the         release 1.2's power by class (LEYTE-PST
                          macro's clock gated by the      Integration Notes, section 13.4): the
                          wrapper's enable with test      eighteen fakeram_256x64 take 67.75 mW of
                          enable low, by the patch        314.68 mW at TT, charged on every clock
                          eco/sram_clock_gate.patch on a  edge whatever ce_in does
                          copy of rtl/, for the ECO of
                          section 12 only
egress                    a port copy of the output       Interface Specification, sections 2 and
                          valid, which also takes the     11: m_axis_tvalid low from the second
                          rst_n pin and drives            cycle of reset, as AXI4-Stream asks,
                          m_axis_tvalid and m_axis_tlast  which the testbench's reset run and the
                          alone (section 13), in every    four-state reset check hold
                          configuration
========================  ==============================  ==========================================

10 Derivative with Split Window-Store Banks
===========================================

10.1 Reason
-----------

Release 1.0 stands its window store as eight upright fakeram_256x128 banks,
so the strip is one 84 um macro high and the die is 568.3 x 185.8 um
(3.06:1, 105,567 um2) against the aspect of about 4:1 and the 83,000 um2
goal of section 8.3. A turned fakeram_256x128 cannot be reached on M4 under
the kit's rules, and the kit has no lower macro of 256 x 128 bits (record
"Top Outline Attempts"). The analysis ASIC carries four instances of the
block, so area is its main cost (LEYTE-PST Integration Notes, section 1).

The derivative pst_top_split builds each window-store bank from two
fakeram_256x64 halves, which have the same width as a fakeram_256x128 and
half its height. It is a derivative only. It holds eighteen SRAMs where the
requirements name ten, which is a deviation of its own, and release 1.0
remains the configuration that meets that requirement.

10.2 Changes
------------

Two units change, and only under the define PST_SPLIT_BANKS. The define is
listed in the derivative's design description (designs/pst_top_split.json,
for the RTL and for the testbench), from which it reaches synthesis, the
testbench, equivalence and sign-off alike. The build setting
TOP_CONFIG=pst_top_split selects the derivative's build folder
(build/pst_top_split), its layout settings and its sign-off configuration.
Without it the build is release 1.0, whose synthesized netlist is byte for
byte that of the release build and whose routed DEF and netlist came out
identical. The changes are listed below.

=================  ==================================================================
Unit               Under PST_SPLIT_BANKS
=================  ==================================================================
pst_window_store   each bank two pst_sram_256x64 halves on the same clock, address,
                   chip enable and write enable, half 0 holding bits 63 to 0, and
                   one read-select register for each pair of halves (read_odd[p])
pst_ingress        eight copies of store_enable, store_write and the well (header
                   bits 8:0), one for each pair of halves
=================  ==================================================================

The logical store is that of section 6.1, eight banks of 256 x 128 with word
w of well n in bank {w, n[0]} at address n[8:1], and a read during a write
behaves as before. Synthesis gives the figures below.

===========  ===========  ===========
Figure       Release 1.0  Derivative
===========  ===========  ===========
cells        26,316       26,458
registers    8,396        8,489
SRAMs        10           18
===========  ===========  ===========

The eighteen SRAM clock pins hang on the strip's register tree, which is
balanced to the tiles' registers as in section 5.

10.3 Strip and die
------------------

The halves stand in eight pairs by bit slice. Pair p = 2w + h holds half h
of bank 2w at MY, west of a 14 um pin channel, and half h of bank 2w + 1 at
R0, east of it. The pairs fill the strip from 40 um east of the core edge to
about 458 um, on a pitch of 52.84 um (two 16.72 um halves, the channel and a
5.4 um gap). The chain-state SRAMs stand side by side at the east end, 14 um
apart, so that the pins of the east one face the gap. The strip logic is
placed in the two bands, in the channels and between the store and the
chain state. The outline is derived below.

===============  ===============  ===============  ==============================================
Item             Release 1.0      Derivative       Basis
===============  ===============  ===============  ==============================================
tallest SRAM     84 um            42 um            fakeram_256x128, fakeram_256x64
bands            2 x 5.4 um       2 x 5.4 um       strip logic north and south of the SRAMs
strip            95.04 um         52.92 um         SRAM and bands, rounded up to a pair of rows
tile rows        2 x 44.28 um     2 x 44.28 um     section 7.4
die height       185.76 um        143.64 um        strip, tile rows and two 1.08 um margins
die width        568.296 um       568.296 um       eight tiles, seven 5 um channels, 10.8 um of
                                                   turn room and two margins, on the site grid
aspect           3.06:1           3.96:1           about 4:1 in the requirements
area             105,567 um2      81,630 um2       goal 83,000 um2 (section 8.3)
===============  ===============  ===============  ==============================================

The derivative meets the area goal by 1,370 um2 and lies within 1.1% of
4:1.

10.4 Nets a channel
-------------------

A channel carries one 64-bit slice of an even and an odd bank. Both halves
of a pair take the same write data, because word w of a well goes to bank
2w or 2w + 1 by n[0], and their read data leave the channel after the
even/odd select. Pairing the two halves of one bank instead, as the trial of
outline attempt 3 did, puts that bank's whole word through its channel. The
nets between a 42 um channel and the rest of the strip are counted below.

===============  ==============  ==================
Nets             By bit slice    Halves of a bank
===============  ==============  ==================
write data       64              128
read data        64              128
address          8               8
chip enable      2               1
write enable     1               1
total            about 139       266
===============  ==============  ==================

The trial of attempt 3 also ran all 1,024 store nets across the first pair,
and its global route peaked at 137% near the input end. The global route of
the derivative has no overflow, and every gcell edge keeps free tracks. Its
edges over the adjusted capacity are compared with release 1.0 below.

===================================  ===============  ===================
Global route                         Release 1.0      Derivative
===================================  ===============  ===================
edges over the adjusted capacity     5,475            1,778
tracks over, in all                  6,722            1,941
edges over the store                 3,753            369, horizontal,
                                                      one track each
===================================  ===============  ===================

A second placement that also fenced the write buffer's 64-bit slices into
the channels cut the edges over the store to 107, but cost the strip's
control 28 ps of setup (worst -27.97 ps after the ECO), and it was not
kept. The derivative routed in the flow with no router violation, with setup
met (the 0.0 ps is the lockup latches' time borrowing) and with hold
+28.5 ps at SS.

10.5 Power a bump
-----------------

The sign-off adds 4 mW to each SRAM (LEYTE-PST Integration Notes, section
9), so the eighteen macros carry 72 mW in place of the 40 mW of ten. The lower
die also holds fewer bump pads at the same pitch, because only pads wholly
inside it are fed. The current that a pad carries scales with the block's
total power divided by the pads of its net. Each VDD pad of the derivative
therefore carries the ratio of the two totals times 44/33 of release 1.0's
current, and each VSS pad that ratio times 33/22. The allowance alone adds
32 mW, 12.7% of release 1.0's total, which with the rest unchanged gives
50% more current a VDD pad and 69% more a VSS pad. The figures are listed
below.

===============================  ===============  ======================
Figure                           Release 1.0      Derivative
===============================  ===============  ======================
SRAMs at 4 mW                    40 mW            72 mW
power, workload, TT              252.6 mW         314.6 mW
VDD pads                         44               33
VSS pads                         33               22
more current a VDD pad                            +66%
more current a VSS pad                            +87%
static drop, top, worst rail     2.02% (VSS)      2.30% (VSS)
===============================  ===============  ======================

Scaled in proportion to the current a VSS pad, the 2.02% of release 1.0
would become about 3.4%, over the top's share of 2.6%. The drop of the
derivative is therefore not inferred from release 1.0, and is judged on its
routed layout. The derivative's figures above are those of the stand-in
power and IR run on the release build (record "Release 1.1 Sign-Off"),
because the sign-off command cannot run power on the derivative's own
configuration. The VSS rail reads 2.30% and the VDD rail 1.27%, under the
2.6% share, and the pad currents are derived from the measured power: 314.6
mW over 33 VDD and 22 VSS pads against 252.6 mW over 44 and 33.

From release 1.2 the derivative's own sign-off run judges power and IR on
its own locked limits, and the stand-in is gone; the release 1.2 figures
and the power by class are in the Integration Notes, section 13.

10.6 Address and enable copies
------------------------------

A single set of the store's address and enable registers would drive
sixteen halves spread over about 420 um of strip. The registers are
therefore copied once a pair, and each copy is fenced in the top 6.48 um of
its pair's channel, beside the halves' address, write-enable and
chip-enable pins. The pins of a fakeram_256x64 lie on its 42 um edge as
listed below.

==================================  ==================
Pins                                y on the macro
==================================  ==================
read data                           0 to 18.2 um
write data                          19.1 to 37.2 um
address, write and chip enable      38.2 to 41.4 um
==================================  ==================

The registers of one pair are listed below. Release 1.0 has three of them
once (the well is read from the header register), so the copies add 93
registers.

====================================  ====  ========================================
Register                              Bits  Drives
====================================  ====  ========================================
u_ingress.store_enable[p]             1     chip enables of both halves, with n[0]
u_ingress.store_write[p]              1     write enables of both halves
u_ingress.store_well[9p+8:9p]         9     address (n[8:1]) and bank select (n[0])
u_ingress.u_window_store.read_odd[p]  1     even/odd select of the pair's read data
====================================  ====  ========================================

Each copy lies a few micrometres from its pins, so its paths are short, and
the SRAM inputs need about 50 ps of hold. Hold at these inputs is judged at
SS and FF on the routed database, not at SS in the flow alone. The figures
are listed below.

===================  ======  ========================
Check                Corner  Worst slack
===================  ======  ========================
SRAM input setup     SS      met (every endpoint)
SRAM input hold      SS      met (worst of the design +28.7 ps)
SRAM input hold      FF      +9.5 ps (chain state, wd_in)
===================  ======  ========================

11 Speed Grade at 1.5 GHz
=========================

11.1 Reason
-----------

The released tile closes at 1.35 GHz with +27.7 ps of setup slack at SS,
and 93.0% of its cells are RVT, 6.6% LVT and 0.5% SLVT against the SLVT
limit of 32%. The faster flavours are almost unused, so a faster grade of the
same block fits in the same outlines. The grade pst_top_split_1500 runs the
derivative of section 10 at 1.5 GHz (666.7 ps), 11% faster, and gives 11%
more subreads a second from the same area. Its tile is pst_tile_1500.

The grade keeps the RTL, the testbench and the model, the tile and top
outlines and floorplan, the pins, the four-cycle loop with CELLS_PER_TILE =
9, the cycle budgets, the clock uncertainty, the 5% derate, the port delays
in absolute terms, scan shift at 200 MHz, the IR shares, the routing layers
and every limit except the functional period. The released configurations
build from the same RTL and scripts, with their netlists and figures
unchanged. The build setting TILE_CONFIG=pst_tile_1500 selects the grade's
tile and TOP_CONFIG=pst_top_split_1500 its top. Each has its own constraints,
layout settings, design description and sign-off configuration.

11.2 Stage budget
-----------------

The derate acts on the path's delay, not on the period. The released worst
stage, +27.7 ps at 740.7 ps, would therefore read 27.7 - 74.1 = -46.4 ps at
666.7 ps with the same logic. Each of the four loop stages must lose at least
46.4 / 1.05 = 44 ps of underated path delay, about 468 ps of logic and wire
a stage where the worst uses about 510 ps at 1.35 GHz, and their worst
slacks must still lie within 60 ps.

Synthesis runs at 666.7 ps on RVT and LVT, as before, and meets that budget
by mapping: its estimate misses the period by 2 ps, where the released
synthesis met 740.7 ps with 4 ps to spare. The grade's tile synthesizes to
10,749 cells (10,695 released) and 1,605.3 um2 (1,600.4 um2), with 14.0% of
its routed cells LVT against 6.6%. Repair may use SLVT on the paths that
still fail. The stage slacks of both tiles, from the flow's own timing at SS
with scan flops, clock gates, derate and uncertainty in, are listed below.

=====  =================  =================  =================
Stage  Released, routed   Grade, placed      Grade, routed
=====  =================  =================  =================
1      29.4 ps            61.2 ps            36.6 ps
2      29.7 ps            38.4 ps            18.9 ps
3      26.8 ps            64.8 ps            38.6 ps
4      20.6 ps            36.4 ps            13.9 ps
=====  =================  =================  =================

At global route the grade's stages read 29.2, 19.3, 38.7 and 16.7 ps, so
every stage met its budget before detailed routing, and the routed stages lie
within 24.7 ps of one another.

11.3 Tile chain ports
---------------------

The crossing of section 7.1 is derived again at 666.7 ps, which leaves
644.7 ps for a path between two registers. The outside terms stay, because
the east turn's wire, the unshared clock derate and the skew limit between
neighbouring tiles do not change with the period. The released tile showed
29.2 ps of true crossing slack when routed, and the grade keeps about as
much, so launch and capture each give up part of the 74 ps. The terms are
listed below.

====================  ===========  ===========
Term                  1.35 GHz     1.5 GHz
====================  ===========  ===========
launch                280 ps       255 ps
turn wire             20 ps        20 ps
unshared derate       25 ps        25 ps
tile skew             15 ps        15 ps
capture               330 ps       300 ps
left in the crossing  48.7 ps      29.7 ps
input delay           340 ps       315 ps
output delay          390 ps       360 ps
====================  ===========  ===========

The input delay is the launch plus the outside terms, and the output delay
the capture plus the same terms. The broadcast, reset and result budgets of
section 7.2 count the top's own registers and wires in the channel, which do
not change, so they stay at 300 ps and 265 ps.

11.4 Top port budgets
---------------------

The top's port delays stay in absolute terms (330 ps on the subread stream
and rst_n, 370 ps on the record stream), because the neighbours'
clock-to-output time and wires do not shrink with this block's period.
Counted from the mean clock arrival at the registers, with 22 ps of
uncertainty, an s_axis input leaves 314.7 ps to its capturing register and an
m_axis input or output 274.7 ps from or to its register.

The derivative's worst input path, m_axis_tready to the enable of the egress
output register (131 registers), has +9.6 ps at 740.7 ps. Read again on the
derivative's routed database with the grade's period, it is -53.7 ps at SS:
the input buffer, an OA21 for the enable, three BUFx12f levels of its
fan-out tree and the register's data mux, all RVT or LVT, and a 30 ps hold
buffer on the register's D pin. The input path from s_axis_tvalid to the
input buffer's ready register reads -58.6 ps in the same session, with two
hold buffers (64 ps) behind the pin. The outputs read +24.5 ps.

A skid stage that freed m_axis_tready would put a 2:1 mux with a 131-load
select on the output path, about 40 ps against +24.5 ps, so it is not used.
The grade's fix is in the layout: repair at placement, after the tree and at
global route may use SLVT on logic cells and drivers, which builds the enable
tree from SLVT buffers and gates, and the ECO removes hold buffers on input
paths where hold allows (section 10). No RTL change was
needed, so the grade's RTL is the derivative's and section 9 lists no change
for it.

The first placement of the grade on the derivative's settings read -76.5 ps
at rst_n to the reset's first register, which the placer had pulled 452 um
east towards its loads. That register is fenced with the input buffer at
the west pins in the grade. After both changes the placed top reads +31.6
ps from m_axis_tready to the egress register and +79.9 ps on the outputs
(record "Speed Grade 1.5 GHz").

11.5 Hold and SLVT
------------------

LVT and SLVT shorten the fast corner's minimum delays, and the released
tile has only +10.6 ps of hold at FF. The shortest paths are the scan
connections in shift and the 5 um hop between neighbouring tiles. The
grade's rules are listed below.

=================================  ==================================================
Rule                               Means
=================================  ==================================================
synthesis                          RVT and LVT only
SLVT in repair                     on failing paths, logic cells and drivers only;
                                   registers never take SLVT (SDF* and DFF* of the
                                   SLVT library are barred wherever SLVT is freed)
SLVT plan                          20% of each tile's cells and of the block's cells
                                   or less, against the 32% limit, counted per tile
last hold repair                   after the last swap: the top's ECO repairs hold
                                   after its setup repair
hold read                          at SS and FF in func and shift, on the routed
                                   database, by sign-off and flat timing
=================================  ==================================================

11.6 Clock
----------

The clock-pin slew limit stays at 60 ps at TT, the port registers must lie
within 5% of the period of their mean (33.3 ps), and neighbouring tiles
within 15 ps. In release 1.2 the tiles' trunk was LVT and the strip's
register tree and the tiles' own trees RVT, so the strip's registers came
8.9 ps and 16.2 ps before the tiles' at TT and FF after a balance made at
SS. The grade builds every tree on both sides of the strip-to-tile balance
from LVT buffers: the register tree and its delay, trim and balance stages
at the top, the tiles' trunk as before, and the grade tile's own tree. The
balance is read at SS, TT and FF in flat timing.

11.7 Power and grid
-------------------

Power rises with frequency and with SLVT leakage, while the SRAMs' 4 mW
allowance does not. The grid was planned from the grade's first placed power
figure. The flow's power at placement (TT, 0.1 input activity, no tree)
read 168 mW for the grade against 152 mW for the derivative. Scaling the
derivative's 314.7 mW by that ratio, with the 72 mW of allowance held
fixed, gives about 340 mW, and the derivative's 2.30% on VSS becomes about
2.49% against the top's 2.6%.

VSS takes the larger drop because a VSS bump, at (50i, 50j) um, falls
between two VSS straps at the 6.25 um pitch of M8 and M9 and feeds only two
of them, where a VDD bump is centred on a VDD strap and feeds three. The
grade's straps keep their 1.6 um width and take a pitch of 50/9 um
(5.556 um). Half a bump pitch (25 um) is then nine half strap pitches, an
odd number, so every VSS bump is centred on a VSS strap and feeds three. The
bumps keep their positions, pitch and counts (33 VDD and 22 VSS), so the
chip's bump map does not change. The result of the grade's own sign-off run
is listed below.

===========================  ===============  ===============
Figure                       Derivative       Grade
===========================  ===============  ===============
power, workload, TT          314.7 mW         338.7 mW
VSS feed points              132              198
IR drop, VDD                 1.27%            1.39%
IR drop, VSS                 2.30%            1.77%
===========================  ===============  ===============

11.8 Area
---------

The released tile's die (2,879 um2) already holds its cells at the 72%
utilization that the floorplan check holds. Added repair cells are therefore
offset by threshold swaps and downsizing off the critical paths, and if that
fails the tile grows in height only, to its routed cell area over 0.72 and
within the die goal of 2,960 um2, and the top is derived again against
83,000 um2 (one more um of tile height adds 2 um to the die's 143.64 um).
The grade's tile needed no growth. It keeps the released core of 62.856 x
42.120 um, with 1,951.8 um2 of routed cells (1,961.3 um2 released) and 71.0%
in the floorplan check, so the grade's top keeps the derivative's die of
568.296 x 143.640 um (81,630 um2).

11.9 Checks and CI
------------------

Every project check runs on the grade as on the released configurations.
CI runs the mutant check of the tile and of the derivative on every
landing, since the grade has the derivative's RTL, routes the grade's two
levels with their routed-netlist checks and equivalence, and takes the
released configurations through placement and the early sign-off. make
signoff builds and judges all five configurations.

12 SRAM Clock Gating ECO (release 1.4)
======================================

12.1 Reason
-----------

In release 1.2's power by class (LEYTE-PST Integration Notes, section
13.4), the eighteen fakeram_256x64 of the derivative take 67.75 mW of
Liberty power out of 314.68 mW at TT on the bench's workload, the largest
class after the tiles. Each SRAM wrapper drives its macro's clk from a leaf
of the strip's register tree, and the fakeram view charges the same energy
to every edge of clk whatever ce_in does. A subread writes and reads a few
rows of the window store and one chain-state word in 1,100 cycles, so an
SRAM is enabled in few of its cycles. Gating each SRAM's clock by its own
enable is therefore the one change that moves the block's power by about a
fifth.

The change is made as a functional ECO on the derivative's routed
database, in the configuration pst_top_split_eco. The figures in sections
12.4 to 12.8 are those of the ECO made in release 1.6 on the derivative
that release 1.5 rebuilt for the reset change of section 13 (record "SRAM
Clock Gating ECO", section 6).

12.2 Change
-----------

Each pst_sram_256x64 wrapper gains one clock gate (pst_clock_gate, the
wrapper that the tiles use) between clk and the macro's clk. Its enable is
the wrapper's own enable, which also drives the macro's ce_in, and its test
enable is tied low. The SRAM view holds rd_out while ce_in is low and
writes nothing, so a gated edge and an edge with ce_in low are the same at
the ports, and the locked testbench must pass unchanged. With the test
enable low, an SRAM in shift mode is clocked only when the logic enables
it, as before.

The RTL change is the patch eco/sram_clock_gate.patch, which make applies
to a copy of rtl/ in build/pst_top_split_eco/rtl. make rebuilds the
derivative's routed database (final.def, sha256 1c9d0eb5 in release 1.5),
which is the ECO's start. The ECO runs as two scripted stages on that
database, and neither moves or removes a start cell. Their steps are listed
below.

=================  ==================================================================
Stage              Step
=================  ==================================================================
clock_gate         fill taken out and start arrivals recorded on extracted wires
clock_gate         each gate placed in the free sites nearest its SRAM's clock pin,
                   within 10 um, with a TIELOx1 beside it for its test enable
clock_gate         for each parent net of the old leaves, its driver copied into
                   the free sites nearest it, on the same input net, to drive
                   that parent's gates alone (the gates' own driver)
clock_gate         CLK driven from the gates' own driver, and ENA from ce_in
clock_gate         gates and leaf buffers sized on the placement estimate and
                   judged at global route
clock_gate_route   changed nets routed in detail and extracted, clock nets on
                   M5 to M7
clock_gate_route   parent drivers, the gates' own drivers, leaf buffers and gates
                   sized again on the extracted wires
clock_gate_route   repair by adding or resizing cells, with every start cell fixed
clock_gate_route   fill placed again and the final database written
=================  ==================================================================

12.3 Enable duty
----------------

The enable duty of every SRAM is measured on the derivative by make
sram-duty, over the bench's workload run (seed 1, 15,775 cycles from the
release of rst_n to the end of the run). An SRAM enabled in more than
half of its cycles would stay ungated. None is, so all eighteen are gated.
The counts are listed below.

==========================================  ==============  ============  ======
SRAMs                                       Enabled cycles  Write cycles  Duty
==========================================  ==============  ============  ======
window store, even banks, each half         23              16            0.15%
window store, odd banks, each half          24              16            0.15%
chain state, g_chain[0]                     23              16            0.15%
chain state, g_chain[1]                     24              16            0.15%
all eighteen                                423             288           0.15%
==========================================  ==============  ============  ======

12.4 Gate and its size
----------------------

The clock-gate wrapper holds an ICGx1. The fakeram_256x64 clock pin is
25 fF, about 27 fF with 10 um of wire, and an ICGx1 would drive it in about
196 ps with 385 ps of slew at SS, against 57 ps for the BUFx12f leaf that
it replaces. The SRAM clock would come about 140 ps late, and its slew
would fail the 60 ps limit at TT about four times over (LEYTE-PST Plan
Review, finding E1). The ECO therefore sizes each SRAM's gate. The
candidates are listed below, widest first.

==============  =====  ==============
Cell            Sites  Flavours tried
==============  =====  ==============
ICGx8DC         48     L, R
ICGx6p67DC      48     L
ICGx5           22     L, R
ICGx4           21     L
==============  =====  ==============

The intended gate was ICGx8DC (about 50 ps with 53 ps of slew at SS, 33 ps of
slew at TT), which needs 48 free sites. With fill taken out, the gate
stage found 48 free sites between 2.7 and 3.5 um from the clock pin at each
of the sixteen window-store halves. The two chain-state SRAMs stand side by
side at the east end of the strip. g_chain[0] has no 48 free sites within
10 um of its clock pin, so its gate takes 22 sites at 3.15 um from the
pin, and g_chain[1]'s gate takes 48 sites at 7.59 um. Each gate is then sized among
the candidates that fit its place, for the least skew to the registers of
its old leaf, with at most 80 ps of slew at SS, first on the placement
estimate and again on the extracted wires among every size that fits the
free sites beside it; an SRAM whose old leaf holds none of its registers
is sized for the least change of its own arrival. The routed ECO holds
three ICGx8DC, four ICGx6p67DC, four ICGx5 and seven ICGx4, listed by SRAM
in section 12.5. Their SRAM clock pins have 23.6 to 44.8 ps of slew at TT
against the 60 ps limit, and 34.6 to 66.5 ps at SS (make
eco-clock-report).

A trial with an ICGx5 at every SRAM read the SRAM clock pins 20 to 30 ps
later than the start on the placement estimate, with 64 to 69 ps of slew
(record "SRAM Clock Gating ECO"). Each gate's place is therefore taken for
the widest gate that fits, and gates, their drivers, leaves and parents are
sized again on extracted wires.

12.5 SRAM clock arrival
-----------------------

Each gate takes its SRAM's old leaf buffer's place in the SRAM's clock
path. That leaf also carries 12 to 23 other sinks, among them the address
copies of the same SRAM, and the SRAM pin was about half of its load.
Taking the pin off clocks those sinks earlier, and a path from such a sink
into the SRAM loses the common-path credit of the shared leaf (LEYTE-PST
Plan Review, finding E2). The budgets are listed below.

==================================  ==============================================
Item                                Budget
==================================  ==============================================
old leaf's other sinks              within 2 ps of their start arrival, at SS, TT
                                    and FF, by resizing the leaf buffer
SRAM clock pin                      within 5 ps of the registers of its old leaf
                                    that launch its inputs or capture its outputs,
                                    at SS, TT and FF
registers under the parent net      nearest their start arrival, by resizing the
                                    parent's driver
port registers                      within the 37.0 ps window, read again on the
                                    ECO database
strip against tiles                 read again on the ECO database
neighbouring tiles                  within 15 ps, read again on the ECO database
==================================  ==============================================

The figures of the routed ECO are listed below by SRAM, from make
eco-clock-report at SS, TT and FF. The clock arrival is that of the SRAM
pin at SS, the shifts are the worst of the three corners, and the count is
that of the registers of the old leaf on the SRAM's paths. The driver is
the gates' own driver of the SRAM's parent net, in RVT.

===================  ============  =========  ========  ===============  =========  ==================  =========
SRAM                 Gate          Driver     Leaf      Clock at SS, ps  Leaf's     SRAM pin to leaf's  Registers
                                                        start / ECO      sinks, ps  registers, ps,
                                                                                    start / ECO
===================  ============  =========  ========  ===============  =========  ==================  =========
g_bank[0].g_half[0]  ICGx8DC_R     BUFx8_R    BUFx5     564.9 / 563.9    1.5        3.1 / 1.1           1
g_bank[0].g_half[1]  ICGx6p67DC_L  BUFx5_R    BUFx4f    565.2 / 560.0    2.6        1.4 / 3.3           2
g_bank[1].g_half[0]  ICGx5_R       BUFx8_R    BUFx8     567.4 / 567.3    2.5                            0
g_bank[1].g_half[1]  ICGx6p67DC_L  BUFx5_R    BUFx12    566.2 / 560.2    4.3        5.9 / 1.1           1
g_bank[2].g_half[0]  ICGx5_L       BUFx4_R    BUFx5     572.3 / 568.8    3.0        2.6 / 1.3           2
g_bank[2].g_half[1]  ICGx6p67DC_L  BUFx12_R   BUFx10    568.3 / 565.1    2.7                            0
g_bank[3].g_half[0]  ICGx4_L       BUFx4_R    BUFx2     572.7 / 573.1    3.2                            0
g_bank[3].g_half[1]  ICGx6p67DC_L  BUFx12_R   BUFx12    566.9 / 563.2    4.7        1.1 / 0.5           2
g_bank[4].g_half[0]  ICGx8DC_L     BUFx12_R   BUFx12    570.8 / 566.6    5.0        9.6 / 3.0           3
g_bank[4].g_half[1]  ICGx4_L       BUFx5_R    BUFx4f    566.7 / 566.2    3.2        5.3 / 3.4           2
g_bank[5].g_half[0]  ICGx8DC_R     BUFx12_R   BUFx6f    573.4 / 562.7    4.6        10.2 / 2.6          8
g_bank[5].g_half[1]  ICGx5_L       BUFx5_R    BUFx12    567.3 / 562.6    3.0        2.4 / 1.2           1
g_bank[6].g_half[0]  ICGx4_L       BUFx3_R    BUFx4f    558.9 / 556.6    2.2        5.6 / 1.9           3
g_bank[6].g_half[1]  ICGx4_L       BUFx5_R    BUFx4     559.6 / 560.6    2.5                            0
g_bank[7].g_half[0]  ICGx4_L       BUFx2_R    BUFx4f    561.3 / 557.8    2.6        5.4 / 2.2           5
g_bank[7].g_half[1]  ICGx4_L       BUFx5_R    BUFx5     563.3 / 561.8    1.4                            0
g_chain[0]           ICGx5_R       BUFx10_R   BUFx4f    553.7 / 554.1    2.1                            0
g_chain[1]           ICGx4_L       BUFx4f_R   BUFx8     553.3 / 554.6    2.0                            0
===================  ============  =========  ========  ===============  =========  ==================  =========

Every leaf was a BUFx12f at the start, and the leaves stay RVT. Every SRAM
pin lies within 5 ps of its old leaf's registers at SS, TT and FF (worst
3.4, 3.1 and 3.0 ps); six pins lay further at the start. The 2 ps budget
of the old leaves' other sinks is not met: they moved more than 2 ps at 8
of 18 leaves at SS, 13 at TT and 13 at FF, the worst 4.6 ps at SS
(g_bank[5].g_half[0]) and 5.0 ps at FF (g_bank[4].g_half[0]). Each leaf
lost its SRAM pin and steps in whole sizes, and each gates' driver loads
the input net of its parent's driver, which is routed again, so the
parents under it come 1 to 2 ps later, and up to 5 ps where that net's
route changed (clkbuf_8_27__f_clk and clkbuf_8_28__f_clk). The ECO's
stages route the clock nets that they change on M5 to M7, as the start's
trunks run; on M4 to M7 the router laid those nets along the pin rows on
M4 and M2, and a parent came 10 ps later. The parents' own drivers keep
their cells, and no parent net gains a pin (record "SRAM Clock Gating
ECO", section 6).

The budgets stand for the hold and setup of the SRAMs' own paths, which
are judged directly. After sizing on the extracted wires, the routed stage
read setup 1.17 ps short at SS into u_egress.m_axis_tdata[74] from
m_axis_tready, and hold met. Its repair found no size for that path and
added 18 buffers where hold was narrow; once the changed nets were routed
again, it reads setup met (0.00 ps, the lockup latches' borrowing) and hold
+24.55 ps at SS and +4.11 ps at FF, the latter at wd_in[48] of
g_bank[4].g_half[0]. Flat timing reads that input path +21.94 ps.

The ECO's whole sign-off run in release 1.6 (record "SRAM Clock Gating
ECO", section 6.4) meets setup and hold in both modes at every corner. Its
worst slacks are compared with the derivative's release 1.5 run below.

======================  ==========================  ==========================
Figure                  Derivative                  ECO
======================  ==========================  ==========================
setup, func, SS         0.00 ps                     0.00 ps
hold, SS / TT / FF      +20.7 / +9.5 / +2.7 ps      +24.18 / +11.78 / +2.74 ps
port skew, SS           21.6 ps                     21.56 ps
======================  ==========================  ==========================

Setup reads 0.00 ps because the scan lockup latches borrow time. The worst
hold at FF, +2.74 ps, is that of scan_in[3] into its lockup latch, the
derivative's worst hold path too (+2.68 ps there).

Flat timing (make flat-timing on the ECO in the release 1.6 build) meets
setup and hold at every mode and corner: the worst setup into SRAM inputs
is +80.32 ps at SS, the worst flop setup +5.37 ps (+12.7 ps on the
derivative), input setup +21.94 ps and output setup +60.89 ps, and the
worst hold +4.18 ps at FF, again into wd_in[48] of g_bank[4].g_half[0].
The neighbouring-tile skew reads 7.2, 9.7 and 11.1 ps at SS, TT and FF
(make top-check-tile-skew; the derivative's 6.9, 9.4 and 10.9 ps), and
the strip's registers come 5.0 ps after the tiles' at SS and 3.4 ps
before them at TT.

12.6 Enable
-----------

The gate latches its enable while clk is low, so ce_in must reach the
gate's ENA before the gate's own rising edge, about 57 ps before the
macro's own check, and by the gate's setup before that. The enable
registers stand beside the SRAM pins in the channels (section 10.6). make
eco-enable-path reads the slack at each ENA pin at SS on the routed ECO.
Every gate meets it, the worst by +258.2 ps at g_bank[0].g_half[0]
(ICGx8DC), the next by +282.4 ps at g_bank[5].g_half[0] (ICGx8DC) and the
other sixteen by +296.8 ps or more. An ICGx8DC needs the most enable
setup, 66.6 ps at SS for a falling enable at 40 ps slews in the kit's
LVT Liberty against 42.9 ps for an ICGx4.

12.7 Frozen items
-----------------

The ECO's sign-off configuration compares its final layout with the start
(build/pst_top_split/final.def) and keeps the items listed below.

==========  ==================================================================
Item        Kept
==========  ==================================================================
ports       every port's name and direction
pins        every pin's layer and shape
pin_order   the order of the pins along each edge
outline     die and core, 568.296 x 143.640 um
placement   the place of every cell of the start's netlist
==========  ==================================================================

The gate stage takes out all 23,794 fill cells (FILLER_*) to free sites
for the gates and their drivers, and 23,800 are placed again after repair. The fill cells
are physical cells outside the netlist, and the placement item compares
the cells of the netlist. An exception for FILLER_* was first named for
the refill, and the ECO's sign-off run found every kept item unchanged and
failed only because that exception matched no change, so the configuration
names none. The same check counts the changes listed below (the release
1.6 whole run with --record).

==============  =====  ==================================================
Figure          Count  Cells
==============  =====  ==================================================
cells added     66     18 gates, 18 ties (TIELOx1), 12 gates' drivers and
                       18 hold buffers
cells resized   18     18 leaf buffers
cells moved     0
cells removed   0
nets rerouted   276
==============  =====  ==================================================

12.8 Power goal
---------------

Each fakeram_256x64's 3.76 mW of Liberty power is about 3.63 mW of clock
energy and 0.13 mW of leakage (LEYTE-PST Integration Notes, section 13.4).
With enable duty d, a gated SRAM keeps its leakage and d times its clock
energy, and each gate adds the power of its own clock pin every cycle.
The ECO's goal counts the leakage, which a goal of d times 3.76 mW would
leave out by about 2.3 mW (LEYTE-PST Plan Review, finding E4). The goal is
derived below at TT on the same workload.

============================  ==========================================  =========
Term                          Basis                                       Power
============================  ==========================================  =========
start without SRAM Liberty    314.68 - 67.75 mW, with the 72 mW of        246.93 mW
                              power.macro_mw kept
SRAM leakage                  18 x 0.13 mW                                2.34 mW
SRAM clock energy             18 x 0.0015 x 3.63 mW, at d = 0.15%         0.10 mW
gates, ties, resized buffers  allowance of the configuration              0.6 mW
sum                                                                       249.97 mW
goal, power_mw                at most                                     250.0 mW
============================  ==========================================  =========

Every figure that includes the SRAMs is an estimate resting on the
fakeram view, which charges nothing for a gated edge and as much for a
deselected edge as for an access, so a real macro would save less than
this view shows. A sign-off run counts the tiles at nothing unless a run
of the tile has judged the GDS that the top merges (its levels check then
fails). With each tile at its own run's 9.556 mW, the ECO's whole run in
release 1.6 takes 249.37 mW against the goal of 250.0 mW. The classes are
listed below at TT on the same workload, from the power figures of that
run and of the derivative's release 1.5 run (scripts/power_classes.py on
their run folders).

======================================  ==========  ==========  ==========
Class (mW)                              Derivative  ECO         Difference
======================================  ==========  ==========  ==========
SRAMs, Liberty power (estimate)         67.75       2.42        -65.33
SRAMs, power.macro_mw added (estimate)  72.00       72.00       0.00
tiles, from the tile's run              152.90      152.90      0.00
clock network                           7.40        7.16        -0.24
registers                               13.76       13.76       0.00
combinational                           1.12        1.12        0.00
total (estimate)                        314.94      249.37      -65.58
======================================  ==========  ==========  ==========

The clock network holds the eighteen gates and the twelve gates' drivers,
which take 0.01 and 0.11 mW by the run's instance list, and reads 0.24 mW
less than the derivative's, so the 0.6 mW allowed for the gates, ties and
resized buffers was not needed. The 4 mW allowance a SRAM stays. With the
tile judged by its own run, the ECO's run reads the static drop at 1.25%
on VDD and 2.20% on VSS against 2.6%, as estimates on the fakeram view
(record "SRAM Clock Gating ECO").

13 Reset at the Output Valid (release 1.5)
==========================================

13.1 Change
-----------

AXI4-Stream asks that TVALID be low during reset. The egress keeps two
copies of its output valid.
out_valid is the unit's own, reset from the west register as before, and
drives the data registers' enables, the skid flag and place_free.
m_axis_tvalid is out_valid's next state ANDed with the rst_n pin, and drives
m_axis_tvalid and m_axis_tlast alone. Both copies hold the same value except
from the first edge that samples rst_n low until the west register has
reset out_valid, when the beat in flight is dropped (Interface
Specification, section 11). Every configuration takes the change, the ECO
through its patched copy of the RTL.

The port copy is the one register that takes the rst_n pin across the die.
The input buffer beside the west pins already took the pin for
s_axis_tready. m_axis_tlast is the valid itself, and m_axis_tdata and
m_axis_tuser count only with it.

13.2 Path budget
----------------

The pin's path has the period less the 330 ps input delay, the 22 ps
uncertainty and the register's setup. Its reference register is the one
nearest the mean clock arrival, and the 5% derate takes about 50 ps more
between that register's late arrival and the port copy's early one, which
share no common path for the input delay. What is left for the wire and
the copy's AND gate is listed below for a copy at the mean arrival.

===================================  ==========  ==========
Term                                 1.35 GHz    1.5 GHz
===================================  ==========  ==========
period                               740.7 ps    666.7 ps
input delay                          330.0 ps    330.0 ps
uncertainty and setup                about 40    about 40
derate between the two clocks        about 50    about 50
left for the pin's path              about 320   about 245
===================================  ==========  ==========

A buffered wire on M6 costs about 37 ps per 100 um with BUFx12f at the best
spacing, about 140 um (layer resistance and capacitance of the kit's
extraction rules), so the 500 um from the pin to the east end of the strip
take about 185 ps and the AND gate 20 to 25 ps more. At 1.35 GHz that
leaves about 100 ps. The grade leaves about 25 ps, and its port copy is
therefore placed further west and clocked later (section 13.3).

13.3 Layout
-----------

The port copy is placed after global placement at the egress's height,
60 um west of the core's east edge (110 um in the grade). The buffers on
rst_n are then removed, the gates that reach the copy's D pin move beside
it, and a chain of BUFx12f (SLVT in the grade) at most 150 um apart runs
from the pin to them. Later repair leaves the chain's inner nets alone,
because its wire estimate, an average of the layers, would buffer them
every 50 um again. The pin's other loads, the reset's first register and
the input buffer, keep a port buffer, and the reset's first register is
fenced with the input buffer in every configuration. In the grade one
BUFx2 between the copy's leaf and its clock pin takes it 24 ps later, which
its two outputs can spare and the port window allows. The attempts and
their figures are in the record "Reset at the Output Valid".

13.4 ECO on the rebuilt derivative
----------------------------------

The rebuilt derivative is the start of the SRAM clock-gating ECO, which
is made on it by the stages of section 12; section 12 gives its figures.

13.5 Clock gating
-----------------

The requirements ask for clock gating throughout. The block does not meet
that, and the miss stays open. What is gated and what is not is listed
below, with the register counts of the release 1.5 netlists.

=====================================  ==============================================
Part                                   Clock
=====================================  ==============================================
array cells, stage and shadow          gated, 18 clock gates a tile (288 in the
registers                              block), 2,916 of each tile's 3,194 registers
tile's receive, clone and reduce       free clock, 278 registers a tile
registers
strip registers (input buffer,         free clock, with enables that recirculate
ingress, feeder, broadcast, reduce,    through a multiplexer; 8,397 registers in
decide, egress, window store)          release 1.0
SRAMs of release 1.0, the derivative   free clock; ce_in selects an access
and the grade
SRAMs of pst_top_split_eco             gated by each SRAM's own enable (section 12)
=====================================  ==============================================

Synthesis keeps clock-gate cells out of the strip and inserts none. On the
bench's workload at TT, release 1.0's ten SRAMs take 37.64 mW of
Liberty power out of the block's 252.96 mW (an estimate on the
fakeram view, make power-classes on the release 1.5 sign-off runs), although
each SRAM is enabled in a small share of its cycles. Gating the SRAM clocks
of every configuration and the strip's enabled registers would change the
netlist and clock tree of every configuration and needs a new layout and
sign-off of each. It was not done in release 1.5, whose change is the reset
of the output valid alone.
