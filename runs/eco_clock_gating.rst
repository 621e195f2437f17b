.. ======================================================================
.. eco_clock_gating.rst : SRAM clock-gating ECO runs of the derivative
.. ======================================================================

=============================================
SRAM Clock Gating ECO
=============================================

1 Start and Measurements
========================

The ECO starts from the derivative's routed database as make rebuilds it.
The rebuild on this machine gave final.def sha256 70d7f922 and synth.v
65c75304, those of release 1.2, with the released tile.

Enable duty. ``make TOP_CONFIG=pst_top_split sram-duty`` ran the bench's
sustained workload (``+test=workload +seed=1``, the run whose activity the
sign-off's power check reads) with a counter bound into each SRAM wrapper,
from the release of rst_n to the end of the run. Every SRAM is enabled in
23 or 24 of 15,775 cycles and writes in 16, so each has a duty of 0.15%
and none is left ungated. The patched RTL gives the same counts.

Enable slack. On the start database at SS with extracted wires, the
worst ce_in slack at a macro is +200.8 ps (window-store bank 4, half 1)
and the others lie between +324.5 and +455.0 ps, against the about 122 ps
that the gate's earlier edge and its own setup take away. With the gates
placed and routed the worst enable slack at a gate's own clock edge is
+148.1 ps, at the same SRAM (ICGx4, routed stage log).

2 Attempts
==========

Each attempt ran the gate stage (flow/top/clock_gate.tcl) and, from the
third on, the routed stage (flow/top/clock_gate_route.tcl) on the start
database. Figures are at SS unless named.

====  =============================================  ==================================================
No.   Attempt                                        Result
====  =============================================  ==================================================
A1    ICGx8DC for every SRAM, as planned, within     No placement: at the chain-state SRAMs the widest
      10 um of its clock pin (gate size and place)   free stretch within 10 um is about 36 sites against
                                                     the gate's 48, with the fill taken out
A2    ICGx5 (22 sites) for every SRAM                SRAM clock pins 20 to 30 ps later than the start on
      (gate size and place)                          the placement estimate (628.7 against 600.0 ps at
                                                     bank 5, half 0); slew 64 to 69 ps
A3    The widest gate that fits (ICGx8DC, x6p67DC,   Routed: SRAM pins 5 to 12 ps later than the start,
      ICGx5, ICGx4, RVT or LVT), gate and leaf       the sinks of one leaf 22.9 ps later (bank 2, half
      sized on the placement estimate                1); hold repair added 117 buffers for one endpoint
                                                     (store_well[32]/SI at FF, -9.42 ps)
A4    As A3, then parents, leaves and gates sized    Routed: 13 of 18 SRAM pins within 5 ps of the
      again on the extracted wires, gates against    registers of their old leaf at SS (worst 11.6 ps,
      the registers of their old leaf (repair by     bank 6, half 0, ICGx5), 16 at TT and 17 at FF;
      resizing); a gate no wider than placed,        old leaves' other sinks within 2 ps at 7 of 18
      parents and leaves only where the free sites   (worst 23.1 ps); 114 hold buffers for the same
      beside them allow                              endpoint; parent drivers enlarged where they fit
                                                     (two of twelve)
A5    Clock tap: each gate's clock from its leaf's   Judged at global route, not routed: every SRAM pin
      own net (the leaf's output) in place of the    33 to 60 ps later than its start, its skew to the
      leaf's input net, so that no parent net gains  registers of its old leaf changed by 36 to 62 ps
      a pin; gates and leaves sized as in A3         at all 18; old leaves' other sinks still moved
      (``GATE_TAP=leaf``, build folder of its own)   more than 2 ps at 13 of 18 (worst 6.4 ps, the
                                                     leaf resized for its lost SRAM load); SRAM input
                                                     hold -17.1 ps at FF (chain 1, addr_in[1])
A6    As A4, with each gate sized on the extracted   Routed and kept: 14 of 18 SRAM pins within 5 ps
      wires among every size that fits the free      of the registers of their old leaf at SS (worst
      sites beside it (A4 allowed none wider than    6.4 ps, bank 4, half 0), 17 at TT (5.1 ps) and
      the size that the placement estimate chose),   18 at FF (4.0 ps); old leaves' other sinks within
      and leaves and gates sized in two passes, so   2 ps at 6 of 18 (worst 23.1 ps, bank 2, half 1);
      that each leaf is sized again against the      115 hold buffers for the same endpoint
      gates of the first pass (gate size and place)
====  =============================================  ==================================================

A free-site survey (gate stage log) found 48 free sites within 10 um of
sixteen window-store clock pins once the fill was out, and none at the two
chain-state SRAMs, which take ICGx5 (22 sites) at 8.0 and 6.0 um. The
gates stand 2.7 to 3.5 um from the window-store pins.

The leaf that kept missing its 2 ps (bank 2, half 1, clkbuf_leaf_141)
was traced to its parent net clknet_7_12__f_clk. The incremental global
route gave that net, which gained three gate clock pins, guides on M1 to
M3 around each pin, and the router then took 29.3 um of it on M2 where
the start had none (113.6 um in the start, 129.2 um after, read from the
DEFs). Every leaf of that parent came 15 to 33 ps later. Its driver could
not be enlarged, since no cell moves and its neighbours leave no room.

The clock-tap attempt (A5) keeps every parent net as it was, and shows
the cost: the gate then follows the leaf buffer, so each SRAM pin comes a
gate's delay (33 to 60 ps at SS) after the registers it served with, where
A4 kept 13 of 18 within 5 ps; and the old leaves still move by 1 to 6 ps,
since each leaf loses its 25 fF SRAM load. A tap further up the tree (the
parent's input) puts the gate a buffer's delay early and moves the same
kind of parent net one level higher, so it was not run. A route of the
parent with its start layers (the held-net splice of a scratch session)
was not made.

In A4, window-store bank 6, half 0 kept the ICGx5 that the gate stage had
chosen on the placement estimate, because the routed stage allowed no gate
wider than the one placed, although the gate stands in a stretch of 48
free sites. A6 lets the gate take any size that fits its free sites on the
extracted wires; bank 6, half 0 then takes ICGx6p67DC (4.5 ps against
11.6), and bank 4, half 1 grows from ICGx4 to ICGx8DC. A first form of A6,
with one pass, left the leaves of those two SRAMs at 6.9 and 6.4 ps, since
a wider gate loads the parent net; the second pass sizes each leaf again
against the gates of the first and brings them to 3.6 and 3.0 ps.

3 Result
========

The kept database (attempt A6, final.def sha256 8875e15c) against the
start, from ``make TOP_CONFIG=pst_top_split_eco eco-clock-report`` on
extracted wires, one session a corner. Arrival is that of the SRAM clock
pin in ps; slew is its slew at TT; leaf is the largest shift of the old
leaf's other sinks at SS; regs is the largest skew from the SRAM pin to the
registers of its old leaf that launch its inputs or capture its outputs
(the start's figure after the slash). The gate's flavour follows its name
(L for LVT, R for RVT).

==============================  =================  =====  =======  ===========  ===========  ===========
SRAM (gate)                     arrival SS         slew   leaf     regs SS      regs TT      regs FF
                                (start)            TT     SS
==============================  =================  =====  =======  ===========  ===========  ===========
chain 0 (ICGx5_L)               573.2 (567.8)      38.3   0.7      none         none         none
bank 0, half 0 (ICGx6p67DC_L)   578.8 (582.0)      26.3   2.4      2.0 / 2.4    1.5 / 2.3    0.5 / 2.2
bank 0, half 1 (ICGx6p67DC_L)   576.8 (578.7)      27.6   3.6      2.2 / 1.7    0.8 / 1.7    0.4 / 1.6
chain 1 (ICGx5_L)               572.0 (568.4)      38.2   1.6      5.6 / 2.1    3.4 / 1.9    2.4 / 1.8
bank 1, half 0 (ICGx8DC_R)      569.4 (569.0)      26.8   2.1      3.7 / 1.2    0.7 / 1.1    1.2 / 1.0
bank 1, half 1 (ICGx8DC_L)      571.7 (581.7)      22.8   3.9      none         none         none
bank 2, half 0 (ICGx6p67DC_L)   577.5 (584.1)      25.8   2.0      5.7 / 2.8    3.9 / 2.8    2.6 / 2.7
bank 2, half 1 (ICGx6p67DC_L)   600.7 (588.8)      27.1   23.1     4.6 / 6.5    4.0 / 6.2    2.3 / 5.8
bank 3, half 0 (ICGx6p67DC_L)   578.7 (584.8)      27.6   3.0      4.2 / 2.9    2.8 / 2.7    1.7 / 2.6
bank 3, half 1 (ICGx8DC_R)      583.5 (584.6)      26.0   2.6      3.9 / 6.4    1.5 / 6.0    0.1 / 5.9
bank 4, half 0 (ICGx6p67DC_L)   578.9 (584.0)      26.1   5.5      6.4 / 4.1    5.1 / 4.0    4.0 / 3.9
bank 4, half 1 (ICGx8DC_L)      569.4 (581.2)      23.3   3.0      none         none         none
bank 5, half 0 (ICGx6p67DC_L)   580.3 (579.6)      27.1   4.6      2.1 / 1.1    1.7 / 1.1    1.1 / 1.0
bank 5, half 1 (ICGx6p67DC_L)   573.3 (580.2)      26.7   3.4      5.9 / 2.9    4.6 / 2.8    3.5 / 2.6
bank 6, half 0 (ICGx6p67DC_L)   568.7 (575.2)      27.3   3.6      4.5 / 5.8    2.4 / 5.6    0.7 / 5.4
bank 6, half 1 (ICGx8DC_L)      565.5 (567.2)      22.3   2.0      none         none         none
bank 7, half 0 (ICGx8DC_L)      563.5 (567.9)      23.8   1.1      none         none         none
bank 7, half 1 (ICGx8DC_R)      570.5 (571.1)      25.6   1.8      2.7 / 2.8    0.3 / 2.7    1.7 / 2.6
==============================  =================  =====  =======  ===========  ===========  ===========

"none" marks an SRAM whose old leaf holds no register at its pins. The
clock-pin slew is at most 38.3 ps at TT against 60 ps (56.0 ps at SS, at
the chain-state SRAMs). Three start figures were already above 5 ps at SS
(bank 2, half 1; bank 3, half 1; bank 6, half 0).

Misses, listed in signoff/pending as pst_top_split_eco_sram_clock:
four SRAM pins more than 5 ps from the registers of their old leaf at SS
(chain 1 5.6 ps, bank 2, half 0 5.7 ps, bank 4, half 0 6.4 ps, bank 5,
half 1 5.9 ps), one at TT (bank 4, half 0, 5.1 ps) and none at FF (worst
4.0 ps); and the other sinks of 12 of 18 old leaves more than 2 ps from
their start arrival at SS (worst 23.1 ps at bank 2, half 1, for the parent
route above; the others 2.1 to 5.5 ps). Attempts of the three kinds were
made: gate size and place (A1 to A3, A6), clock tap (A5) and repair by
resizing (A4, A6). Against A4, A6 halves the worst SRAM-to-register skew
(11.6 to 6.4 ps at SS, 8.7 to 5.1 ps at TT, 7.1 to 4.0 ps at FF) and moves
one more leaf beyond 2 ps (bank 4, half 1, 1.8 to 3.0 ps, whose gate grew
from ICGx4 to ICGx8DC).

Enable slack. ``make TOP_CONFIG=pst_top_split_eco eco-enable-path`` reads
the kept database at SS on extracted wires, one corner loaded, and lists
each gate's enable slack with the worst path in full
(build/pst_top_split_eco/clock_report/enable_SS.log). All eighteen meet
it: the worst is +122.0 ps at bank 4, half 1 (ICGx8DC_L), the next +226.8
ps at bank 2, half 1, and the other sixteen +235.2 ps or more. The worst
path is launched by u_ingress.store_well[45] at 576.4 ps, reaches ENA
falling at 1,019.4 ps through seven hold buffers (about 250 ps), and is
captured at the gate's clock pin at 459.4 ps of latency in the next cycle,
less 22.0 ps of uncertainty and plus 30.5 ps of reconvergence pessimism,
against a library setup time of 67.1 ps. The drop from +148.2 ps with
A4's ICGx4_L (routed stage log, first pass) to +122.1 ps comes from the
gate's own setup: in the kit's LVT SS Liberty the falling-ENA setup of
ICGx8DC is 66.6 ps at 40 ps on both slews against 42.9 ps for ICGx4 (the
rising-ENA figures are 91.6 and 52.3 ps), 23.7 ps more, while the path and
the gate's clock arrival moved by about 2 ps between the two. The enable
budget of the Design Plan (about 122 ps for the gate's earlier edge and
its setup) therefore holds with the ICGx8DC's setup too, with 122.0 ps to
spare.

Hold buffers: 2,546 in the start database, 2,661 in the kept ECO's (115
added by the repair for one endpoint at FF; 114 in A4). The routed stage's
own report after repair reads setup met (0.00 ps, the lockup latches'
borrowing) and hold +25.58 ps at SS and +6.83 ps at FF (A4: +25.56 and
+3.27 ps). The router's DRC count after the last detailed route is 0.

4 Checks Run on Attempt A4
==========================

The project's checks ran on the ECO database of attempt A4 (final.v
sha256 a7f2321e): floorplan 13 passed; fanout largest 21 sinks against 32;
SLVT 0.4% of cells; loop depth 286 passed; scan shift through 4 chains of
59,593 flops passed; four-state reset on the patched RTL and on the routed
netlist passed with the 18 SRAM clock pins watched (125 samples each);
invariants 12 of 12 on the patched RTL; flat timing 6 of 6; tile skew as
above. The reset check's clock watch was seen to fail once, on a scratch
copy of the patched RTL whose gate enable was held unknown: "clock watch:
... clk unknown in 63 of 125 samples", "reset xcheck rtl: FAIL", while the
bench itself still printed PASS.

The [frozen] check, run alone on the kept database (``signoff run
signoff/pst_top_split_eco.toml --only frozen``), passed its five items
(ports, pins, pin order, outline and placement, no change) with
cells_added=150 (18 gates, 18 ties, 114 hold buffers), cells_removed=0,
cells_resized=15, cells_moved=0 and nets_rerouted=376. The fill is taken
out and placed again with the same names and places outside the gates'
sites, and the check counts no moved or removed cell, so the
configuration names no exception. An earlier run with an exception for
FILLER_* failed on it ("frozen.except names that match no change").

On the kept database of attempt A6 the project's checks ran in the clean
``make signoff`` of release 1.4 (record "Release 1.4 Sign-Off").

5 Sign-Off Runs
===============

5.1 Attempt A4
--------------

A whole sign-off run of the ECO's configuration ran in the working tree on
the kept database (final.def sha256 02b0df11, which the clean-clone CI run
reproduced byte for byte), with ``signoff run
signoff/pst_top_split_eco.toml -j 8``, before the [frozen] exception was
taken out and before the tile had a run of its own in this build::

    SIGNOFF FAIL pst_top_split_eco (not signed off): 27 passed; failed: mutants, frozen, levels, record; not applicable: antenna, rebuilt, faults

Every layout, timing, function and equivalence check passed: slack 36 of
36, clocks 10 of 10 (port skew 26.79 ps against 37.0, clock slew 29.2 ps),
equiv 6 of 6 (the routed netlist against the patched RTL resynthesized),
rtl 6 of 6, bench 15 of 15, gatesim 24 of 24, coverage 3 of 3 (99.3% of
lines, 98.7% of branches), routing 5 of 5, drc 3 of 3, lvs 7 of 7. The
failures were these:

- mutants: 21 of 30 caught (70%, 85% needed) and 19 of 20 control, the
  derivative's survivors; listed in signoff/pending.
- frozen: the exception for FILLER_* matched no change; the configuration
  names none now and the check passes alone (section 4).
- levels: "pst_tile: no run of its own has judged this GDS". The tile's own
  run had not been made in this build, so power and IR counted the tiles at
  nothing (power_mw 96.19).
- record: runs/signoff.csv had no row for the ECO. A whole run with
  ``--record`` was not made.

Hold was +26.38, +19.10 and +1.53 ps at SS, TT and FF in both modes (the
derivative's release 1.2 run: +31.0, +19.1 and +8.1 ps).

The released tile was then judged by its own whole run in the same build
(``signoff run signoff/pst_tile.toml``: SIGNOFF PASS, 28 passed), and the
ECO's power, IR, levels and goals ran again with ``--only
power,ir,levels,goals``. Power, IR and levels passed; goals was not
decided, since a partial run measures none of the other goals' figures,
but its power_mw item passed::

    PASS  power        3 of 3 items passed, 471 s
            note: each pst_tile counts with the 9.556 mW of its own run
    PASS  ir           2 of 2 items passed, 675 s
    PASS  levels       1 of 1 items passed, 0 s
    goals power_mw: 249.09 (at most 250)

The power by class on the same workload, against the derivative's release
1.2 figures (Integration Notes 13.4), is an estimate on the fakeram view:

=============================  =================  =================
Class                          pst_top_split      pst_top_split_eco
=============================  =================  =================
all                            314.68 mW          249.09 mW
eighteen fakeram_256x64        67.75 mW           2.42 mW
eighteen gates and ties        --                 0.02 mW
static drop VDD / VSS          1.27 / 2.30%       1.25 / 2.20%
=============================  =================  =================

5.2 Attempt A6, with --record
-----------------------------

The kept database of attempt A6 (final.def sha256 8875e15c, the same with
the router at 8 and at 14 threads) was judged by a whole run in the
working tree, with the released tile's own run in the same build, and its
figures written to runs/signoff.csv (``signoff run
signoff/pst_top_split_eco.toml -j 12 --record``, 2,263 s)::

    SIGNOFF OPEN pst_top_split_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

=============================  ===========================================
Item                           Figure
=============================  ===========================================
frozen                         5 of 5 kept; cells_added 151 (18 gates, 18
                               ties, 115 hold buffers), cells_removed 0,
                               cells_resized 15, cells_moved 0,
                               nets_rerouted 382
hold, SS / TT / FF             +26.40 / +19.10 / +6.09 ps in both modes
                               (at FF into addr_in[4] of bank 5, half 0)
setup, func                    0 ps at every corner (lockup latches);
                               output setup +100.3 ps at SS
port skew, SS / TT / FF        26.63 / 17.96 / 12.47 ps against 37.0 ps
clock-pin slew, TT             27.4 ps against 60 ps
power, workload, TT            249.09 mW against the 250.0 mW goal
                               (estimate; each tile at the 9.556 mW of its
                               own run)
static drop, VDD / VSS         1.25 / 2.20% against 2.6% (estimate)
goals                          4 of 4 (power_mw 249.09, die 81,630 um2,
                               1,024 cycles a subread, latency 1,176)
mutants                        21 of 30 caught (26 needed), 19 of 20
                               control: open, listed in signoff/pending
=============================  ===========================================

The record check was not compared in this run, since it wrote the row.


6 Drivers of the Gates' Own (Release 1.6)
=========================================

6.1 Cause
---------

Release 1.5 rebuilt the derivative (final.def sha256 1c9d0eb5) and made
the ECO again by the stages of attempt A6, with one step added: start
cells on setup paths still short after repair took the size of their kind
that fits beside them (three cells). Its clock gates took their clock from
each old leaf's input net, so each of the twelve parent nets gained one to
three gate pins and was routed again. Their drivers could not grow where
they stand, and the parents came later: clkbuf_8_17__f_clk went from 5 to
7 loads and 10.8 ps later, which took u_feeder.select_q_tail from 555.5 to
576.1 ps at SS and left its path to u_feeder.group_q_base[3][0] -0.97 ps
in flat timing and -0.8 ps in the flow's final report. make
eco-clock-report read one SRAM pin more than 5 ps from the registers of
its old leaf at every corner (6.3, 7.3 and 8.4 ps at SS, TT and FF), and
the other sinks of 15, 16 and 15 old leaves more than 2 ps from their
start (worst 25.2, 19.9 and 16.8 ps).

6.2 Attempts
------------

Each attempt ran both stages on the same start in a trial folder of its
own, with eight threads; its figures are from make eco-clock-report's
script on that folder at SS, TT and FF ("pins" counts SRAM pins more than
5 ps from the registers of their old leaf, "leaves" old leaves whose other
sinks moved more than 2 ps), and hold from the routed stage's own report.

====  ==========================================  ================================  ================================  =======
No.   Attempt                                     Pins over 5 ps, SS / TT / FF      Leaves over 2 ps, SS / TT / FF    Hold
                                                  (worst, ps)                       (worst, ps)
====  ==========================================  ================================  ================================  =======
B1    release 1.5: gates on the parents' nets,    1 / 1 / 1 (6.3 / 7.3 / 8.4)       15 / 16 / 15 (25.2 / 19.9 /       +5.26
      start cells sized in place                                                    16.8)
B2    each parent's driver copied beside it on    2 / 2 / 1 (9.3 / 7.7 / 7.5)       11 / 9 / 12 (6.1 / 9.6 / 10.8)    +1.49
      the same input net, driving that parent's
      gates alone; clock nets routed on M4-M7
B3    as B2, with the clock nets that the ECO     0 / 0 / 0 (3.4 / 3.1 / 3.0)       8 / 13 / 13 (4.6 / 4.9 / 5.0)     +4.11
      routes again on M5-M7 (kept)
B4    as B3, each driver sized for the larger     3 / 1 / 1 (10.9 / 8.0 / 6.9)      7 / 11 / 14 (3.4 / 4.8 / 5.3)     +0.41
      share of both budgets, its old leaves'
      sinks included
B5    as B3, drivers no larger than BUFx8 and     1 / 0 / 0 (7.8 / 4.3 / 3.1)       8 / 14 / 16 (3.7 / 4.8 / 5.4)     +4.11
      leaves sized in RVT and LVT
====  ==========================================  ================================  ================================  =======

B2 took the gates off the parent nets, yet the parent clknet_8_12__f_clk's
other registers still came up to 14.7 ps late. The copies' input pins made
the grandparent nets dirty, and the router laid them again along the pin
rows on M4 with M2 jogs where the start had M6 and M7 trunks:
clknet_7_1_0_clk went from 115.1 um (0.3 um of M4, none of M2) to 130.9 um
with 16.2 um of M4 and 11.0 um of M2, and clkbuf_8_12__f_clk's input came
9.8 ps later. With the ECO's clock nets held to M5-M7 (B3) the same net
took 120.9 um, 0.8 um of M4 and 0.6 um of M2, and that parent's other
registers moved 2.8 ps at most. B4 sized the copies smaller to spare the
grandparent nets, and the gates of the three SRAMs that share
clkbuf_8_24__f_clk_gates then missed their registers by up to 10.9 ps; B5's
BUFx8 bound left bank 4 half 0 at 7.8 ps, and LVT leaves gave no better
shift. B3 is kept: its final.def (sha256 3a6f3f47) came out byte for byte
the same from make in the build folder, at commit d63044c. In it, no setup
path of start cells is short, so the start-cell sizing of B1 sizes nothing
and left the stage for flow/top/retired/.

What is left of the 2 ps budget has three causes, none of which sizing
removes: each leaf lost its 25 fF SRAM pin; the copies load the
grandparent nets and make them dirty, so every parent under them moves by
1 to 2 ps (clknet_7_0_0_clk's ten parents), and up to 5 ps at the inputs
of clkbuf_8_27__f_clk and clkbuf_8_28__f_clk, where clknet_7_4_0_clk's
route changed; and the leaves step in whole sizes.

6.3 Result
----------

The kept database against the start, from ``make TOP_CONFIG=pst_top_split_eco
eco-clock-report`` on extracted wires, one session a corner; columns as in
section 3, with the gate's driver.

==============================  ===========  ===============  =================  =====  ======  =============  =============  =============
SRAM                            Driver       Gate             Arrival SS         Slew   Leaf    Regs SS        Regs TT        Regs FF
                                                              (start)            TT     SS
==============================  ===========  ===============  =================  =====  ======  =============  =============  =============
bank 0, half 0                  BUFx8_R      ICGx8DC_R        563.9 (564.9)      25.7   1.1     1.1 / 3.1      0.3 / 3.0      0.8 / 2.9
bank 0, half 1                  BUFx5_R      ICGx6p67DC_L     560.0 (565.2)      25.7   1.3     3.3 / 1.4      2.3 / 1.3      1.7 / 1.3
bank 1, half 0                  BUFx8_R      ICGx5_R          567.3 (567.4)      42.2   0.9     none           none           none
bank 1, half 1                  BUFx5_R      ICGx6p67DC_L     560.2 (566.2)      25.7   2.4     0.9 / 5.9      1.1 / 5.8      0.8 / 5.6
bank 2, half 0                  BUFx4_R      ICGx5_L          568.8 (572.3)      35.9   2.2     1.2 / 2.6      1.3 / 2.4      1.1 / 2.3
bank 2, half 1                  BUFx12_R     ICGx6p67DC_L     565.1 (568.3)      26.1   1.6     none           none           none
bank 3, half 0                  BUFx4_R      ICGx4_L          573.1 (572.7)      42.3   3.2     none           none           none
bank 3, half 1                  BUFx12_R     ICGx6p67DC_L     563.2 (566.9)      27.0   2.7     0.1 / 1.1      0.5 / 1.0      0.5 / 0.9
bank 4, half 0                  BUFx12_R     ICGx8DC_L        566.6 (570.8)      23.6   3.6     1.8 / 9.6      2.4 / 9.2      3.0 / 8.9
bank 4, half 1                  BUFx5_R      ICGx4_L          566.2 (566.7)      42.2   1.9     3.4 / 5.3      3.1 / 5.1      2.4 / 4.9
bank 5, half 0                  BUFx12_R     ICGx8DC_R        562.7 (573.4)      25.9   4.6     2.6 / 10.2     2.5 / 9.8      2.6 / 9.5
bank 5, half 1                  BUFx5_R      ICGx5_L          562.6 (567.3)      35.5   1.6     0.8 / 2.4      0.9 / 2.2      1.2 / 2.1
bank 6, half 0                  BUFx3_R      ICGx4_L          556.6 (558.9)      41.4   2.0     1.9 / 5.6      0.8 / 5.4      0.2 / 5.1
bank 6, half 1                  BUFx5_R      ICGx4_L          560.6 (559.6)      41.4   2.0     none           none           none
bank 7, half 0                  BUFx2_R      ICGx4_L          557.8 (561.3)      42.0   2.4     2.2 / 5.4      1.6 / 5.2      1.0 / 4.9
bank 7, half 1                  BUFx5_R      ICGx4_L          561.8 (563.3)      43.2   1.4     none           none           none
chain 0                         BUFx10_R     ICGx5_R          554.1 (553.7)      41.8   2.1     none           none           none
chain 1                         BUFx4f_R     ICGx4_L          554.6 (553.3)      44.8   1.0     none           none           none
==============================  ===========  ===============  =================  =====  ======  =============  =============  =============

No SRAM pin lies more than 5 ps from the registers of its old leaf at any
corner, where five did at the start. The other sinks of 8 of 18 old leaves
moved more than 2 ps at SS, 13 at TT and 13 at FF (worst 4.6, 4.9 and 5.0
ps); within 2 ps at every corner are three leaves (bank 0 half 0, bank 7
half 1, chain 1). The clock-pin slew is at most 44.8 ps at TT against 60 ps
(66.5 ps at SS, at the ICGx4 gates). make eco-enable-path reads every
gate's enable met, the worst by +258.2 ps at bank 0 half 0 (ICGx8DC_R).
The routed stage's repair added 18 hold buffers where hold was narrow
(115 in release 1.5), and its final report reads setup 0.00 ps and hold
+4.11 ps; the router's count after the last detailed route is 0.

Flat timing (``make TOP_CONFIG=pst_top_split_eco flat-timing``) passed, 6
of 6, after the two pending rows of release 1.5's path were taken out;
with them still listed it had failed on "nothing fails, but
signoff/pending still lists pst_top_split_eco_flat_timing". Functional
setup at SS reads 0.00 ps (the lockup latches), flops +5.37 ps, SRAM inputs
+80.32 ps, inputs +21.94 ps and outputs +60.89 ps. In the flow's timing
on extracted wires at SS, u_feeder.select_q_tail is clocked at 552.5 ps
(555.5 ps on the derivative, 576.1 ps in release 1.5) and its path to
u_feeder.group_q_base[3][0] has +22.9 ps (+19.6 ps on the derivative).
The worst hold is +4.18 ps at FF,
into wd_in[48] of bank 4 half 0. scripts/check_route.py passed 3 of 3.

Both checks were also run before the mend, with the two rows already out
of signoff/pending. The stages of commit b1bac20 (release 1.5), run again
on the same start in a trial folder, gave release 1.5's final.def
(sha256 9fd22bc6) byte for byte. On it scripts/check_route.py failed ("FAIL
pst_top_split_eco_flow_setup_slack worst setup slack -0.8 ps at SS in the
flow's final report", 2 passed, 1 failed), and make flat-timing with
TOP_BUILD and FLAT set to trial folders failed ("FAIL func SS: setup slack
-0.97 ps, 1 endpoints failing", 5 passed, 1 failed, on
u_feeder.select_q_tail to u_feeder.group_q_base[3][0]).

6.4 Sign-off run
----------------

``signoff run signoff/pst_top_split_eco.toml -j 8 --record`` judged the
kept database in the project's build folder, with the released tile's
release 1.5 run in the same build::

    SIGNOFF OPEN pst_top_split_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

A first whole run of the same layout had failed its levels check ("pst_tile:
no run of its own has judged this GDS") and counted the tiles at nothing
in power (96.47 mW). make had written the tile's GDS again, since its rule
goes by dates and this checkout gave flow/gds.py a new date, and the GDS
writer stamps the time, so the bytes no longer matched the tile's run. The
GDS that the tile's run had judged (sha256 cc95f3b2, kept in the hand-off
folder) was put back, the ECO's GDS merged again on it, and the run above
made anew; the first run's rows of runs/signoff.csv were not kept.

=============================  ===========================================
Item                           Figure
=============================  ===========================================
frozen                         5 of 5 kept; cells_added 66 (18 gates, 18
                               ties, 12 gates' drivers, 18 hold buffers),
                               cells_removed 0, cells_resized 18 (leaves),
                               cells_moved 0, nets_rerouted 276
hold, SS / TT / FF             +24.18 / +11.78 / +2.74 ps in both modes
                               (at FF scan_in[3] into its lockup latch)
setup, func                    0 ps at every corner (lockup latches);
                               output setup +62.5 ps at SS
port skew, SS / TT / FF        21.56 / 13.78 / 10.24 ps against 37.0 ps
clock-pin slew, TT             32.8 ps against 60 ps
power, workload, TT            249.37 mW against the 250.0 mW goal
                               (estimate; each tile at the 9.556 mW of its
                               own run)
static drop, VDD / VSS         1.25 / 2.20% against 2.6% (estimate)
goals                          4 of 4 (power_mw 249.37, die 81,630 um2,
                               1,024 cycles a subread, latency 1,176)
mutants                        21 of 30 caught (26 needed), 19 of 20
                               control: open, listed in signoff/pending
=============================  ===========================================

The project's other checks ran on the same database, one make at a time:
make eco-clock-report, eco-enable-path, check-xstate (RTL and routed
netlist, PASS, the 18 SRAM clocks watched), top-check-tile-skew (7.2, 9.7
and 11.1 ps at SS, TT and FF against 15 ps), check-floorplan-top,
top-check-fanout, check-slvt, check-loop-depth-top, scan-shift-top,
check-invariants and check-power-sources all passed, and ``make
TOP_CONFIG=pst_top_split_eco handoff-top`` issued its views with all six
SDC checks passed (worst gap 1.36 ps).
