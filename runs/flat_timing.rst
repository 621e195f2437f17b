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
    make flat-timing-router
    make flat-compare

``make flat-timing`` copies the routed database and netlist of each level,
and the tile's views, into build/flat/inputs/, and stops unless the copies
are one set (the tile's views made from this tile, the top built on these
views). The router writes one SPEF a level from the copied database with the
platform's RC rules (flow/flat_spef.tcl). flow/flat_timing_sta.tcl then runs
in OpenSTA once for each mode and corner, three sessions side by side with
one thread each. Each session reads the kit's Liberty in the R, L and SL
flavours at one corner and the SRAM views, links pst_top with the tile's
routed netlist, reads the top's SPEF and the tile's SPEF once for each of
the 16 instances (read_spef -path), and reads constraints/pst_top.sdc with
SIGNOFF_MODE set. scripts/check_flat_timing.py writes
build/flat/sta/summary.txt. It fails on any negative slack, missing figure
or section, crashed run, or unconstrained endpoint beyond the 32 chain heads
of functional mode (4.1).

``make flat-timing-router`` runs the same sessions in the router's timer
(flow/flat_timing.tcl, two threads, one session at a time) and writes
build/flat/router/summary.txt. It is kept for comparison only (section 2).

The runs timed 42,635 strip cells and 16 tiles of 11,814 cells, 231,659 in
all (run 4). Fill, decap and tap cells are linked as empty boxes. Every
driver but 99 was annotated with parasitics in run 4, and those 99 drive no
wire (unused read outputs of two SRAMs, one adder's carry output, and
unloaded buffers, four in the strip and two in each tile). Run 7 leaves 101
drivers unannotated. ``make flat-compare`` runs the top's own report
(flow/top/report.tcl on the tile's views, as ``make top-report
TOP_STAGE=final`` does, at every mode and corner) and the tile's own report,
on the same copies.

2 OpenSTA in Place of the Router's Timer
========================================

The router's timer times the OA332 compare chain of the end cells of tiles 0
and 15 far slower than OpenSTA does on the same netlist, SPEF and case
analysis (4.2), and the cause is not known. It was therefore taken as
failing at this step, and OpenSTA 3.1.0 has timed the flat sessions since
run 5. The SPEF is still extracted by
the router. On the copies of run 7 the two timers give the following slack
at SS for the same endpoints (ps).

====================================================================  ========  ========
Endpoint                                                              Router    OpenSTA
====================================================================  ========  ========
``gen_tile[15].u_tile/g_cell[8].u_cell.stage3_f[5]$_DFF_P_/D``        -67.12    +51.63
``gen_tile[7].u_tile/g_cell[8].u_cell.stage3_f[5]$_DFF_P_/D``         +36.70    +51.63
``gen_tile[0].u_tile/g_cell[0].u_cell.stage3_e[9]$_DFF_P_/D``         -16.72    +98.51
``gen_tile[7].u_tile/g_cell[0].u_cell.stage3_e[9]$_DFF_P_/D``         +88.42    +98.51
====================================================================  ========  ========

In OpenSTA the end cells give exactly the slack of the same endpoints in
tile 7. The router is slower in tile 7 as well. There its first AO32x1 and OA332x1 of the chain take 57.80
and 60.76 ps, against 52.26 and 53.17 ps in OpenSTA at the same slew and
load, while the other cells of the path agree to 0.5 ps.

2.1 Clock gates in shift mode
-----------------------------

With scan_en held at 1, OpenSTA 3.1.0 loses the rising clock edge at every
ICGx1 cell in the tiles. The kit's view of the gate has a fall-only CLK to
GCLK arc under the condition ENA + SE, and once that condition is known to
be true the unconditional arc, which carries both edges, is disabled.
Without a remedy 66,798 endpoints in the tiles are left unconstrained in
shift. The script therefore sets the SE pins of the 288 gates to don't-care
(set_logic_dc) in shift mode, so that the unconditional arc is timed. Its
fall delay equals that of the conditional arc, and scan_en still holds every
gate open. Each of the 288 pins gives one warning 1521 in the log, and the
pins, which no longer carry a constant but still have no arrival, are left
out of the unconstrained count. Functional mode needs no such setting.

2.2 Results
-----------

The figures of run 7 are listed below. Slack is in ps.

======  ======  ==========  ==========  =======  ========  =======  =============  ========
Mode    Corner  WNS         TNS         Failing  WHS       Failing  Unconstrained  Time (s)
======  ======  ==========  ==========  =======  ========  =======  =============  ========
func    SS      -11.63      -11.63      1        +21.41    0        32             187.2
func    TT      0.00        0           0        +12.49    0        32             189.0
func    FF      0.00        0           0        +7.57     0        32             183.0
shift   SS      +199.62     0           0        +21.41    0        0              197.0
shift   TT      +290.27     0           0        +12.49    0        0              196.3
shift   FF      +339.87     0           0        +7.57     0        0              200.1
======  ======  ==========  ==========  =======  ========  =======  =============  ========

