.. ======================================================================
.. top_derivative_clock.rst : the derivative's clock balance and slew
.. ======================================================================

=============================================
Derivative Clock Balance
=============================================

1 The Miss
==========

Release 1.1 listed a flat-timing miss of the derivative pst_top_split:
setup -6.07 ps at SS in functional mode, m_axis_tready to
u_egress.m_axis_tdata[57] (record "Derivative with Split Window-Store
Banks", run 36). Its record gave the cause as the strip's port registers
clocked at 454 ps (u_egress) and 473 ps (u_stream_buffer) against the port
budgets' reference, a tile register at 553.7 ps. Those two figures are not
of one kind: the port registers' are early arrivals, which capture a setup
path, and the reference's is the late arrival, which launches the input
delay. The 5% derates put about 70 ps between the two at any register of a
500 ps tree, in the top's own sign-off as much as in flat timing. The
figure that tells the two timings apart is the mean arrival of each side,
each register midway between its early and late arrival, as the sign-off's
port budgets count it.

The release 1.1 layout was rebuilt from commit eea00b9 (the same layout:
flat timing read -6.07 ps again) and measured so at every stage, at SS, in
one session a corner. The strip's registers are the 8,497 flops and
latches of the top; the tiles' registers are taken at their clk pin plus
the midpoint of the tile view's min and max clock tree paths at the pin's
slew, which is what the balance of the clock-tree stage reads
(flow/top/tile_clock.tcl).

==========================  ===============  ===============  ==============  ========
Stage (parasitics)          Strip registers  Tile clk pins    Tiles' regs     Strip
==========================  ===============  ===============  ==============  ========
clock tree (placement)      529.6 ps         318.5 ps         528.1 ps        +1.5 ps
global route (estimate)     589.5            373.8            579.8           +9.7
detailed route (extracted)  495.3            310.1            516.0           -20.7
ECO, after the trim         495.3            317.3            523.2           -27.9
flat timing, OpenSTA        495.2            --               519.8           -24.6
==========================  ===============  ===============  ==============  ========

Release 1.0 measured the same way read +9.8 ps at the clock-tree stage and
+0.3 ps after its ECO (+0.2 ps in the ECO's own report), which is why its
flat timing met.

2 Where the Balance Took Its Wrong Figure
=========================================

Each of the places that the derivative's balance could take its figure
from was read in turn.

- The tile's timing view and corner: the clock-tree stage reads
  pst_tile_SS.lib, which make writes in a session of its own for each
  corner. The tiles' registers read 519.8 ps in flat timing against 523.2
  ps from the clk pins and the view, 3.4 ps apart, and the view's midpoint
  (205.9 ps at 34.4 ps slew) against the tile registers' own mean insertion
  in flat timing (202.5 ps). The view is right.
- The point of the tile's tree: the midpoint of the view's min and max
  clock tree paths is the tiles' mean register to within the same 3.4 ps.
- The strip's register tree: its placement estimate at the clock-tree
  stage read 529.6 ps, and extraction 495.3 ps, 34.3 ps less. This is the
  wrong figure.
- The shorter strip's tile trunk: the tiles' clk pins read 318.5 ps at the
  clock-tree stage and 310.1 ps extracted, 8.4 ps less. In release 1.0,
  whose trunk crosses an 84 um strip, the trunk's estimate was 33.5 ps too
  slow and the register tree's 50.3 ps, so the two errors nearly cancelled.
  In the derivative's 52.9 um strip the trunk's error is small and the
  register tree's is not, which leaves 26 ps.
- The trim after the balance: the ECO slows the earlier side of each fork
  of the tile trunk on extracted wires (four forks here), which moved the
  tiles' mean 7.2 ps later.
- The eighteen SRAM clock pins: the SRAMs are macros, counted by neither
  mean, and their pins load leaves of the register tree, whose arrivals are
  in the strip's mean as routed. They set the clock-pin slew (section 4),
  not the balance.

So the balance was right on the estimate that it read, and that estimate
was 26 ps off for the derivative; the trim then added 7 ps on the same
side.

3 The Fix: Balance Again on Extracted Wires
===========================================

The ECO (flow/top/eco.tcl) now measures the two means again after the trim,
on its extracted wires, in the sign-off's terms: the strip's registers by
the sign-off's own mean clock arrival at SS, the tiles' registers at their
clk pins plus the view's midpoint (clock_balance.tcl, routed_offset). Where
the configuration sets routed_balance, it puts delay stages at the root of
the earlier side, each the buffer of balance_buffers that brings the two
closest, until they are within balance_tolerance (5 ps). The derivative
sets it; release 1.0 does not, and its ECO only reports the figure. Release
1.0 was rebuilt after the change and its routed DEF is unchanged
(sha256 be27f80d...).

Run 39 is the derivative with that change. The ECO reported::

    clock balance, routed, before: strip registers 495.3 ps, tiles' registers 523.0 ps (clk pin and view), strip -27.7 ps
    clock balance: stage 0, 1 x BUFx2_ASAP7_75t_R at the strip's roots, strip -3.4 ps
    clock balance, after the ECO: strip registers 520.5 ps, tiles' registers 523.1 ps (clk pin and view), strip -2.6 ps

and flat timing met setup at SS by +7.34 ps (m_axis_tready to
u_egress.m_axis_tdata[57], the endpoint of the old miss).

4 Clock-Pin Slew
================

The sign-off's worst clock-pin slew at TT was 59.1 ps against 60, at
u_ingress.store_well[32]. The leaves of the register tree were read at TT
on the router's extraction, grouped by net:

==========================  ========  =====  =====  ==========  ========
Leaf net                    Driver    Sinks  SRAMs  Wire (um)   Slew, TT
==========================  ========  =====  =====  ==========  ========
clknet_leaf_141_clk         BUFx12f   9      2      21.8        59.2 ps
clknet_leaf_325_clk         BUFx12f   24     1      22.7        42.5 ps
clknet_leaf_95_clk          BUFx12f   13     1      30.8        42.1 ps
the 14 others with an SRAM  BUFx12f   13-24  1      18-31       36-41 ps
leaves without an SRAM      BUFx8/12  23-40  0      17-37       28 ps or less
==========================  ========  =====  =====  ==========  ========

One net sets the figure: clknet_leaf_141_clk carries the clk pins of both
halves of one pair (bank 2, half 1 and bank 3, half 1), which face each
other across one channel, so that their nearest flop was the same. The
clock-tree stage hangs each SRAM on the leaf of its nearest flop after the
tree is built (flow/top/cts.tcl); its driver was already the strongest
clock buffer, and the leaf split only moves flops. Where the configuration
sets sram_leaf_share, a leaf now takes at most that many SRAM clock pins,
and the next SRAM goes to the nearest flop on another leaf. The derivative
sets one; release 1.0 keeps its own (no limit), and its DEF is unchanged.

Run 40 is run 39 with that change. The worst leaf read 44.2 ps at TT on the
router's extraction (clknet_leaf_130_clk, one SRAM), and the sign-off's
clocks check 43.9 ps at u_ingress.store_well[28].

5 Results
=========

Run 40's ECO reported::

    clock balance, routed, before: strip registers 504.8 ps, tiles' registers 533.1 ps (clk pin and view), strip -28.3 ps
    clock balance: stage 0, 1 x BUFx2_ASAP7_75t_R at the strip's roots, strip -3.9 ps
    clock balance, after the ECO: strip registers 530.8 ps, tiles' registers 534.1 ps (clk pin and view), strip -3.2 ps

and flat timing (make flat-timing) read the strip's registers 0.4 ps before
the tiles' at SS: the views and flat timing agree within 2.8 ps, where they
disagreed by 24.6 ps, as release 1.0's agree. At TT and FF the strip comes
8.9 and 16.2 ps before the tiles, because the tile trunk is LVT and the
register tree RVT; the balance is made at SS, where setup binds.

Flat timing of run 40 met setup and hold at every mode and corner. The
worst paths by kind are listed below (ps; the lockup latches borrow time and
read 0.0 of setup).

==========  =======  =======  =======  =======  =======  =======
Kind        SS       TT       FF       SS hold  TT hold  FF hold
==========  =======  =======  =======  =======  =======  =======
all         0.00     0.00     0.00     +31.16   +19.36   +10.77
flops       +9.59    +109.21  +155.74  +31.16   +19.36   +10.77
SRAM pins   +66.61   +242.52  +334.36  +93.22   +44.75   +13.23
inputs      +9.59    +109.21  +155.74  +42.99   +27.18   +21.58
outputs     +97.72   +179.66  +229.22  +94.41   +54.57   +30.47
tiles       +20.75   +243.61  +359.42  +38.08   +22.96   +11.11
==========  =======  =======  =======  =======  =======  =======

Shift mode met with +238.26 / +315.05 / +352.94 ps of setup and the same
hold. The sign-off's timing and clock checks on run 40 (signoff run
--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions)
all passed: setup 0.0 ps at every corner (the lockup latches), output setup
+98.5 ps at SS, hold +31.0 / +19.1 / +8.1 ps at SS / TT / FF (the FF one on
s_axis_tdata[58] into the input buffer), port skew 21.6 ps against 37.0,
clock-pin slew 43.9 ps at TT against 60. Neighbouring-tile skew is in the
release record. Hold buffers were not added by the ECO, which repairs setup
only.

The miss is closed with one change at its cause; no other attempt was
needed, and pst_top_split_flat_timing left signoff/pending.

6 Run Table
===========

====  ===========================  ============  ==========  =========  ===========
Run   Change                       Stage         Flat setup  Flat hold  Slew, TT
====  ===========================  ============  ==========  =========  ===========
36    release 1.1 layout           flat timing   -6.07       +7.67 FF   59.1 ps
39    balance on routed wires      flat timing   +7.34       +10.36 FF  59.2 ps *
40    one SRAM clock pin a leaf    flat timing   +9.59       +10.77 FF  43.9 ps
====  ===========================  ============  ==========  =========  ===========

\* router's extraction; the others are the sign-off's clocks check.

7 Not Run
=========

The flat timing in the router's timer was not run on runs 39 and 40. The
balance at TT or FF, and gating the SRAM clocks, were not tried.
