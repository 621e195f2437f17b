.. ======================================================================
.. top_outline.rst : attempts at a top outline of about 4:1
.. ======================================================================

=====================================
Top Outline Attempts
=====================================

1 Outline
=========

The die holds two rows of eight tiles (65.016 x 44.28 um, 5 um channels)
and the strip between them, so its width is fixed at 568.296 um by the rows
and the 10.8 um turn room. Its height is 2 x 1.08 + 2 x 44.28 um plus the
strip. The strip is the tallest SRAM plus a 5.4 um band of rows on each side,
rounded up to 0.54 um.

The SRAMs are listed below with their heights in the strip.

==================  =====  =====================  ============  ============
Macro               Count  Size                   Upright       Turned
==================  =====  =====================  ============  ============
fakeram_256x128     8      16.72 x 84 um          84 um         16.72 um
fakeram_256x64      2      16.72 x 42 um          42 um         16.72 um
==================  =====  =====================  ============  ============

A die of 83,000 um2 at this width is at most 146.05 um high, which leaves a
strip of at most 55.3 um and an SRAM of at most 44.5 um. The upright window
store (84 um) gives a strip of 95.04 um and a die of 105,567 um2 at 3.06:1.
Every plan that meets the goal must therefore either turn the
fakeram_256x128 banks or replace them with lower macros. Attempt 1 turned
them and put the via on the pin (R6 Pin-Access Trial: 602 router violations).
The two attempts below are the other two ways.

2 Attempt 2: M4 Stubs from a Turned Bank
========================================

2.1 Approach
------------

A turned bank's pins (24 nm squares on M4) lie along its south edge, inside
an M4 obstruction that covers the whole macro, with 96 nm supply bars
starting 48 nm inside the edge. Any via on the pin has an M4 landing wider
than the pin, which is what shorted in attempt 1. A stub that keeps to the
pin's 24 nm inside the macro and carries the pin on M4 out of it, with the
via outside, touches neither the obstruction nor the bars.

The technology LEF gives M4 a width of 24 nm, a pitch of 48 nm, an area of
0.002 um2, the widths 24, 120, 216, 312 and 408 nm (WIDTHTABLE), RECTONLY and
RIGHTWAYONGRIDONLY. It has no rule of its own for wrong-way width. A 24 nm
stub therefore needs 84 nm of length for the area rule, and the kit's VIA45,
whose M4 landing is 46 nm wide across the stub, makes a shape that is not a
rectangle. The V4 enclosure is 11 nm on one axis and 0 on the other, so a
via with a 24 x 46 nm landing along the stub is allowed.

The flow's KLayout deck adds M4.W.5 (a horizontal width of at least 44 nm),
M4.AUX.3 (no bends) and M4.W.3 (no vertical width of an even multiple of
24 nm). A stub of 44 nm or more cannot lie within the pin inside the
obstruction, so such a stub can only meet the pin at its outer edge.

2.2 Trial
---------

``make top-pin-access-stub`` runs the trial of the R6 record (one turned
fakeram_256x128, a register on each of its 267 signal pins) with a stub on
every pin, drawn before detailed routing. The three kinds of stub are listed
below.

==========  ==========================================  ===================
Kind        Shape                                       Via outside macro
==========  ==========================================  ===================
narrow      24 nm wide, from the pin's inner edge to    VIA45
            two M4 pitches outside (120 nm)
narrow_via  as narrow                                   own via, 24 x 46 nm
                                                        M4 landing
wide        48 x 72 nm, meeting the pin's outer edge    VIA45
==========  ==========================================  ===================

The stubs are FIXED wiring. Written as ROUTED, the router tore them up with
the rest of each unfinished net and returned the 602 violations of attempt
1. With the narrow stubs the router joined every register to the stub's via
from below, as in this net of the narrow_via run::

    - wd_in[5] ( write_reg_6 D ) ( write_reg_5 QN ) ( u_ram wd_in[5] ) + USE SIGNAL
      + FIXED M4 ( 56316 50028 ) ( * 49932 ) VIA45_STUB
      + ROUTED M4 ( 56349 49836 ) RECT ( 8 -12 28 12 )
      NEW M5 ( 56316 49836 ) ( * 49932 )

The wide stubs were not taken as joined to the pins, and the router again
put a via on each pin.

2.3 Results
-----------

The router violations of each kind are listed below (build/pst_top/
pin_access_stub_KIND/summary.txt and run.log).

==========  ==========  ====================================================
Kind        Violations  By kind
==========  ==========  ====================================================
narrow      534         267 Rect Only, 267 RightWayOnGridOnly (M4)
narrow_via  267         267 RightWayOnGridOnly (M4)
wide        2,402       534 Short, 534 Width Table, 400 Metal Spacing,
                        267 Rect Only, 267 RightWayOnGridOnly, 133 Corner
                        Spacing (M4), 267 Cut Spacing (V4)
==========  ==========  ====================================================

The narrow_via run ends with::

    Violations left: 267 RightWayOnGridOnly on M4.

Each of the 267 markers covers one whole stub. The M4 to V4 rules of the
kit's deck were also run on a stream of the narrow_via trial (standard cells
from the kit's GDS, the SRAM empty as in the top's merge). They gave 534
M4.W.5 markers, the two long edges of every stub, and 2 M4.W.3 markers. The
upright control gave no M4.W.5 marker.

2.4 Cause
---------

Both sets of rules treat M4 as a layer of horizontal shapes only. The
router's checker reads RIGHTWAYONGRIDONLY as forbidding an M4 shape that
runs across the tracks, and the deck wants 44 nm across every M4 shape,
where the pin leaves 24 nm between the obstruction's edges. No stub meets
both, so no whole-top run was made for this attempt.