The worst paths of each kind are listed below. The functional setup slack of
0.00 is the scan lockup latches, which borrow what their inputs need.

===============  =====  ====================================  =========================================
Mode and corner  Check  Start                                 End
===============  =====  ====================================  =========================================
func SS          setup  ``s_axis_tvalid``                     ``u_stream_buffer.in_ready$_SDFF_PP0_/D``
func TT, FF      setup  ``scan_in[3]``                        ``scan_lockup_in_3/D``
shift, all       setup  ``scan_in[3]``                        ``scan_lockup_in_3/D``
SS, both modes   hold   ``u_decide.queue_read[0]$_DFFE_PP_``  ``u_decide.work_entry[11]$_DFFE_PP_/SI``
TT, both modes   hold   ``m_axis_tready``                     ``u_egress.m_axis_tvalid$_DFFE_PP_/D``
FF, both modes   hold   ``m_axis_tready``                     ``u_egress.m_axis_tdata[42]$_DFFE_PP_/D``
===============  =====  ====================================  =========================================

Inside the tiles the worst setup at SS is +20.75 ps (cell 3 of tile 15) and
the worst hold is +38.08, +22.96 and +11.11 ps at SS, TT and FF. The 32
unconstrained endpoints of functional mode are the chain heads behind the
scan-input exception (4.1). Each session took 183 to 200 s and 3.5 GB.
``make flat-timing`` took 6.0 min in run 6, with the copies and the top's
extraction, and 6.5 min in run 7, where the copies were current. Both ran
beside other layout and sign-off jobs.

2.3 Setup miss on the subread valid input
-----------------------------------------

