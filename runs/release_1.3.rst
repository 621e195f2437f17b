.. ======================================================================
.. release_1.3.rst : the release 1.3 build and its verdicts
.. ======================================================================

=============================================
Release 1.3 Sign-Off
=============================================

1 Build
=======

Release 1.3 is commit 9f26b60. It was cloned afresh into an empty folder
and built there with an empty HOME and no build folder, by one script that
ran these steps, ``make signoff`` first and alone::

    make signoff
    signoff run signoff/pst_top_split_1500.toml --release -j 6 --out build/signoff/pst_top_split_1500_release
    make handoff
    make tile-equivalence && make TILE_CONFIG=pst_tile_1500 tile-equivalence && make TOP_CONFIG=pst_top top-equivalence \
      && make TOP_CONFIG=pst_top_split top-equivalence && make TOP_CONFIG=pst_top_split_1500 top-equivalence

``make signoff`` took 102.0 minutes (exit status 0): both tiles and three
tops from RTL to GDS (about 10 minutes), the two tiles' runs side by side
(about 12 minutes), the three tops' runs side by side (about 54 minutes),
and the project's checks on every configuration (about 26 minutes). The release bars and
``make handoff`` then ran side by side. The release bars took 32.9
minutes. ``make handoff`` stopped after 96 s at the grade tile's
functional SS hand-off check (section 5). After the check was mended in
commit 482e9b3, it was run again in the same clone at that commit: 18.1
minutes, 30 stand-alone SDC checks passed, and the manifest names commit
482e9b3 with a clean work tree. Commit 482e9b3 differs from the release
commit in the CI script and in the hand-off check with its make rules,
none of which ``make signoff`` runs, so no stage and no sign-off run was
redone. The equivalence targets, run at the release commit, took 35 s and
proved both tiles' and the three tops' routed netlists equivalent to their
RTL.

The released configurations' synthesized netlists and routed DEFs are byte
for byte those of release 1.2 (sha256 of synth.v and final.def: tile
4b726f77 and 3d534a38, release 1.0 86f1f5f6 and be27f80d, derivative
65c75304 and 70d7f922), and the grade's are those of the runs of the
record "Speed Grade 1.5 GHz" (tile final.def ef3d69f4, top final.def
c3cbb066).

The grade's routed top (make doc-images, from the routed DEF of the
release build: tiles in two rows of eight, the strip with the eight pairs
of window-store halves and the chain state):

.. image:: ../doc/images/pst_top_split_1500.png
   :width: 100%

2 Sign-Off Lines
================

The verdict lines of ``make signoff``, one whole sign-off run for each
level and configuration::

    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pst_tile_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pst_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split_1500 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check passed on all five against runs/signoff.csv, whose rows
for the grade were written by its whole runs with --record before the
release commit. The grade's top ran on its own locked limits, power and ir
in its own run::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ir drop VDD 1.39 %, VSS 1.77 % (at most 2.6)
    figures: power_mw=338.72 period_ns=0.66667 setup_slack_ns=0 hold_slack_ns=0.003652 port_skew_ns=0.03285

Its one open item is its mutants, the derivative's draw, as listed in
signoff/pending::

    OPEN  mutants      2 of 3 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The release bars on the grade's top (``signoff run --release``, its own
folder) gave::

    SIGNOFF FAIL pst_top_split_1500 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The release bars do not let the mutants stand open; nothing else failed.

Release 1.0's top and the derivative kept their release verdicts and
figures: release 1.0 power 252.6 mW, hold +11.1 ps at FF, IR 2.02%; the
derivative power 314.7 mW, hold +8.1 ps at FF, IR 2.30%, port skew 21.6 ps.

3 Own Checks
============

Every project check passed on both tiles and on the three top
configurations in the same ``make signoff``, which ended with exit status
0; release 1.0's floorplan check lists its aspect as open, as in release
1.0. The tiles' checks are listed below.

=========================  ==============================  ==============================
Check                      pst_tile                        pst_tile_1500
=========================  ==============================  ==============================
tile-check-targets         stage spread 9.1 ps, SLVT 0.5%  stage spread 24.7 ps, SLVT 0.4%
tile-check-fanout          largest 31 sinks of 32          largest 31 sinks of 32
check-floorplan-tile       10 passed, 71.1%                10 passed, 71.0%
check-loop-depth-tile      20 passed                       20 passed
scan-shift-tile            2 chains of 1,597, PASS         2 chains of 1,597, PASS
=========================  ==============================  ==============================

The tops' checks are listed below.

=========================  =========================  =========================  =========================
Check                      pst_top (release 1.0)      pst_top_split              pst_top_split_1500
=========================  =========================  =========================  =========================
check-floorplan-top        13 passed (aspect open)    13 passed                  13 passed
top-check-fanout           largest 20 of 32           largest 21 of 32           largest 19 of 32
check-slvt                 0.4%                       0.4%                       2.7%
check-loop-depth-top       286 passed                 286 passed                 286 passed
scan-shift-top             4 chains, PASS             4 chains, PASS             4 chains, PASS
check-xstate               RTL and netlist PASS       RTL and netlist PASS       RTL and netlist PASS
check-invariants           12 runs ok                 12 runs ok                 12 runs ok
flat-timing                6 of 6 met                 6 of 6 met                 6 of 6 met
top-check-tile-skew        2.6 / 2.7 / 2.7 ps         4.7 / 6.8 / 7.8 ps         4.3 / 6.5 / 7.6 ps
check-power-sources        ok                         ok                         ok
=========================  =========================  =========================  =========================

