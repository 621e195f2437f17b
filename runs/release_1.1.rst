.. ======================================================================
.. release_1.1.rst : the release run of LEYTE-PST 1.1
.. ======================================================================

=====================================
Release 1.1 Sign-Off
=====================================

1 Run
=====

Release 1.1 was built and judged from commit 48218c2 (the release commit)
in a fresh clone, with an empty home folder and an empty build folder. The
commands, in order, were::

    make signoff SIGNOFF_THREADS=5                                    157 min 15 s
    signoff run signoff/pst_top_split.toml --release -j 4 --out build/release/pst_top_split
    make handoff                                                      14 min 24 s
    make tile-equivalence top-equivalence TOP_CONFIG=pst_top
    make top-equivalence TOP_CONFIG=pst_top_split

with HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE set as .ci/run sets them and
PNR_THREADS at its default of 8. ``make signoff`` built the tile, release
1.0's top and the derivative from RTL to GDS, ran the sign-off command on
the tile and then, side by side, on both tops and on the derivative's power
stand-in, and then every check of the project's own on the tile and on each
top configuration. The release run of the derivative started once its
plain run had ended, and judged the same build folder, while the project's
checks ran.

2 Verdicts
==========

The last lines of the sign-off runs were::

    make signoff, pst_tile:
    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    make signoff, pst_top (release 1.0):
    SIGNOFF OPEN pst_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

    make signoff, pst_top_split (the derivative):
    SIGNOFF OPEN pst_top_split (not signed off): 27 passed; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, faults

    make signoff, pst_top_split_power (stand-in, --only power,ir):
    SIGNOFF PARTIAL pst_top_split_power (not signed off): 2 passed; not run: ...

    signoff run --release, pst_top_split:
    SIGNOFF FAIL pst_top_split (not signed off): 27 passed; failed: mutants, power, ir; not applicable: frozen, antenna, rebuilt, faults

The tile passes as in release 1.0, and release 1.0's top gives its release
figures again, with the same two open items. The derivative passes every
check but three. Its mutants reach 21 of 30 (70%, 19 of 20 control). Power
and IR cannot run on its configuration, because the top's locked limits give
fakeram_256x128 a power, which the command refuses for a layout without that
master::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The stand-in configuration runs the command's own two checks on the same
build with 4 mW for each fakeram_256x64 and the derivative's feed points::

    PASS  power        3 of 3 items passed, 479 s
            note: each pst_tile counts with the 9.556 mW of its own run
    PASS  ir           2 of 2 items passed, 676 s
    ir drop/VDD: 1.2697 % (at most 2.6), 8.89 mV at gen_tile[9].u_tile (453.708, 18.372)
    ir drop/VSS: 2.298 % (at most 2.6), 16.1 mV at gen_tile[15].u_tile (33.612, 18.756)
    total: 314.6 mW on the run test=workload,seed=1, mode func, corner TT

The release bars turn the derivative's three open items into failures, as
they must, and nothing else fails: drc, levels, goals and record passed
there too (record 15 of 15 items). The record check passed at each top
against runs/signoff.csv.

3 The Project's Own Checks
==========================

``make signoff`` ran every check of the project's own on the tile and on
each top configuration. The results are listed below.

=========================  ====================================  ====================================
Check                      pst_top (release 1.0)                 pst_top_split (derivative)
=========================  ====================================  ====================================
check-floorplan-top        13 passed, aspect 3.06:1 open         13 passed: 3.96:1, die 568.296 x
                                                                 143.640 um, 18 fakeram_256x64
top-check-fanout           637 registers, largest 20 sinks       637 registers, largest 21 sinks
check-slvt                 896 of 233,689 cells, 0.4%            896 of 234,075 cells, 0.4%
check-loop-depth-top       286 passed                            286 passed
scan-shift-top             4 chains, 59,500 flops, pass          4 chains (14,856, 14,230, 13,868,
                                                                 16,639; 59,593 flops), pass
check-xstate               RTL and netlist 0 errors              RTL and netlist 0 errors
check-invariants           12 of 12 runs ok                      12 of 12 runs ok, with the define
flat-timing                6 of 6 met                            5 of 6 met; func SS -6.07 ps (open)
top-check-tile-skew        2.6 / 2.7 / 2.7 ps                    2.1 / 3.5 / 5.0 ps
check-power-sources        ok                                    ok
=========================  ====================================  ====================================

