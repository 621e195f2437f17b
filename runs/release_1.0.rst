.. ======================================================================
.. release_1.0.rst : the release run of LEYTE-PST 1.0
.. ======================================================================

=====================================
Release 1.0 Sign-Off
=====================================

1 Run
=====

Release 1.0 was built and judged from commit d3d2d7d (the release commit)
in a fresh clone, with an empty home folder, an empty build folder and no
result of an earlier run on the machine. The commands, in order, were::

    make signoff                                                      91 min 14 s
    make handoff                                                       5 min 16 s
    signoff run signoff/pst_top.toml --release -j 8 --out build/release/pst_top
    signoff run signoff/pst_tile.toml --release -j 8 --out build/release/pst_tile

with HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE set as .ci/run sets them and
``PNR_THREADS`` at its default of 8. ``make signoff`` rebuilt both levels
from RTL to GDS (the ECO stage included), ran the sign-off command on the
tile and then the top from those databases, and then the fourteen checks of
the project's own. ``make handoff`` wrote the views from the same databases.
The two release runs judged the same build folder.

A first release run of the tile was given ``--record`` as well and was
refused before any check ran (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, exit 2). It was
run again without it. The record check of every run below compared its
figures with runs/signoff.csv and passed (16 of 16 items at each level), so
runs/signoff.csv already holds this build's figures and was not written
again.

2 Verdicts
==========

