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

2 Views
=======

The views that `make handoff` builds are listed below. Every view is built
from the committed sources, and none is committed.

======================  ==================================================  ===================
View                    Level                                               Built by
======================  ==================================================  ===================
GDS                     pst_tile, pst_top (tiles and SRAMs merged)          make tile, make top
LEF abstract            pst_tile, pst_top                                   make tile, make top
Liberty SS, TT, FF      pst_tile, pst_top, one session each corner          make tile, make top
netlist                 pst_tile, pst_top                                   make tile, make top
SPEF                    pst_tile, pst_top                                   make signoff
SDC                     constraints/pst_tile.sdc, constraints/pst_top.sdc   committed
======================  ==================================================  ===================

The SRAMs are the kit's fakeram_256x128 and fakeram_256x64. They have
abstract views and a typical-only timing model, so every figure that rests on
them is an estimate.

3 Placement
===========

The block is placed at R0 or MY, with the subread stream on its west edge and
the pass-record stream on its east edge. The adapter finder must abut the west
edge, because s_axis carries 330 ps of input delay. The consensus dispatcher
may sit across a channel from the east edge, within the 370 ps output budget
of m_axis. Signals use M1 to M7; M8 and M9 carry the block's power mesh.

4 Clock and Reset
=================

clk enters on the west edge and is balanced inside the block. The clock pin
must be driven with a slew that the clock tree's first buffer accepts (the
sign-off driver is BUFx4_ASAP7_75t_R). rst_n must be held low for at least
8 cycles, and s_axis_tready stays low for at most 16 cycles after it rises.

5 Power
=======

The block is fed from the chip's bumps over it: VDD and VSS pads on a 50 um
grid, each a 16 um pad on M9. The static drop limit of 3% per rail is shared,
2.6% to the top's grid from the bumps to the tile pins and 0.4% inside each
tile. The SRAMs are taken at 4 mW each.

6 Test
======

scan_en selects shift. The block has four scan chains, scan_in[k] to
scan_out[k], each passing through four tiles. ASAP7's scan flip-flop has only
an inverting output, so the chain data may leave inverted. Shift runs at up
to 200 MHz.