3 Attempt 3: Split Window-Store Banks
=====================================

3.1 Approach
------------

Each window-store bank is built of two fakeram_256x64 halves on the same
address, enables and clock, the low half holding bits 63 to 0. The halves
have the same area as one fakeram_256x128 (2 x 702.24 um2) and stand
upright at 42 um, with their pins on the west edge as the chain-state SRAMs
have today. The strip is 42 + 2 x 5.4 = 52.8 um, rounded to 52.92 um.

The plan is selected by TOP_SRAM_PLAN=split (settings(sram_orientation)
split). The window store stands in eight pairs from 40 um east of the core
edge, one pair a bank, half 0 at MY and half 1 at R0 around a 14 um pin
channel, with 5.4 um between pairs (split_store_gap). The chain-state SRAMs
stand side by side at the east end, both at R0, 14 um apart
(split_state_gap), so that the east one's pins face the gap. Tiles, pins,
taps, blockages and the grid are those of the upright plan.

The RTL holds one fakeram_256x128 a bank, so the netlist of this plan is a
copy of the synthesized one with each bank replaced by its two halves
(flow/top/split_banks.py). ``make top-split`` writes it and runs the whole
flow in build/pst_top_split.

3.2 Trial
---------

``make top-pin-access-split`` places one bank as two halves (MY and R0)
around a 14 um channel, with a register on every pin and shared address and
enable registers, and routes it. It routed with no violation and every pin
reached.

3.3 Whole Top
-------------

The figures of the upright plan (build/pst_top) and of the split plan
(build/pst_top_split) are listed below. Placed timing is that of
``make top-report TOP_STAGE=place MODE=func``, with ideal clocks.

==============================  ========================  ========================
Figure                          Upright                   Split
==============================  ========================  ========================
die                             568.296 x 185.76 um       568.296 x 143.64 um
die area                        105,567 um2               81,630 um2
aspect                          3.06:1                    3.96:1
strip                           95.04 um                  52.92 um
SRAMs                           10                        18
utilization (floorplan)         61.2%                     79.4%
strip utilization               11.0%                     22.9%
placed setup / hold, SS         +0.30 / -2.55 ps          +16.04 / -2.79 ps
global route, edges over        2,410 (2,791 tracks)      18,532 (31,779 tracks)
adjusted capacity
global route, edges short of    0                         0
free tracks
router violations               0                         0
final setup / hold, SS          0.0 / +11.15 ps           0.0 / +40.61 ps
design area                     65,488 um2, 63%           65,564 um2, 82%
==============================  ========================  ========================

Global routing of the split plan has no overflow, but reports a crowded
band along the window store where the upright plan reported none::

    [INFO GRT-9010] 18532 gcell edges exceed the adjusted capacity by 31779 tracks; all have free tracks.
    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 137% near (80.9, 98.0) um.

Of the 10,054 crowded gcells in congestion.rpt, 97% lie in the strip west
of x = 250 um, over the input end and the first four pairs, where the strip
logic has only the channels, the gaps and the two bands. Detailed routing
fell from 3,427 violations in its first iteration to none, and the ECO
stage's route ended with none. The final report reads::

    worst slack max 0.00
    worst slack min 40.61
    tns max 0.00
    Design area 65564 um^2 82% utilization.

The floorplan check (scripts/check_floorplan.py) passes 9 items and fails
2: the aspect, which meets about 4:1 while signoff/pending still lists it,
and the macro orientation, which counts 18 SRAMs against 10.

4 Conclusion
============

The results of the three attempts are listed below.

=========  ==============================  ==========  ===========  =======
Attempt    Approach                        Trial       Die (um2)    Aspect
=========  ==============================  ==========  ===========  =======
1 (R6)     turned bank, via on the pin     602         not run      --
2          turned bank, M4 stub out of     267 to      not run      --
           the macro                       2,402
3          banks of two upright            0           81,630       3.96:1
           fakeram_256x64 halves
=========  ==============================  ==========  ===========  =======

The kit's rules leave no way into a turned fakeram_256x128, so the window
store can only fit a 4:1 die as lower macros. The split plan meets the area
goal and about 4:1, and routes clean with timing met in the flow, but it is
ruled out by the requirements, which name ten SRAMs with a window store of
eight 256 x 128 banks, where the plan has eighteen. Its netlist is also not
the RTL's, so the equivalence checker and sign-off could not judge it.

The upright plan therefore stays the design's (settings(sram_orientation)
upright, ``make top``), and its floorplan is unchanged by this work. The
aspect (3.06:1) and die-area (105,567 um2) rows stay open after three
attempts, with the cause that a turned fakeram_256x128 cannot be reached on
M4 under the kit's rules, and that the only outline of about 4:1 that
routed needs more SRAMs than the requirements allow.

5 Not Checked
=============

Sign-off was not run on the split plan, so its drc, lvs, IR drop, timing at
TT and FF, port skew, scan shift and flat timing are unknown. Its netlist
was not proved equal to the RTL, and pdngen dropped the M5 to M6 vias at 12
places of the strip's bands (PDN-0195). The deck check of attempt 2 was run
by hand on the M4 to V4 rules only, and not on the whole deck.

The netlist-editing script of attempt 3 has been retired. Its replacement is
the derivative's own synthesis from its RTL, with each bank split by the
define PST_SPLIT_BANKS, described in the record "Derivative with Split
Window-Store Banks".
