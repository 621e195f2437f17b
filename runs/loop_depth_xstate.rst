.. ======================================================================
.. loop_depth_xstate.rst : link depth and four-state reset runs
.. ======================================================================

=====================================
Link Depth and Four-State Reset Runs
=====================================

1 Link Depth
============

The array's step works only if every cell sees its neighbours' stage 4
outputs of the step before, so a link from one cell's stage 4 registers to a
neighbour's stage 4 registers must pass exactly four registers (stage 1 to
stage 4 of the neighbour), inside a tile and across every tile crossing.
scripts/check_loop_depth.py reads the routed netlists into one flat graph
(the top's sixteen pst_tile instances from the tile's netlist), takes the
sequential cells from the kit's SEQ Liberty views and follows every stage 4
register of the east fields (q, h, e) and of the west fields (r, h, f) on
its own. Scan-in and scan-enable pins are not followed, and a path ends at
the tile's result ports, because the end cells' results return to the array
only through the strip's control. A missing path, a loop of registers on a
link, an unparsed netlist line or a missing file fails the run.

The runs read copies of the netlists, taken at the start of each run. The
results are listed below.

=================================  ============  ============  ==========  ========  ======
Run                                Netlists      Crossings     Registers   Time      Result
=================================  ============  ============  ==========  ========  ======
make check-loop-depth-tile         f4bf15b9      16 and 4      4 to 4      8 s       pass
make check-loop-depth-top          1b05c38b      30 and 256    4 to 4      24 s      pass
=================================  ============  ============  ==========  ========  ======

The netlists are named by the first digits of their SHA-256 sums, and the
netlist case of section 2 read the same two. The tile run covers
its 16 cell crossings and four edge rows, which show four registers from a
chain input to the edge cell's stage 4 and none from a stage 4 register to a
chain output. The top run covers the 30 tile crossings, the turn from tile 7
to tile 8 among them, and the 256 crossings inside the sixteen tiles. In
every row all 37 link registers reached the neighbour. The lines of the top's
report at the turn are these.

::

  ok    gen_tile[7] g_cell[8] -> gen_tile[8] g_cell[0]     east   37/37    4    4   turn between the rows
  ok    gen_tile[8] g_cell[0] -> gen_tile[7] g_cell[8]     west   37/37    4    4   turn between the rows
  286 passed, 0 failed

2 Four-State Reset
==================

tb/pst_reset_xcheck.sv starts pst_top with every register at X, holds rst_n
low for the minimum of 8 cycles with the inputs at legal values and checks
each cycle for 64 cycles after it. The rules it checks are listed below.

=================================================  ==========================================
Rule                                               Cycles
=================================================  ==========================================
s_axis_tready low                                  2 to 8 (reset)
m_axis_tvalid low                                  3 to 8, then until a request is taken
s_axis_tready, m_axis_tvalid, m_axis_tlast known   3 on
m_axis_tdata and m_axis_tuser known                while m_axis_tvalid is high
s_axis_tready high within 17 cycles after reset    9 to 25
readbacks of SCORING, SUBREAD_COUNT and BAND       0x2442, 0 and 144, all fields known
=================================================  ==========================================

A guard fails the run if s_axis_tready and m_axis_tvalid are known before the
first edge, which would mean that the run did not start from X. The results
of make check-xstate are listed below.

============================================  ========  ==============================  ======
Case                                          Time      s_axis_tready after reset       Result
============================================  ========  ==============================  ======
RTL of designs/pst_top.json, SRAM models      0.2 s     cycle 15                        pass
routed top and tile netlists, cell models     1.7 s     cycle 15                        pass
============================================  ========  ==============================  ======

Both cases read the same three readbacks. The netlist case also passed with
2,000 cycles after reset (2.3 s).

3 Findings
==========

The design's outputs stay known and correct after a reset that is shorter
than the specification's minimum. Every length from 2 to 7 cycles passed all
the output rules, in the RTL and in the netlist, so the 7-cycle run of make
check-xstate-short-reset fails on the bench's own rule that rst_n is held for
8 cycles, not on the design. Only a 1-cycle reset showed unknown outputs:
m_axis_tvalid is X in cycle 2 in both, and the netlist also has s_axis_tready
at X in cycle 3, where the RTL's if statement takes the unknown reset as
false. The netlist case is therefore the stronger of the two.

scan_out is not among the checked outputs. The RTL ties it low, but in the
routed netlist it is the last flop of each chain, and it reads ``xxx1`` in
functional mode after reset (+scan_out_known shows it).

4 Not Checked
=============

The reset window holds no subread, so the array's state after reset reaches
the outputs only through the readbacks. A reset in mid-batch is left to the
main testbench. The link depth check does not cover the chain ends (the
feeder into tile 0 and tile 15's unused east outputs) or the shadow chains.
