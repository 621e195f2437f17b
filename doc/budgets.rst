.. ======================================================================
.. budgets.rst : port budgets of the hardened tile
.. ======================================================================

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

The bcast_ and rst_n inputs and the result_ outputs meet registers of the
top's broadcast pipeline and reduce, placed in the channel between the tile
rows. Inside the tile each of these ports meets a receive register or leaves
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

========================================  ============  ===========  ========
Ports                                     Input delay   Output delay Load
========================================  ============  ===========  ========
west_*_in, east_*_in                      340 ps
west_*_out, east_*_out                                  390 ps       16 fF
bcast_*, rst_n                            300 ps
result_*                                                265 ps       10 fF
scan_in, scan_out (functional)            300 ps        265 ps       10 fF
scan_in, scan_out (shift, 5 ns)           2000 ps       2000 ps      10 fF
========================================  ============  ===========  ========

scan_en is held at 0 in functional mode and at 1 in shift mode. In the layout
flow it is left free with a 300 ps input delay, so that repair sees the shift
paths and gives them hold buffers.

7.4 Outline and supply
----------------------

The tile's core is sized from its netlist, with every flop counted as its
scan twin and 4% added for taps, the clock tree and repair, at a utilization
of 72% and a width of 1.5 times the height. The resulting sizes at
CELLS_PER_TILE = 9 are listed below.

===========================  ===================
Item                         Value
===========================  ===================
cell area, scan flops        1,819 um2
core                         62.37 x 42.12 um
die (1.08 um margin)         64.53 x 44.28 um
chain pin band               2.1 to 11.0 um
chain pin pitch              0.192 um a layer
M5 straps                    0.312 um, 2.16 um pitch
M6 straps and supply pins    0.288 um, 5.4 um pitch, from 13.1 um
===========================  ===================

The supply is fed at the M6 pins, and the tile's own share of the static
drop is 0.4%. Most of the drop lies in the M1 and M2 rails between the M5
straps, so the straps are wide and close. No M6 strap crosses the band of
chain pins, which use M6 too.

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
