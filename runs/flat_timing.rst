.. ======================================================================
.. flat_timing.rst : flat timing of the top with its tiles from their gates
.. ======================================================================

=====================================
Flat Timing of the Top
=====================================

1 Run
=====

pst_top holds sixteen hardened pst_tile instances beside the strip logic and
its ten SRAMs. The top's own timing reads each tile as its abstract timing
view, so the paths inside a tile and the tile's real clock tree are not seen
there. The flat runs time the whole block from its gates instead::

    make flat-timing
    make flat-compare

``make flat-timing`` copies the routed database and netlist of each level,
and the tile's views, into build/flat/inputs/, and stops unless the copies
are one set (the tile's views made from this tile, the top built on these
views). It writes one SPEF a level from the copied database with the
platform's RC rules (flow/flat_spef.tcl). flow/flat_timing.tcl then runs in
the router once for each mode and corner, with two threads. Each session
reads the kit's Liberty in the R, L and SL flavours at one corner and the
SRAM views, links pst_top with the tile's routed netlist, reads the top's
SPEF and the tile's SPEF once for each of the 16 instances (read_spef
-path), and reads constraints/pst_top.sdc with SIGNOFF_MODE set.
scripts/check_flat_timing.py writes build/flat/summary.txt and fails on any
negative slack, missing figure or section, or crashed run.

The runs timed 42,635 strip cells and 16 tiles of 11,814 cells, 231,659 in
all. Fill, decap and tap cells are linked as empty boxes. Every driver but
99 is annotated with parasitics, and those 99 drive no wire (unused read
outputs of two SRAMs, one adder's carry output, and unloaded buffers, four in
the strip and two in each tile). ``make flat-compare`` runs the top's own
report (flow/top/report.tcl on the tile's views, as ``make top-report
TOP_STAGE=final`` does, at every mode and corner) and the tile's own report,
on the same copies.

2 Results
=========

The figures of the last run (run 4 of section 4) are listed below. Slack is
in ps.

======  ======  ==========  ==========  =======  ========  =======  =============  ========
Mode    Corner  WNS         TNS         Failing  WHS       Failing  Unconstrained  Time (s)
======  ======  ==========  ==========  =======  ========  =======  =============  ========
func    SS      -591.32     -3,760.09   34       +30.59    0        0              10.0
func    TT      -265.74     -573.69     3        +13.32    0        0              9.6
func    FF      -86.16      -107.17     2        +5.57     0        0              10.0
shift   SS      +138.06     0           0        +30.59    0        0              8.9
shift   TT      +258.71     0           0        +13.32    0        0              8.8
shift   FF      +325.65     0           0        +5.57     0        0              9.3
======  ======  ==========  ==========  =======  ========  =======  =============  ========

The worst paths of each kind are listed below. In each mode the worst setup
path is the same at every corner, and hold is the same in both modes.

=================  =====  ===========================  ========================================================================
Mode and corner    Check  Start                        End
=================  =====  ===========================  ========================================================================
func, all          setup  ``scan_lockup_in_2/Q``       ``gen_tile[4].u_tile/g_cell[8].u_cell.stage1_h_up[11]$_DFF_P_/SI``
shift, all         setup  ``scan_in[2]``               ``scan_lockup_in_2/D``
all                hold   ``m_axis_tready``            ``u_egress.m_axis_tdata[49]$_DFFE_PP_/D``
=================  =====  ===========================  ========================================================================

The 34 failing endpoints at func SS are the first scan flop of tiles 0, 2, 4
and 6, fifteen ``stage3_e`` registers in cell 0 of tile 0 (down to -105.29
ps) and fifteen ``stage3_f`` registers in cell 8 of tile 15 (down to -46.59
ps). At TT and FF only the scan flops fail. Each session took 9 to 10 s and
1.5 GB, and ``make flat-timing`` took 60 s in all with the copies and the
extraction (4 s). ``make flat-compare`` took 13 s.

3 Comparison with the Top's Own Timing
======================================

The functional figures are compared below. The second column is the top's
own report. The third is the same abstract timing on the extracted SPEF of
the top instead of the report's global-route estimates, and the last column
is the flat run with the tiles' scan-input exception restated (3.1). Each
cell gives WNS / WHS in ps.

======  =================  =================  =================  =================
Corner  Top report         Abstract, SPEF     Flat               Flat, restated
======  =================  =================  =================  =================
SS      0.00 / +23.07      0.00 / +32.19      -591.32 / +30.59   -105.29 / +30.59
TT      0.00 / +4.95       0.00 / +15.10      -265.74 / +13.32   0.00 / +13.32
FF      0.00 / -6.41       0.00 / +5.51       -86.16 / +5.57     0.00 / +5.57
======  =================  =================  =================  =================

The strip's setup slack of 0.00 is the scan lockup latches, which borrow
what their inputs need. The columns differ for the reasons below.

3.1 Scan inputs of the tiles
----------------------------

In functional mode the SDC makes the paths into the tiles' scan inputs false
with ``set_false_path -to`` on ``gen_tile*/scan_in*``. On the abstract these
are pins of a cell, where paths end. In the flat design they are pins of a
module, which no path ends at, so the exception is dropped with a warning and
the paths are timed to the first scan flop inside the tile::

    set_false_path: no path can end at 'gen_tile[0].u_tile/scan_in[1]' or at 31 more of the list.

