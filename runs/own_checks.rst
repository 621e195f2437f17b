.. ======================================================================
.. own_checks.rst : the project's checks seen to fail on bad inputs
.. ======================================================================

=====================================
Project Checks on Damaged Inputs
=====================================

1 Runs
======

Each check that the project writes was run once on a damaged copy of a good
input, and failed as it should. The damaged copies were made by hand under
build/checks/ and are not kept. The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
scripts/check_floorplan.py (tile)    scan_out[0] cut from its net                FAIL scan chains, lengths [-1, 1590]
scripts/check_floorplan.py (tile)    west_h_in[3] moved up by 192 nm             FAIL chain pin offsets (1 off)
scripts/check_tile_targets.py        stage 3 slack set to -50.3 ps               FAIL stage balance, spread 97.2 ps
scripts/check_tile_targets.py        every R cell renamed SLVT                   FAIL SLVT share, 93.3%
scripts/check_route.py               last router count set to 4                  FAIL route violations, 4
make tile-check-fanout               the RTL before the clone change             FAIL, 9 registers over 32 sinks
make tile-equivalence                one AND2 of the netlist changed to OR2      not equivalent, make fails
make top-equivalence                 one AND2 of the netlist changed to OR2      no answer (exit 2), fails after 425 s
===================================  ==========================================  ===================================================

2 Not Run
=========

The top floorplan check has run only on good layouts, where it reports the
open aspect item.

3 Scan Shift
============

scripts/scan_shift.py was run on two damaged copies of the routed tile, which
``make scan-shift-broken`` makes under build/scan/ from the middle flop of
chain 0 (SCAN_DAMAGE=si or se). It was also run with its inputs or its
simulator taken away. Every run failed, and make stopped with an error. The
results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make scan-shift-broken               SI of reset_clone[1] on its own D net       FAIL, 749 flops in no chain, lengths sum to 2445
make scan-shift-broken               SE of reset_clone[1] left open              FAIL, pattern not seen at scan_out[0]
make scan-shift-tile                 simulator command not on the path           FAIL, simulator command not found
make scan-shift-tile                 a command that exits 0 with no response     FAIL, simulation ended early, 0 of 1757 cycles
make scan-shift-tile                 netlist path that does not exist            FAIL, netlist missing
make scan-shift-tile                 one '(' of the netlist changed to '['       FAIL, netlist not read
make scan-shift-top                  SCAN_TIMEOUT=2                              FAIL, time-out, simulation ended early
===================================  ==========================================  ===================================================

4 Link Depth
============

scripts/check_loop_depth.py was run on damaged copies of the routed
netlists, which ``make check-loop-depth-bypass`` and ``make
check-loop-depth-extra`` make under build/loop/. The other rows were damaged
by hand in the same folder. Every run failed, and make stopped with an error.
The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make check-loop-depth-bypass         stage1_h_left[5] of g_cell[4] replaced by   FAIL g_cell[3] -> g_cell[4] and g_cell[5] ->
                                     an inverter                                 g_cell[4], 3 to 4 registers
make check-loop-depth-extra          a flop and an inverter into tile 8's        FAIL gen_tile[7] -> gen_tile[8] east, 4 to 5
                                     west_h_in[7], at the turn                   registers, loop_extra_flop outside the cell
check_loop_depth.py top              tile 8's west_h_in tied to 16'h8000         FAIL turn crossing east, 21 of 37 links reach
check_loop_depth.py tile             netlist cut after line 52,000               FAIL unparsed netlist line 52000
check_loop_depth.py tile             an assign put inside an instance's pins     FAIL unparsed netlist line 60001
check_loop_depth.py tile             netlist path that does not exist            FAIL no such file
check_loop_depth.py tile             kit folder without SEQ views                FAIL no SEQ Liberty view
===================================  ==========================================  ===================================================

5 Four-State Reset
==================