The tile's checks passed as in release 1.0: stage balance spread 9.1 ps,
SLVT 0.5%, fan-out 31 sinks, floorplan 10 passed, link depth 20 passed,
scan shift 2 chains of 1,597. ``make signoff`` ended with exit status 0,
since the one failing check, the derivative's flat timing, is listed in
signoff/pending (``open  pst_top_split_flat_timing``). The derivative's
flat timing summary::

    Mode   Corner   WNS (ps)    TNS (ps)  Failing   WHS (ps)    THS (ps)  Failing
    func   SS          -6.07      -20.28        5      28.46        0.00        0
    func   TT           0.00        0.00        0      19.80        0.00        0
    func   FF           0.00        0.00        0       7.67        0.00        0
    shift  SS         217.02        0.00        0      28.46        0.00        0
    shift  TT         299.68        0.00        0      19.80        0.00        0
    shift  FF         340.41        0.00        0       7.67        0.00        0

    func SS setup, worst -6.07 ps: m_axis_tready -> u_egress.m_axis_tdata[57]$_DFFE_PP_/D
        outputs   119.51 ps: u_egress.m_axis_tdata[40]$_DFFE_PP_/QN -> m_axis_tdata[40]

Release 1.0's flat timing equals its release figures (6 of 6 met, hold
+11.11 ps at FF).

The hand-off (``make handoff``) wrote the views of the tile and of both top
configurations from the same databases, and its manifest names commit
48218c2 with a clean work tree. Each stand-alone SDC, read alone in
OpenSTA, was within the 5 ps tolerance of the working SDC (derivative:
gaps of -1.53 ps at most). The equivalence targets then proved the tile's
and both tops' routed netlists equivalent to their RTL (33 s and 24 s for
the tops).

4 Before and After
==================

The figures below set release 1.0's top beside the derivative, both from
this build. Power and IR of the derivative are the stand-in's.

====================================  ==========================  ==========================
Figure                                Release 1.0 (pst_top)       Derivative (pst_top_split)
====================================  ==========================  ==========================
verdict, make signoff                 OPEN (mutants, goals)       OPEN (mutants, power, ir)
SRAMs                                 10                          18 (deviation)
die                                   568.296 x 185.760 um        568.296 x 143.640 um
aspect                                3.06:1                      3.96:1
die area (goal 83,000 um2)            105,567 um2                 81,630 um2
strip utilization, floorplan          11.0%                       23.1%
global route, edges over the          5,475; 3,753 over the       1,778; 369 over the store
adjusted capacity                     store                       (one track each)
setup, func, SS / TT / FF             0.0 / 0.0 / 0.0 ps          0.0 / 0.0 / 0.0 ps
hold, func, SS / TT / FF              +33.4 / +19.3 / +11.1 ps    +28.7 / +19.6 / +9.5 ps
flat timing                           met, 6 of 6                 -6.07 ps, func SS (open)
port skew                             24.2 ps                     23.0 ps
clock-pin slew, TT                    48.4 ps                     59.1 ps
neighbouring-tile skew, SS/TT/FF      2.6 / 2.7 / 2.7 ps          2.1 / 3.5 / 5.0 ps
power, workload, TT                   252.6 mW                    314.6 mW
static drop, worst rail               2.02%                       2.30% (VSS)
mutants, all / control                73% / 95%                   70% / 95%
router violations, DRC, LVS           0, clean, clean             0, clean, clean
====================================  ==========================  ==========================

5 Failed and Not Run
====================

- Failed and listed: the derivative's mutants (21 of 30), its flat timing
  at SS (-6.07 ps) and its power and IR, which its configuration cannot run
  ('tool:' rows; the stand-in passed). Release 1.0's top keeps its mutants
  and die-area goal open, as in release 1.0.
- The release bars were run on the derivative only; the tile's and release
  1.0's release verdicts stand from release 1.0.
- CI ran on a clean clone of 41c2d08 (31 passed, 1 failed in 43.2 min, run
  at low priority beside this release run). The failure was the new step
  that proves release 1.0's synthesized top, whose netlist also holds the
  tile's empty module; the equivalence recipe was mended after the release
  commit, and the step then proved it equivalent. CI was not run again on
  the release commit itself.
- Flat timing in the router's timer, a second draw of mutants and any test
  for the derivative's new survivor (the testbench is held as released).

Replaced in release 1.2: the stand-in configuration pst_top_split_power and
the rows pst_top_split:power and pst_top_split:ir gave way to the
derivative's own locked limits (signoff/pst_top_split.limits.toml), with
which power and IR run in its own sign-off run; the flat-timing miss was
closed at its cause (records "Derivative Clock Balance" and "Release 1.2
Sign-Off").
