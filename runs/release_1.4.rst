.. ======================================================================
.. release_1.4.rst : the release 1.4 build and its verdicts
.. ======================================================================

=============================================
Release 1.4 Sign-Off
=============================================

1 Build
=======

Release 1.4 is commit bdc693a. It was cloned afresh into an empty folder
and built there with an empty HOME and no build folder, by one script that
ran ``make signoff`` first and alone (four top runs side by side at four
threads each). The release bars on the ECO and ``make handoff`` then ran in
the same clone::

    make signoff
    signoff run signoff/pst_top_split_eco.toml --release -j 4 --out build/signoff/pst_top_split_eco_release
    make handoff

``make signoff`` took 257.2 minutes (exit status 0), from 18:25 to 22:42
UTC: six levels from RTL to GDS (the released ones rebuilt byte for byte,
the ECO through its two stages; about 30 minutes), the two tiles' runs
side by side (until 19:08), the four tops' runs side by side (until 21:20,
each at four threads, the last being release 1.0's), and the project's
checks on every configuration (about 82 minutes, from the log's times). The release
bars on the ECO and ``make handoff`` were started while the project's
checks ran, and ran beside them. ``make handoff`` took 63.9 minutes (exit
status 0): all 36 stand-alone SDC checks passed (worst gap 1.37 ps, on the
ECO), and the manifest names commit bdc693a with a clean work tree.

The clone's folder had no copy of the specification's lock beside it, so
the lock check of each of the six runs in ``make signoff`` reads N/A (the command found no copy of the lock beside the project and compared nothing); in release 1.3's build it
had passed. The lock was compared afterwards in the same clone at the same
commit, with the lock made reachable beside it: ``signoff lock`` gave LOCK
PASS, ``signoff run CONFIG --only lock`` passed its 3 items on each of the
six configurations, and the release-bar run of the ECO passed its lock
check.

1.1 Second build, beside the lock
-----------------------------------

To judge the lock in the same ``make signoff`` as everything else, commit
bdc693a was cloned afresh a second time, into a folder beside the
specification's lock, with an empty HOME and an empty build folder, and
``make signoff`` ran there alone (nothing else ran on the machine but the
project's own short reads). It took 243.5 minutes (exit status 0), from
23:22 UTC to 03:26: the six levels from RTL to GDS (20.7 minutes), the two
tiles' runs side by side (23.4 minutes), the four tops' runs side by side
at four threads each (126.0 minutes, the last being release 1.0's) and the
project's checks on every configuration (73.5 minutes). The lock check
passed in each of the six runs (3 of 3 items), so each run's count is one
higher than in the first build and no run lists the lock as not
applicable. Everything else is the same as in the first build: the same
synthesized netlists and routed DEFs byte for byte (below), the same
lines in each sign-off log once sorted, bar the lock line, the bench's run
time and the logs' folder, and the same 1,499 passed lines of the
project's checks with no FAIL line.

The released configurations' synthesized netlists and routed DEFs are byte
for byte those of release 1.3 (sha256 of synth.v and final.def: tile
4b726f77 and 3d534a38, grade tile bb46abc9 and ef3d69f4, release 1.0
86f1f5f6 and be27f80d, derivative 65c75304 and 70d7f922, grade top
573aa3d2 and c3cbb066). The ECO's routed DEF is 8875e15c, that of attempt
A6 in the record "SRAM Clock Gating ECO", rebuilt from the derivative's
routed database in this clone; its resynthesized patched RTL is synth.v
6c4a0fba.

The ECO's routed top (make doc-images, from the routed DEF of the release
build):

.. image:: ../doc/images/pst_top_split_eco.png
   :width: 100%

2 Sign-Off Lines
================

The verdict lines of the second build's ``make signoff`` (section 1.1),
one whole sign-off run for each level and configuration, with the lock
compared::

    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pst_tile_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pst_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split_1500 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

Those of the first build, where the lock read N/A::

    SIGNOFF PASS pst_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pst_tile_1500: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pst_top (not signed off): 27 passed; open: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split_1500 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split_eco (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

Each count of the first build is release 1.3's less the lock check, which
read N/A there (section 1); those of the second are release 1.3's. The
ECO's whole run, with the released tile judged by its own
run in the same build, gave these figures::

    PASS  frozen       5 of 5 items passed
    PASS  power        3 of 3 items passed
            note: each pst_tile counts with the 9.556 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=249.09 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.006093 ...

The record check passed on the ECO against the row of runs/signoff.csv
that its whole run with --record wrote before the release commit (record
"SRAM Clock Gating ECO", section 5.2); every figure of the two runs is the
same, bench time aside. Its one open item is its mutants, the derivative's
draw on the patched RTL, as listed in signoff/pending::

    OPEN  mutants      2 of 3 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The release bars on the ECO's top (``signoff run --release``, its own
folder) gave::

    SIGNOFF FAIL pst_top_split_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The release bars do not let the mutants stand open; nothing else failed,
and the lock check, compared in this run, passed. The run took 6,562 s,
beside the project's checks and ``make handoff``.

The released configurations kept their release verdicts and figures
(release 1.0's power 252.6 mW and hold +11.1 ps at FF; the derivative's
power 314.7 mW, hold +8.1 ps at FF and IR 2.30%; the grade's power 338.7
mW and hold +3.7 ps at FF), with the lock check N/A in the first build and
passed in the second.

3 Own Checks
============

Every project check passed on both tiles and on the four top
configurations in the same ``make signoff``, which ended with exit status
0 and printed no FAIL line: for each tile the stage balance and SLVT,
fan-out, floorplan, link depth and scan shift; for each top the floorplan,
fan-out, SLVT, link depth, scan shift, four-state reset on RTL and netlist,
invariants, flat timing, neighbouring-tile skew and power sources. Release
1.0's floorplan check lists its aspect as open, as in release 1.0. The
ECO's flat timing summary::

    Mode   Corner   WNS (ps)    TNS (ps)  Failing   WHS (ps)    THS (ps)  Failing
    func   SS           0.00        0.00        0      25.75        0.00        0
    func   TT           0.00        0.00        0      19.36        0.00        0
    func   FF           0.00        0.00        0       6.81        0.00        0
    shift  SS         237.75        0.00        0      25.75        0.00        0
    shift  TT         314.83        0.00        0      19.36        0.00        0
    shift  FF         353.14        0.00        0       6.81        0.00        0

    func SS clock arrival: strip registers 532.3 ps, tiles' registers 531.1 ps, strip +1.2 ps
        flops       7.13 ps: s_axis_tvalid -> u_stream_buffer.expect_header$_SDFFE_PP1P_/D
        srams      58.72 ps: u_ingress.beat_buffer[464]$_DFFE_PP_/QN -> ...g_bank[6].g_half[1].u_sram.u_macro/wd_in[16]
        outputs    98.22 ps: u_egress.m_axis_tdata[40]$_DFFE_PP_/QN -> m_axis_tdata[40]
    func FF hold, worst 6.81 ps: u_ingress.store_well[41]$_DFFE_PP_/QN -> ...g_bank[5].g_half[0].u_sram.u_macro/addr_in[4]

The ECO's neighbouring-tile skew reads 4.7, 6.8 and 7.8 ps at SS, TT and
FF against 15 ps. The WNS of 0.00 in functional mode is the lockup
latches', which borrow time.

4 The ECO Beside the Derivative
===============================

The ECO is set beside the derivative below, both from this build, except
the SRAM clock figures, which come from ``make eco-clock-report`` on the
same routed databases (record "SRAM Clock Gating ECO", section 3). Hold is
the sign-off's, the same in func and shift.

==========================================  =============================  =============================
Figure                                      pst_top_split                  pst_top_split_eco
==========================================  =============================  =============================
power, total (estimate)                     314.68 mW                      249.09 mW (goal 250.0)
power, SRAMs (Liberty + allowance)          67.75 + 72.00 mW               2.42 + 72.00 mW
power, tiles (their own run)                152.90 mW                      152.90 mW
power, clock network / registers / comb.    7.09 / 13.80 / 1.14 mW         6.83 / 13.80 / 1.14 mW
power, of which leakage                     2.34 mW                        2.34 mW
SRAM clock arrival, SS                      567.2 to 588.8 ps              563.5 to 600.7 ps
SRAM clock-pin slew, TT                     27.6 to 35.6 ps                22.3 to 38.3 ps
SRAM pin to old leaf's registers, SS        up to 6.5 ps                   up to 6.4 ps (4 over 5 ps)
old leaf's other sinks, shift, SS           --                             up to 23.1 ps (12 over 2 ps)
flat setup, flops / inputs / outputs        +9.59 / +9.59 / +97.72 ps      +7.13 / +7.13 / +98.22 ps
flat setup, SRAM inputs, SS                 +66.61 ps                      +58.72 ps
flat hold, SS / TT / FF                     +31.16 / +19.36 / +10.77 ps    +25.75 / +19.36 / +6.81 ps
top hold, sign-off, SS / TT / FF            +31.05 / +19.08 / +8.14 ps     +26.40 / +19.10 / +6.09 ps
top hold, shift, SS / FF                    +31.05 / +8.14 ps              +26.40 / +6.09 ps
output setup, func, SS                      +98.5 ps                       +100.3 ps
hold buffers, strip                         2,546                          2,661
port skew, SS / TT / FF                     21.6 / 14.0 / 12.9 ps          26.6 / 18.0 / 12.5 ps
clock-pin slew, TT                          43.9 ps                        27.4 ps
neighbouring-tile skew, SS / TT / FF        4.7 / 6.8 / 7.8 ps             4.7 / 6.8 / 7.8 ps
[frozen] added / resized / moved            --                             151 / 15 / 0 (removed 0)
[frozen] nets rerouted                      --                             382
IR drop, top, VDD / VSS                     1.27% / 2.30%                  1.25% / 2.20%
mutants, all / control                      21 of 30 / 19 of 20            21 of 30 / 19 of 20 (open)
==========================================  =============================  =============================

The power by class comes from scripts/power_classes.py on this build's two
sign-off runs. The SRAM clock figures of the derivative are the start's of
``make eco-clock-report``.

5 Failed and Not Run
====================

- Open and listed: the ECO's mutants (21 of 30, 19 of 20 control), the
  derivative's draw and survivors on the patched RTL, which fail the
  release bars; the ECO's SRAM clock budget (pst_top_split_eco_sram_clock,
  a project item: four SRAM pins more than 5 ps from their old leaf's
  registers at SS, worst 6.4 ps; twelve old leaves more than 2 ps from
  their start, worst 23.1 ps). The released configurations keep their open
  items.
- The lock check read N/A in the six runs of the first build's ``make
  signoff``, for the clone's folder (section 1); it was compared afterwards
  and passed, and in the second build's ``make signoff`` (section 1.1) it
  passed in all six runs.
- Nothing else failed: every other check of the six sign-off runs, every
  project check and every hand-off check passed.
- Not run: the release bars on the tiles and the released tops (their
  release verdicts stand), flat timing in the router's timer, a route of
  the rerouted parent clock net with its start layers.