tb/pst_reset_xcheck.sv was run with a reset one cycle short of the minimum,
which ``make check-xstate-short-reset`` does (XCHECK_RESET_CYCLES, 7 by
default), and with its simulator or inputs taken away. Every run failed. The
7-cycle run fails on the bench's own reset-length rule alone, because the
design's outputs stay known down to a 2-cycle reset. The unknown-output
checks were seen to fail with a 1-cycle reset and on scan_out. The results
are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make check-xstate-short-reset        rst_n low for 7 cycles (RTL)                FAIL rst_n held low for 7 cycles, below 8
reset_xcheck.py netlist              +reset_cycles=1                             FAIL m_axis_tvalid x in cycle 2, s_axis_tready x
                                                                                 in cycle 3
reset_xcheck.py netlist              +scan_out_known                             FAIL scan_out xxx1 from cycle 3 on
make check-xstate                    simulator command set to nosuchsim          FAIL simulator command not found
make check-xstate                    simulator command set to true, which exits  FAIL the bench gave no verdict
                                     0 and prints nothing
make check-xstate                    CHECK_TIMEOUT=1                             FAIL time-out in the netlist case
reset_xcheck.py netlist              netlist path that does not exist            FAIL netlist missing
===================================  ==========================================  ===================================================

6 Flat Timing
=============

scripts/check_flat_timing.py was run on damaged copies of the passing
shift SS log of ``make flat-timing``, made by hand under build/flat/checks/.
``make flat-timing`` was also run with FLAT set to a folder there, once with
a corner that has no Liberty views and once while the top was being rebuilt
on new tile views. Every damaged run failed, and make stopped with an error.
The undamaged log passed. The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
check_flat_timing.py                 hold slack, its path and failing count      FAIL shift SS: hold slack -3.10 ps, 1 endpoints
                                     set to -3.10 ps and 1                       failing
check_flat_timing.py                 hold section deleted                        FAIL section min missing
check_flat_timing.py                 log cut in half, as a crash leaves it       FAIL no line matching '^exit status (\d+)$'
check_flat_timing.py                 log path that does not exist                FAIL log missing
make flat-timing                     FLAT_CORNERS=XX, no Liberty for the corner  FAIL run ended with exit status 1, log dated back
make flat-timing                     top's final stage older than the tile's     FAIL final stage not built on the tile's
                                     new views                                   pst_tile.lef, make stops before the runs
===================================  ==========================================  ===================================================

The flat sessions now run in OpenSTA, whose logs add a timer line and count
the clock gates' SE pins of shift mode apart ("Flat Timing of the Top",
section 2). The summary script was run again on damaged copies of the
passing shift SS log of run 5, made by hand under build/flat/checks/sta/.
It was also run on a real shift SS session on the copies of run 7, timed by
a copy of the script without the don't-care on the clock gates. ``make
flat-timing`` was run with FLAT set to a folder there and the OpenSTA
command set to a name that does not exist. Every damaged run failed, and
the undamaged log passed. The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
check_flat_timing.py                 hold slack, its path and failing count      FAIL shift SS: hold slack -3.10 ps, 1 endpoints
                                     set to -3.10 ps and 1                       failing
check_flat_timing.py                 timer line deleted                          FAIL no line matching '^timer (.+)$'
check_flat_timing.py                 unconstrained count deleted                 FAIL no line matching '^unconstrained endpoints
                                                                                 (\d+)$'
check_flat_timing.py                 log cut in half, as a crash leaves it       FAIL no line matching '^exit status (\d+)$'
check_flat_timing.py                 shift SS timed without the don't-care on    FAIL shift SS: 66798 unconstrained endpoints, at
                                     the clock gates' SE pins                    most 0 expected
make flat-timing                     STA=nosuchsta                               FAIL run ended with exit status 127, in all six
                                                                                 sessions
===================================  ==========================================  ===================================================

7 Tile Placement in the Top's GDS
=================================