The last lines of the four sign-off runs were::

    make signoff, pst_tile:
    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    make signoff, pst_top:
    SIGNOFF OPEN pst_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

    signoff run --release, pst_tile:
    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run --release, pst_top:
    SIGNOFF FAIL pst_top (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

The tile is signed off, under the release bars too. The top is not: the
same two items that signoff/pending lists are open in the plain run and, as
the release bars require, fail in the release run::

    FAIL  mutants      2 of 3 items passed, 2731 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.0557e+05 (at most 83000)

The project's own aspect check lists the third open item, the top's outline
(``open  aspect  568.3 x 185.8 um, 3.06:1 (target about 4:1)``). The causes
and the three attempts at each are in the records "Top Mutant Runs" and
"Top Outline Attempts". ``make signoff`` ended with exit status 0: an open
verdict exits 0, and every project check passed.

3 The Project's Own Checks
==========================

``make signoff`` ran every check of the project's own after the two
sign-off runs. Each passed; the figure of each is below, as its log gave it.

=========================  ===========================================================================
Check                      Result in the release build
=========================  ===========================================================================
tile-check-targets         stage balance: worst stage slack 29.4 / 29.7 / 26.8 / 20.6 ps, spread 9.1 ps
                           (limit 60); SLVT 56 of 11,977 cells, 0.5%
tile-check-fanout          160 registers, largest 31 sinks, limit 32, 0 over
check-floorplan-tile       10 passed: 71.1% utilization, 1.47:1, chain pins, clock pin at the centre,
                           2 scan chains of 1,597, every flop on a chain
check-floorplan-top        11 passed, 1 open (aspect 3.06:1): 16 tiles, orientations and order,
                           channels 4.97 to 5.02 um, 4 scan chains, 8,396 of 8,396 flops on a chain
top-check-fanout           637 registers, largest 20 sinks (u_feeder.cycle_count[0]), limit 32, 0 over
check-slvt                 896 of 233,689 cells SLVT, 0.4% (limit 32%); tile 0.5%
check-loop-depth-tile      20 passed: 4 link registers at every crossing
check-loop-depth-top       286 passed: 4 link registers at every crossing, the turn included
scan-shift-tile            2 chains of 1,597, pass
scan-shift-top             4 chains (14,458, 15,878, 14,187, 14,977; 59,500 flops, 8 lockup latches), pass
check-xstate               RTL and routed netlist: 0 errors; s_axis_tready rises in cycle 15 (limit 17)
check-invariants           12 of 12 bench runs with the bound checkers, ok
flat-timing                6 of 6 sessions met (below)
top-check-tile-skew        worst neighbouring-tile skew 2.6 / 2.7 / 2.7 ps at SS / TT / FF (limit 15)
=========================  ===========================================================================

The flat timing summary (OpenSTA 3.1.0, both netlists with their own
extraction)::

    Mode   Corner   WNS (ps)    TNS (ps)  Failing   WHS (ps)    THS (ps)  Failing
    func   SS           0.00        0.00        0      33.31        0.00        0
    func   TT           0.00        0.00        0      19.29        0.00        0
    func   FF           0.00        0.00        0      11.11        0.00        0
    shift  SS         236.13        0.00        0      33.31        0.00        0
    shift  TT         305.20        0.00        0      19.29        0.00        0
    shift  FF         341.93        0.00        0      11.11        0.00        0

The functional WNS of 0.00 ps is the scan input lockup latch
(``scan_in[2] -> scan_lockup_in_2/D``), which borrows time. The same logs
give the flops and ports apart; at SS in functional mode::

    worst max flops slack 20.75   -> gen_tile[1].u_tile/g_cell[3].u_cell.stage4_h[2]$_DFF_P_/D
    worst max inputs slack 44.38  -> rst_west_n$_DFF_P_/D
    worst max outputs slack 120.10 -> m_axis_tdata[108]

and the worst hold at FF is +11.11 ps inside tile 10
(``g_cell[2].u_cell.stage3_f[12]``, a scan input) in both modes; the
strip's own worst hold at FF is +11.20 ps. These equal the figures of flat
timing run 9 (Flat Timing of the Top).

The top's fan-out figure, 20 sinks, is higher than the 15 of the own-checks
record, which was read on a netlist before the new clock structure and the
input buffer's fence; both are under the limit of 32.

4 Before and After
==================

The figures below set the top's first whole run after the ECO stage (run C,
record "Top Sign-Off Runs") beside the release build. Run D judged run 24,
which the same flow built; every figure that run D and the release build
both report is the same (run D's power and IR drop taken from its rerun),
except the line and branch coverage, which the later rounds of mutant tests
raised.

====================================  =======================  ==========================  ============
Figure                                Run C                    Release build               Limit
====================================  =======================  ==========================  ============
verdict, plain run                    OPEN (slack, mutants)    OPEN (mutants, goals)       PASS
setup slack, func, SS / TT / FF       -6.7 / 0.0 / 0.0         0.0 / 0.0 / 0.0 ps          0
flat timing, every mode and corner    -11.6 ps (func, SS)      met, 6 of 6                 0
hold slack, func, SS / TT / FF        +20.4 / +14.5 / +8.6     +33.4 / +19.3 / +11.1 ps    0
setup slack, shift, SS                +203.8 ps                +240.3 ps                   0
neighbouring-tile skew, SS            15.2 ps                  2.6 ps                      15 ps
port skew, worst corner               32.4 ps                  24.2 ps                     37.0 ps
clock slew, TT                        45.9 ps                  48.4 ps                     60 ps
mean clock arrival, SS                575.1 ps                 512.2 ps                    --
static IR drop                        2.04%                    2.02%                       2.6%
power, workload, TT                   252.7 mW                 252.6 mW                    --
router violations, DRC, LVS           0, 0, clean              0, 0, clean                 0
lines / branches covered              99.1% / 98.4%            99.3% / 98.7%               90% / 90%
mutants caught (all / control)        73% / 95%                73% / 95%                   85% / 70%
bench cycles per subread              1,024                    1,024                       1,100
bench latency                         1,176 cycles             1,176 cycles                1,250
die area                              105,567 um2              105,567 um2                 83,000 um2
====================================  =======================  ==========================  ============

The tile's figures in the release build equal those of its third run:
setup +27.7 ps at SS, hold +10.6 ps at FF, IR drop 0.29%, power 9.56 mW,
lines and branches 97.9% and 97.3%, mutants 90% and 90% control, die area 2,879 um2 (limit 2,960).

5 Hand-Off Views
================

``make handoff`` wrote fourteen files a level into build/handoff (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, standalone SDC for each mode and
corner, scan chain map) and the manifest. Its header and the top's checks
of the standalone SDC read::

    commit    d3d2d7dde31603f8e331090091e5e201fa0bda82 (clean work tree)
    pst_tile  sign-off  PASS   database sha256 903cebb1...a591ad98
    pst_top   sign-off  OPEN   database sha256 71352a14...6b31a790
      pst_top_func_SS.sdc          hand-off check ok, setup and hold gaps +0.00 / +0.01 ps
      pst_top_func_FF.sdc          hand-off check ok, setup and hold gaps +0.00 / +0.01 ps
      pst_top_shift_FF.sdc         hand-off check ok, setup and hold gaps -0.15 / +0.01 ps

Every standalone SDC read alone in OpenSTA gave slacks within 0.2 ps of the
router's on the working SDC, except the tile's shift SDC at FF, whose worst
setup slack (an output path, 2,832.06 ps at the shift clock's period) was
3.45 ps lower; that is inside the check's tolerance of 5 ps, and the check
passed. The
views are not committed. The layout pictures in doc/images were drawn again
from this build (``make doc-images``).

6 Equivalence
=============

The project's equivalence targets are part of CI, not of ``make signoff``.
After the release runs they were run on the same build folder
(``make tile-equivalence top-equivalence EQUIVALENCE_BUDGET=1800``, 32 s in
all); each routed netlist was proved equivalent to a synthesis of the RTL,
with scan_en held at 0 and the run starting from a reset::

    pst_tile  Verdict: EQUIVALENT (exit 0)
    pst_top   Verdict: EQUIVALENT (exit 0), 26 boxes compared at their pins

The sign-off command's own equiv check passed at both levels as well.

7 Not Run
=========

- The sign-off command's checks that had nothing to judge: frozen (the
  configuration freezes nothing), antenna (the kit has no antenna rules),
  rebuilt (no rebuilt view is listed), faults (no fault list), and at the
  tile macros and levels (no macro).
- ``make flat-timing-router`` (the comparison in the router's timer) was
  not run on this build.
- Mutants were drawn with the default seed only; no review draw
  (``--seed``) was run.
- CI (``make ci``) was not run on the release commit itself. It ran on a
  clean clone of commit 445ef83, whose changes from the release commit are
  documents, run records and the layout pictures only, with an empty home
  folder and a bare environment: 25 passed, 0 failed, 28.1 minutes.
