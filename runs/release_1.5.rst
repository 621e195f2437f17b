.. ======================================================================
.. release_1.5.rst : the release 1.5 build and its verdicts
.. ======================================================================

=============================================
Release 1.5 Sign-Off
=============================================

1 Build
=======

Release 1.5 is the build of commit ff46415, in the project's own build
folder on this machine and not in a fresh clone. The tiles were built first
and their routed DEFs are byte for byte those of release 1.4 (3d534a38 and
ef3d69f4). The three released tops were laid out from RTL at commit
2a996dd and again from the committed files, which gave the same routed DEFs
byte for byte (pst_top dcab407b, pst_top_split 1c9d0eb5, pst_top_split_1500
4805e91e); later commits change only the ECO's stages, the pending list and
documents. The ECO was made on that derivative at commit ff46415 (routed
DEF 9fd22bc6).

Each configuration then had one whole sign-off run, the tops with
``--record``, which wrote their rows of runs/signoff.csv and so reads the
record check as N/A::

    signoff run signoff/CONFIG.toml -j 4 [--record]

The tiles ran side by side from 14:02 UTC, the released tops from 14:25
and the ECO from 14:58. Release 1.0's first run was killed at 14:33 by the
kernel's out-of-memory handler (its process held 6.5 GB beside three other
runs, CI and flat timing), and it ran again from 15:14. The project's
checks ran beside them, one ``make`` at a time, as ``make signoff`` runs
them (section 3), and ``make doc-images`` and ``make handoff`` after them.

2 Sign-Off Lines
================

The verdict lines of the six runs are listed below::

    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pst_tile_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pst_top (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pst_top_split (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pst_top_split_1500 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pst_top_split_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The lock check passed in every run. Each top's count is one lower than in
release 1.4 because ``--record`` leaves the record check N/A. The figures
lines of the tops were::

    pst_top: bench_cycles_per_subread=1024 bench_latency_cycles=1176 synth_cells=26257 die_area_um2=1.0557e+05 core_area_um2=52430 cell_area_um2=6534.7 wire_length_um=5.4453e+05 power_mw=252.96 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.009458 timed_endpoints=40024 exceptions=3 excepted_endpoints=32
    pst_top_split: bench_cycles_per_subread=1024 bench_latency_cycles=1176 synth_cells=26892 die_area_um2=81630 core_area_um2=28737 cell_area_um2=6605.1 wire_length_um=5.2092e+05 power_mw=314.94 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.002682 timed_endpoints=40556 exceptions=3 excepted_endpoints=32
    pst_top_split_1500: bench_cycles_per_subread=1024 bench_latency_cycles=1176 synth_cells=26073 die_area_um2=81630 core_area_um2=28737 cell_area_um2=6408 wire_length_um=4.932e+05 power_mw=339.08 period_ns=0.66667 setup_slack_ns=0 hold_slack_ns=0.005458 timed_endpoints=40556 exceptions=3 excepted_endpoints=32
    pst_top_split_eco: bench_cycles_per_subread=1024 bench_latency_cycles=1176 synth_cells=26563 die_area_um2=81630 core_area_um2=28737 cell_area_um2=6623.4 wire_length_um=5.2137e+05 power_mw=249.38 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.001405 timed_endpoints=40592 exceptions=3 excepted_endpoints=32

3 Own Checks
============

Every project check of ``make signoff`` ran on both tiles and the four
tops: for each tile the stage balance and SLVT, fan-out, floorplan, link
depth and scan shift, and for each top the floorplan, fan-out, SLVT, link
depth, scan shift, four-state reset on RTL and netlist, invariants, flat
timing, neighbouring-tile skew and power sources. All passed but the ECO's
flat timing, which is open in signoff/pending at -0.97 ps (Design Plan,
section 13.4). The four-state check read m_axis_tvalid 0 from reset cycle
2 on the RTL and the routed netlist of every top, and s_axis_tready first
high in cycle 15 after reset. Flat timing at SS in functional mode gave the
worst slacks below (ps), the lockup latches' 0.00 aside.

====================  ==========  ==========  ==========  ===========  =========
Configuration         Flops       Inputs      Outputs     SRAM inputs  Hold, FF
====================  ==========  ==========  ==========  ===========  =========
pst_top               +20.75      +41.21      +119.45     +133.42      +9.55
pst_top_split         +12.68      +20.27      +61.43      +73.78       +7.41
pst_top_split_1500    +6.52       +6.52       +71.54      +57.56       +4.36
pst_top_split_eco     -0.97       +13.80      +63.28      +75.50       +5.30
====================  ==========  ==========  ==========  ===========  =========

4 CI
====

``.ci/run`` on a clean clone of commit 5deaa9e with an empty HOME passed
in 1,920 s (38 passed, 0 failed, the ECO's mutants open as listed), beside
the sign-off runs of section 1, so the time is that of a loaded machine.
Its run on ff46415, before the pending rows of the ECO's flow slack,
failed the ECO's route check on the flow's -0.8 ps (37 passed, 1 failed).
On a clean clone of 5e0234d (the release documents) with an empty HOME and
nothing else running, it passed in 1,216 s (38 passed, 0 failed).

5 Hand-Off
==========

``make handoff`` wrote the views of every configuration with the manifest,
and all 36 stand-alone SDC checks passed (16:08 UTC). That manifest named
commit 5deaa9e with uncommitted documents, and release 1.0's and the ECO's
sign-off runs were still running then, so ``make handoff`` ran again at
commit 839b599 with a clean work tree (17:01 UTC, 42 s, the views and
checks unchanged). Its manifest names that commit and the six sign-off
verdicts (tiles PASS, tops OPEN), and all 36 SDC checks read ok.

6 Not Run
=========

- A clean ``make signoff`` of the release commit in a fresh clone; the
  runs above used the project's build folder.
- The release bars (``signoff run --release``) on any configuration.
- Whole runs without ``--record``, which would compare the new rows of
  runs/signoff.csv.