The top's GDS merge (flow/top/gds.py) stops when a tile lies outside the
die, because a tile that the DEF reader cannot find in the LEF files is
placed as an empty dummy and turned about its origin. The merge was run on
the routed top of 01:37 twice, once as committed and once from a copy that
gives the tile LEF by the relative path of the earlier script. The results
are listed below.

===================================  ==========================================  ===================================================
Check                                Input                                       Result
===================================  ==========================================  ===================================================
flow/top/gds.py                      tile LEF by its full path                   pass, wrote the GDS, die 568.296 x 185.76 um
flow/top/gds.py, copy                tile LEF by a relative path                 FAIL pst_tile placed outside the die at r180
                                                                                 281.136,1.056
===================================  ==========================================  ===================================================

8 Top Equivalence
=================

The top's equivalence target was run on two damaged copies of a routed
netlist, as the record "Top Equivalence Proof" describes: one inverter on
tile 0's drain pin changed to a buffer (not equivalent after 14 s), and the
data pins of two feeder flops swapped (no answer after 511 s). The target
failed in both cases.

9 Clock Skew Between Neighbouring Tiles
=======================================

``make top-check-tile-skew`` times the routed top at SS, TT and FF, one
corner a session, and compares the clock arrival at the clk pins of each
pair of neighbouring tiles along the chain with the 15 ps of the Design Plan,
section 7.1. On the layout of run 19 it failed at SS, where tiles 3 and 4
are 15.2 ps apart, and passed at TT (12.3 ps) and FF (11.4 ps). The miss
was listed in signoff/pending, and it was the first fail of the check. On the
layout of run 24, with the tiles on matched branches of their own (record
"Top Clock Structure"), it passes at every corner: 2.6, 2.7 and 2.7 ps at
SS, TT and FF at worst, and the sixteen clk pins spread by 2.6, 4.1 and
5.9 ps. The row was removed.

10 Fan-Out of the Strip
=======================

``make top-check-fanout`` runs scripts/check_top_fanout.py on a copy of the
routed top netlist. It counts the sinks of each control register of the strip
flat, through buffers and inverters, as the tile's check does. An input pin of
a register, a gate, an SRAM or a tile is one sink, and so is an output port.
The registers under the limit of 32 sinks are listed below by group.

==================  ====================  ==================================================
Group               Instance              Registers
==================  ====================  ==================================================
configuration       u_ingress.u_config    scoring, full_threshold, partial_threshold
configuration       u_feeder              waiting_scoring, running_scoring
phase and step      u_feeder              active, cycle_count, and the ``select_*`` and
                                          ``group_*`` registers of both streams but the
                                          bases
array control       u_feeder              array_run, array_swap, array_drain, array_shift,
                                          array_phase and the four scoring fields
array control       u_broadcast           root, group_value, tile_value (rst_n included)
result control      u_reduce              received, complete, count, shown,
                                          batch_result_valid
==================  ====================  ==================================================

A clone keeps its RTL name with a _clone suffix and is judged in the group of
its register. The strip has no clone today. A group register that the netlist
does not hold fails the check. The other registers of these modules carry
data (windows, bases, candidates, counters) and are reported but not judged.
Among them, each merge select of pst_reduce (column_take, pair_take,
half_take, strip_take) steers one 29-bit candidate and drives 59 sinks. The
strip's own reset registers in pst_top are also outside the rule, which asks
of the reset only an equal depth to every tile.