The path runs from the strip's lockup latch, which borrows 300 ps at SS,
through nine buffers of long wire to the tile's SI pin, and misses the
functional period by 591 ps. It meets the 5 ns shift period by 1,755 ps. With
scan_en held at 0 the SI pin is not read, so these misses are not real. The
last column shows the run with a copy of the SDC in which the exception reads
``-through $tile_scan_inputs``. That form binds on the module pin, so the 32
SI endpoints count as unconstrained and the rest of the functional figures
are seen. The SDC itself was not changed.

3.2 Constant inputs at the ends of the array
--------------------------------------------

The top ties the west chain inputs of tile 0 and the east chain inputs of
tile 15 (32 pins each) to constants. Flat timing carries these constants
into the tiles, and there the OA332 chain of the E and F compare in the end
cell is timed slower. On the first layout each stage took about 69 ps in
place of 45, although no pin of those cells was held and report_dcalc gave
the same arc delays. Tile 0 then misses by 105.29 ps and tile 15 by 46.59 ps
at SS, while the other fourteen tiles reach +17.02 ps, exactly the tile's own
figure. The tile timed alone in the router, with the 32 tied pins of tile 0
set by set_case_analysis, gives the same -105.29 ps. Tied one pin at a time,
the path loses little until the last E input, west_e_in[0], takes it from
+2.9 to -105.1 ps. OpenSTA (sta) on the same netlist, SPEF and case analysis
gives +31.06 ps on that endpoint with and without the constants. The cause
in the router's timer is not known, so this miss is not taken as real until
it is settled. The TT and FF runs do not miss on it.

3.3 Port budgets
----------------

The SDC counts the port budgets from the register whose clock arrival is
nearest the mean. On the abstract the mean is over the strip's registers
alone, because the tiles are macros. Flat, it includes the tiles' registers,
which are most of the block, and the reference is a tile register. The input
hold paths therefore move by the difference in that register's arrival,
which changes from layout to layout. The worst hold, on an input port in the
last three layouts, was 1.8 ps worse to 0.1 ps better flat on the last one,
3.3 to 5.0 ps better on the one before, and 6.5 to 12.1 ps worse on the
second. There flat timing missed by 1.11 ps at FF on ``s_axis_tdata[35]``,
where the abstract passed by 5.41 ps.

3.4 Estimated top wires
-----------------------

The top's own report times the final stage on global-route estimates. Its
hold at FF (-6.41 ps, on ``m_axis_tready``) is 11.9 ps worse than on the
extracted wires, and on the first layout its broadcast setup at SS was 60 ps
worse. The estimate is pessimistic here, and the extracted figures are
the ones to judge by.

3.5 Inside the tiles and at their edges
---------------------------------------

Hold inside the tiles is exactly the tile's own figure at every corner and
in all sixteen instances (+36.74, +21.88 and +10.34 ps at SS, TT and FF,
register to register). The tiles' shared tree above each tile is removed by
reconvergence pessimism, so no hold margin is lost flat here. The paths
across the tiles' edges (broadcast in, results out, and the chain between
neighbours) agree between the abstract on extracted wires and the flat run
to within 0.7 ps at every corner, so the views' clock latency matches the
real tree. The tile's own input budget (min delay 0) is much tighter than
the real chain: the worst chain hold flat is +53.3 ps at FF, against +10.1 ps
at the tile's own west_e_in port.

4 Layouts Timed
===============

The top was rebuilt three times while the work went on, once on a new tile,
and each of the four layouts was timed flat from its own copies. The
functional figures of each are compared below (WNS / WHS in ps).

======  ============================  ====================  ====================  ====================
Run     Layouts                       SS                    TT                    FF
======  ============================  ====================  ====================  ====================
1       top and tile at the start     -456.53 / +23.23      -177.31 / +7.42       -22.74 / -14.09
2       top rebuilt, same tile        -527.03 / +1.41       -220.51 / +0.28       -53.29 / -1.11
3       tile and top rebuilt          -579.44 / +25.58      -260.53 / +16.39      -83.03 / +6.62
4       top rebuilt, same tile        -591.32 / +30.59      -265.74 / +13.32      -86.16 / +5.57
======  ============================  ====================  ====================  ====================

Run 1 missed hold at FF on the write data of a chain-state SRAM
(``u_decide.chain_write_data[25]`` to ``g_chain[1]``, 51 endpoints), the
miss that the top's own sign-off run also found. Run 2 missed by 1.11 ps on
an input port (3.3). Runs 3 and 4 meet hold at every corner. The setup
misses in every run are those of 3.1 and 3.2.

5 Not Run
=========

The flat runs take every coupling capacitance as grounded, and check no
slew, capacitance or fan-out limit. Sign-off was not run on the flat
design. The cause of the end-cell delays in 3.2 is open, as is the SDC's
form of the scan-input exception (3.1). The abstract on extracted wires and
the restated exception were run by hand on copies under build/flat/scratch/,
not by make. The tile alone was compared at SS by ``make flat-compare`` and
at TT and FF by hand.