The grade's flat timing summary::

    Mode   Corner   WNS (ps)    TNS (ps)  Failing   WHS (ps)    THS (ps)  Failing
    func   SS           0.00        0.00        0      17.15        0.00        0
    func   TT           0.00        0.00        0      10.65        0.00        0
    func   FF           0.00        0.00        0       9.61        0.00        0
    shift  SS         268.51        0.00        0      17.15        0.00        0
    shift  TT         336.98        0.00        0      10.65        0.00        0
    shift  FF         375.20        0.00        0       9.61        0.00        0

    func SS clock arrival: strip registers 450.5 ps, tiles' registers 456.8 ps, strip -6.3 ps
        tile       18.91 ps
        flops      13.31 ps: s_axis_tdata[13] -> u_stream_buffer.entry_1[13]$_DFFE_PP_/D
        srams      71.18 ps
        inputs     13.31 ps
        outputs    66.79 ps: u_egress.m_axis_tdata[20]$_DFFE_PP_/QN -> m_axis_tdata[20]

The WNS of 0.00 in functional mode is the lockup latches', which borrow
time.

4 The Grade Beside the Derivative
=================================

The grade at 1.5 GHz is set beside the derivative at 1.35 GHz below, both
from this build. Stage slacks are the flow's own on the routed tile at SS;
flat timing is at SS in functional mode; hold is the sign-off's, the same
in func and shift.

==========================================  ===========================  ===========================
Figure                                      pst_top_split, 740.7 ps      pst_top_split_1500, 666.7 ps
==========================================  ===========================  ===========================
tile setup, sign-off, SS                    +27.7 ps                     +23.3 ps
tile stage 1 / 2 / 3 / 4, routed            29.4 / 29.7 / 26.8 / 20.6    36.6 / 18.9 / 38.6 / 13.9
tile hold, SS / FF (func and shift)         +32.2 / +10.6 ps             +35.7 / +10.1 ps
flat setup, tile / flops / inputs           +20.75 / +9.59 / +9.59 ps    +18.91 / +13.31 / +13.31 ps
flat setup, outputs / SRAM inputs           +97.72 / +66.61 ps           +66.79 / +71.18 ps
flat hold, SS / TT / FF                     +31.16 / +19.36 / +10.77     +17.15 / +10.65 / +9.61
top hold, sign-off, SS / TT / FF            +31.0 / +19.1 / +8.1 ps      +13.8 / +6.4 / +3.7 ps
SLVT, one tile / strip / block              0.5% / 0.0% / 0.4%           0.4% / 13.4% / 2.7%
tile cells RVT / LVT / SLVT                 93.0 / 6.6 / 0.5%            85.7 / 14.0 / 0.4%
tile cell area, utilization (floorplan)     1,961.3 um2, 71.1%           1,951.8 um2, 71.0%
strip cell area, die                        6,650.3 um2, 81,630 um2      6,455.1 um2, 81,630 um2
hold buffers, strip                         2,546                        2,437
mean clock arrival, SS / TT / FF            534.8 / 390.9 / 307.7 ps     449.9 / 339.9 / 277.4 ps
strip against tiles, SS / TT / FF (flat)    -0.4 / -8.9 / -16.2 ps       -6.3 / -5.8 / -6.5 ps
clock skew, port skew (SS)                  37.1 ps, 21.6 ps of 37.0     46.9 ps, 32.9 ps of 33.3
clock-pin slew, TT                          43.9 ps                      46.6 ps
neighbouring-tile skew, SS / TT / FF        4.7 / 6.8 / 7.8 ps           4.3 / 6.5 / 7.6 ps
power, total (estimate)                     314.68 mW                    338.72 mW
power, SRAMs (Liberty + allowance)          67.75 + 72.00 mW             75.03 + 72.00 mW
power, tiles (their own run)                152.90 mW                    167.74 mW
power, clock network / registers / comb.    7.09 / 13.80 / 1.14 mW       7.32 / 15.25 / 1.39 mW
power, of which leakage                     2.34 mW                      2.44 mW
IR drop, top, VDD / VSS                     1.27% / 2.30%                1.39% / 1.77%
IR drop, tile                               0.29%                        0.32%
mutants, all / control                      21 of 30 / 19 of 20          21 of 30 / 19 of 20 (open)
==========================================  ===========================  ===========================

The power by class comes from ``make power-classes`` on this build's
sign-off runs. The grade's workload runs 10,512 ns against 11,680 ns, so
at 338.7 against 314.7 mW it takes 3.56 against 3.68 uJ.

5 Failed and Not Run
====================

- Failed and listed: the grade's mutants (21 of 30, 19 of 20 control), the
  derivative's draw and survivors, under the release bars too. The released
  configurations keep their open items.
- ``make handoff`` at the release commit failed one check: the grade tile's
  stand-alone functional SS SDC read an inner setup slack of 18.91 ps
  against 13.85 ps from the router on the working SDC (gap +5.06 ps,
  tolerance 5). OpenSTA reads 18.91 ps on the working SDC as well, so the
  gap was the two timers', not the constraints'. The check now compares the
  stand-alone SDC with the working SDC read in OpenSTA in a session of its
  own (commit 482e9b3); a stand-alone SDC with hold uncertainty 0 fails it.
- The grade's stand-alone functional SS SDC reads its worst output setup at
  -4.45 ps, 61.8 ps below the working SDC, because the hand-off generator
  takes the output reference on the other side of the early-late spread
  (Integration Notes, sections 2.2 and 14). The check lets port paths read
  more pessimistically, and this was not changed.
- Nothing else failed: every check of the five sign-off runs and every
  project check passed.
- Not run: the release bars on the tiles and the released tops (their
  release verdicts stand), flat timing in the router's timer, a mutant draw
  of the grade's own.