The run on the current layout (top final.v, sha256 22e0869e56ca894b..., and
the tile's pst_tile_TT.lib, 8b24dc260f13b5bd...) passed in 13 s. Its figures
are listed below, beside those of ``make tile-check-fanout`` on the tile's
final database.

==================  ==========  ============  ==========================================
Group               Registers   Worst sinks   Register
==================  ==========  ============  ==========================================
configuration       80          5             u_ingress.u_config.scoring[14]
phase and step      43          15            u_feeder.cycle_count[4]
array control       505         5             u_broadcast.root[9]
result control      9           8             u_reduce.count[0]
tile                160         31            receive and clone registers
                                              (make tile-check-fanout)
==================  ==========  ============  ==========================================

::

    worst: u_feeder.cycle_count[4]$_DFFE_PP_, 15 sinks (13 gate pins, 2 register pins)
    ok    pst_top_fanout 637 registers, largest 15 sinks, limit 32, 0 over

The check was run on damaged copies of the same netlist. ``make
top-check-fanout-broken`` replaces bit 16 of the broadcast tree (phase bit 0
in the root, its four group copies and sixteen tile copies) by inverters, so
that the feeder's array_phase[0] drives every tile. Its 37 sinks are the 16
bcast_phase[0] pins and the scan inputs of the 21 flops that followed the
removed registers in their chains. The other rows were damaged by hand in a
scratch folder, which is not kept. Every run failed. The results are listed
below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make top-check-fanout-broken         phase bit 0 of the broadcast tree replaced  FAIL u_feeder.array_phase[0] drives 37 sinks
                                     by inverters, 21 registers                  (21 register pins, 16 tile pins)
check_top_fanout.py                  netlist cut after 5 MB                      FAIL unparsed netlist line 150618
check_top_fanout.py                  u_feeder.array_shift renamed                FAIL registers not found: u_feeder.array_shift
check_top_fanout.py                  netlist path that does not exist            FAIL no such file or directory
check_top_fanout.py                  kit folder without SEQ views                FAIL no SEQ Liberty view
check_top_fanout.py                  good netlist, run beside a pending list     FAIL 15 sinks, but signoff/pending still lists it
                                     that names pst_top_fanout
===================================  ==========================================  ===================================================

11 SLVT Share of the Whole Block
================================

``make check-slvt`` runs scripts/check_slvt.py on copies of the routed DEF of
each level. It counts the placed standard cells of the top and of the tile by
Vt flavour (the suffix _R, _L or _SL), leaves out tap, filler and decap cells
as the tile's own check does, and adds the tile's counts once for each of the
16 pst_tile instances that the top places. The SRAMs are not counted. A
component that is not placed, a cell of another flavour, a DEF that ends
before END DESIGN or a tile count other than 16 fails the check.

The run on the current layout (top final.def, sha256 8897366f24969126..., tile
final.def, 3d534a3882724864...) passed in 2 s. Its figures are listed below.

==================  ==========  ==========  ==========  ==========  ==========
Level               Cells       RVT         LVT         SLVT        SLVT share
==================  ==========  ==========  ==========  ==========  ==========
pst_tile, one       11,977      11,135      786         56          0.5%
pst_top, strip      44,480      37,228      7,252       0           0.0%
block, 16 tiles     236,112     215,388     19,828      896         0.4%
==================  ==========  ==========  ==========  ==========  ==========

The tile's 56 SLVT cells are those that repair may use (SLVT is barred
elsewhere in the flow). The check was run on damaged copies of the DEFs.
``make check-slvt-broken`` renames every RVT cell of the tile's DEF to its
SLVT twin. The other rows were damaged by hand in a scratch folder, which is
not kept. Every run failed. The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make check-slvt-broken               every RVT cell of the tile renamed SLVT     FAIL 179056 of 236112 cells SLVT, 75.8%
check_slvt.py                        top DEF cut after 20 MB, in NETS            FAIL ends before END DESIGN
check_slvt.py                        top DEF cut after 10 MB, in COMPONENTS,     FAIL no design name or no components
                                     END DESIGN added
check_slvt.py                        the top's DEF given as the tile's           FAIL designs pst_top and pst_top, not pst_top and
                                                                                 pst_tile
check_slvt.py                        good DEFs, run beside a pending list that   FAIL 0.4%, but signoff/pending still lists it
                                     names pst_top_slvt_share
===================================  ==========================================  ===================================================