At func SS one endpoint misses, in both timers (OpenSTA -11.63 ps, router
-11.45 ps on the same copies). It also missed in runs 5 and 6, by 8.47 ps.
The path starts at the input port with the 330 ps subread budget, counted
from the clock arrival of the register nearest the mean (4.3)::

    614.08 ^ gen_tile[14].u_tile/g_cell[5].u_cell.stage4_f[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    944.08 v input external delay
    952.21 v s_axis_tvalid (in)
   1129.68 v rebuffer11549/Y (BUFx12f_ASAP7_75t_L)
   1248.82 ^ u_stream_buffer.in_ready$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
   1282.78 ^ u_stream_buffer.in_ready$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
    -11.63   slack (VIOLATED)

Six buffers carry the port to the stream buffer (177 ps), and five gates
follow (119 ps). Flat, the reference register is a tile register whose
clock arrives 72 ps after that of in_ready. The top's own timing on the
tile's views and the extracted top SPEF, run by hand on the same copies,
takes a strip register (``u_decide.chain_well[1]$_DFFE_PP_``, 599.46 ps) and
passes this path by 3.03 ps. The miss is therefore the 14.6 ps shift of the
reference register between the two views, on a path with little margin. No
change was made to the design, the constraints or the layout.

2.4 Other differences between the timers
----------------------------------------

The budget paths at the ports differ between the timers on the copies of
run 7, as listed below (slack in ps).

======  ==================================================  ========  ========
Corner  Check                                               Router    OpenSTA
======  ==================================================  ========  ========
SS      setup, ``s_axis_tvalid`` to ``in_ready``            -11.45    -11.63
SS      hold, ``m_axis_tready`` to ``m_axis_tdata[54]``     +18.15    +23.85
FF      hold, ``m_axis_tready`` to ``m_axis_tdata[42]``     +4.88     +7.57
SS      setup, output ``s_axis_tready``                     +28.65    +96.24
SS      hold, output ``scan_out[3]``                        +43.18    +100.89
FF      hold, output ``scan_out[3]``                        +14.93    +49.17
======  ==================================================  ========  ========

At the input ports the two agree to a few ps. At the output ports OpenSTA
takes the reference register's late clock arrival for setup and its early
arrival for hold, while the router takes the opposite, less the
reconvergence pessimism. OpenSTA is the more optimistic of the two there, by
57 to 68 ps at SS and 34 ps at FF, and no output port misses in either
timer. Hold inside the tiles is the same in both (+11.11 ps at FF).

3 Router Results of Run 4
=========================

The figures of run 4 (section 5), the last run that the router's timer
made for ``make flat-timing``, are listed below. Its SDC still named the
tiles' scan inputs by -to (4.1). Slack is in ps.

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

4 Comparison with the Top's Own Timing
======================================

The functional figures of run 4 are compared below. The second column is
the top's own report. The third is the same abstract timing on the extracted
SPEF of the top instead of the report's global-route estimates, and the last
column is the flat run with the tiles' scan-input exception restated (4.1).
Each cell gives WNS / WHS in ps.

======  =================  =================  =================  =================
Corner  Top report         Abstract, SPEF     Flat               Flat, restated
======  =================  =================  =================  =================
SS      0.00 / +23.07      0.00 / +32.19      -591.32 / +30.59   -105.29 / +30.59
TT      0.00 / +4.95       0.00 / +15.10      -265.74 / +13.32   0.00 / +13.32
FF      0.00 / -6.41       0.00 / +5.51       -86.16 / +5.57     0.00 / +5.57
======  =================  =================  =================  =================

The strip's setup slack of 0.00 is the scan lockup latches, which borrow
what their inputs need. The columns differ for the reasons below.

4.1 Scan inputs of the tiles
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
are seen. The SDC has since been changed to this form, which runs 5 to 7
read.

4.2 Constant inputs at the ends of the array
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
in the router's timer is not known, so this miss is not taken as real, and
OpenSTA now times the flat sessions (section 2). The TT and FF runs do not
miss on it.

4.3 Port budgets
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

4.4 Estimated top wires
-----------------------

The top's own report times the final stage on global-route estimates. Its
hold at FF (-6.41 ps, on ``m_axis_tready``) is 11.9 ps worse than on the
extracted wires, and on the first layout its broadcast setup at SS was 60 ps
worse. The estimate is pessimistic here, and the extracted figures are
the ones to judge by.

4.5 Inside the tiles and at their edges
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

5 Layouts Timed
===============

The top was rebuilt many times while the work went on, twice on a new tile,
and nine of its layouts were timed flat, each from its own copies. One
layout finished between runs 5 and 6 was not timed flat. Runs 1 to 4 were
timed by the router and runs 5 to 9 by OpenSTA. Runs 5 and 7 were
also timed by the router on the same copies. The functional figures of each
are compared below (WNS / WHS in ps).

=========  ============================  ====================  ====================  ====================
Run        Layouts                       SS                    TT                    FF
=========  ============================  ====================  ====================  ====================
1          top and tile at the start     -456.53 / +23.23      -177.31 / +7.42       -22.74 / -14.09
2          top rebuilt, same tile        -527.03 / +1.41       -220.51 / +0.28       -53.29 / -1.11
3          tile and top rebuilt          -579.44 / +25.58      -260.53 / +16.39      -83.03 / +6.62
4          top rebuilt, same tile        -591.32 / +30.59      -265.74 / +13.32      -86.16 / +5.57
5          tile and top rebuilt          -8.47 / +38.08        0.00 / +22.96         0.00 / +11.11
5 router   same copies                   -67.12 / +33.73       0.00 / +23.00         0.00 / +11.11
6          top rebuilt, same tile        -8.47 / +21.77        0.00 / +12.92         0.00 / +7.72
7          top rebuilt, same tile        -11.63 / +21.41       0.00 / +12.49         0.00 / +7.57
7 router   same copies                   -67.12 / +18.15       0.00 / +10.30         0.00 / +4.88
8          input buffer fenced           0.00 / +16.99         0.00 / +6.35          0.00 / +1.91
9          new clock structure (run 24)  0.00 / +33.31         0.00 / +19.29         0.00 / +11.11
=========  ============================  ====================  ====================  ====================

Run 1 missed hold at FF on the write data of a chain-state SRAM
(``u_decide.chain_write_data[25]`` to ``g_chain[1]``, 51 endpoints), the
miss that the top's own sign-off run also found. Run 2 missed by 1.11 ps on
an input port (4.3). Runs 3 to 7 meet hold at every corner. The setup
misses of runs 1 to 4 are those of 4.1 and 4.2. Runs 5 to 7 read the SDC
with the exception by -through and miss setup only on in_ready at SS (2.3).
The router adds 29 endpoints in the end cells of tiles 15 and 0 there, in
both runs. Runs 8 and 9 time the layouts of records "Top Input Path" and
"Top Clock Structure" and meet every mode and corner. From run 8 on, the
summary also gives edge-triggered flops, inputs and outputs apart, because
the functional 0.00 ps is the scan lockup latches. In run 9 the worst flop
setup is +20.75 ps at SS (inside tile 1), the worst input to a flop +44.38 ps
(rst_n) and the worst output +120.10 ps.

6 Not Run
=========

The flat runs take every coupling capacitance as grounded, and check no
slew, capacitance or fan-out limit. Sign-off was not run on the flat
design. The cause of the end-cell delays in the router's timer (4.2) is
open. Whether the in_ready miss (2.3) is to be judged against the flat
reference register or against the strip's was not settled. Which timer takes the right clock arrival at the output ports (2.4) was
not settled, and the router's figures there are the more pessimistic. The
101 unannotated drivers of run 7 were not looked at one by one. The
comparisons of section 2, the abstract on extracted wires and the restated
exception of run 4 were run by hand on the copies, not by make. ``make
flat-compare`` was not run on the copies of run 7. The tile alone was
compared at SS by ``make flat-compare`` and at TT and FF by hand.
