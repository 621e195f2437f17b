.. ======================================================================
.. release_1.2.rst : the release 1.2 build and its verdicts
.. ======================================================================

=============================================
Release 1.2 Sign-Off
=============================================

1 Build
=======

Release 1.2 is commit 46d90fb. It was cloned afresh into an empty folder
and built there with an empty HOME and no build folder, by one script that
ran these steps in order, with nothing else running::

    make signoff
    signoff run signoff/pst_top_split.toml --release -j 8 --out build/signoff/pst_top_split_release
    make tile-equivalence && make TOP_CONFIG=pst_top top-equivalence && make TOP_CONFIG=pst_top_split top-equivalence
    make handoff

The steps took these times: ``make signoff`` 68.5 minutes (exit status 0;
the tile's run about 25 minutes, the two tops side by side about 28, the
project's checks the rest), the release bars 27.0 minutes, the equivalence
targets 23 s. ``make handoff`` then stopped after 4.6 minutes at the
derivative's stand-alone SDC check (section 5) and, after the check was
mended in commit deeaac6, was run again in the same clone at that commit
(7.3 minutes). Commit deeaac6 differs from the release commit only in the
hand-off check, the figures that the hand-off generator writes for it, a
report script and documents, none of which is an input of ``make signoff``:
no stage and no sign-off run was redone. A first start of the same
script in a clone elsewhere was stopped after the tile's run, because the
lock check there had no locked files to compare with and read N/A; the
build above is the second start.

The derivative's routed layout of this release (make doc-images, from the
same routed DEF as the release build's: tiles in two rows of eight, the
strip with the eight pairs of window-store halves and the chain state):

.. image:: ../doc/images/pst_top_split.png
   :width: 100%

2 Sign-Off Lines
================

The verdict lines of ``make signoff``, one whole sign-off run for each
level and configuration (the tile first, then both tops side by side)::

    SIGNOFF PASS pst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pst_top (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN pst_top_split (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The derivative ran on its own locked limits, and power and ir passed in its
own run::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ir drop/VDD | 1.2697 % (at most 2.6), 8.89 mV at gen_tile[9].u_tile (453.708, 18.372)
    ir drop/VSS | 2.2986 % (at most 2.6), 16.1 mV at gen_tile[15].u_tile (33.612, 18.756)
    power total | 314.7 mW on the run test=workload,seed=1, mode func, corner TT
    figures: ... power_mw=314.68 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.008141 ...

Its one open item is its mutants, as listed in signoff/pending::

    OPEN  mutants      2 of 3 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Release 1.0's top kept its verdict and figures (power 252.65 mW, hold
+11.1 ps, 28 passed; open: mutants and the die-area goal), and its routed
DEF is release 1.1's. The record check passed on both tops against
runs/signoff.csv (16 of 16 items each).

The release bars on the derivative (``signoff run --release``, its own
folder) failed on the mutants alone, which the release bars do not let
stand open::

    SIGNOFF FAIL pst_top_split (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The equivalence targets proved the tile's and both tops' routed netlists
equivalent to their RTL (23 s for the three).

The hand-off (``make handoff`` at commit deeaac6) wrote the views of the
tile and both tops; its manifest names commit deeaac6 with a clean work
tree, and all eighteen stand-alone SDC checks passed. The SDCs are byte for
byte those that the release commit's generator wrote (compared for the
tile's, release 1.0's and the derivative's functional SS files). The scan
chain maps hold 59,500 flops in release 1.0 and 59,593 in the derivative
(14,856 / 14,230 / 13,868 / 16,639), each chain shifted through and
passing.

3 Own Checks
============

Every project check passed on the tile and on both configurations in the
same ``make signoff``, which ended with exit status 0; release 1.0's
floorplan check lists its aspect as open, as in release 1.0.

=========================  ====================================  ====================================
Check                      pst_top (release 1.0)                 pst_top_split
=========================  ====================================  ====================================
check-floorplan-top        13 passed (aspect open, listed)       13 passed
top-check-fanout           largest 20 sinks of 32                largest 21 sinks of 32
check-slvt                 0.4%                                  0.4%
check-loop-depth-top       286 passed                            286 passed
scan-shift-top             4 chains, PASS                        4 chains, PASS
check-xstate               RTL and netlist PASS                  RTL and netlist PASS
check-invariants           12 runs ok                            12 runs ok
flat-timing                6 of 6 met; strip +3.5 ps of tiles    6 of 6 met; strip -0.4 ps of tiles
top-check-tile-skew        2.6 / 2.7 / 2.7 ps                    4.7 / 6.8 / 7.8 ps
check-power-sources        ok                                    ok
=========================  ====================================  ====================================

The tile's checks passed as in release 1.0: stage balance spread 9.1 ps,
SLVT 0.5%, floorplan 10 passed, link depth 20 passed, scan shift 2 chains
of 1,597. The derivative's flat timing summary::

    Mode   Corner   WNS (ps)    TNS (ps)  Failing   WHS (ps)    THS (ps)  Failing
    func   SS           0.00        0.00        0      31.16        0.00        0
    func   TT           0.00        0.00        0      19.36        0.00        0
    func   FF           0.00        0.00        0      10.77        0.00        0
    shift  SS         238.26        0.00        0      31.16        0.00        0
    shift  TT         315.05        0.00        0      19.36        0.00        0
    shift  FF         352.94        0.00        0      10.77        0.00        0

    func SS clock arrival: strip registers 530.7 ps, tiles' registers 531.1 ps, strip -0.4 ps
        flops       9.59 ps: s_axis_tvalid -> u_stream_buffer.in_ready$_SDFF_PP0_/D
        srams      66.61 ps: u_ingress.beat_buffer[464]$_DFFE_PP_/QN -> u_ingress.u_window_store.g_bank[7].g_half[1].u_sram.u_macro/wd_in[16]
        inputs      9.59 ps: s_axis_tvalid -> u_stream_buffer.in_ready$_SDFF_PP0_/D
        outputs    97.72 ps: u_egress.m_axis_tdata[40]$_DFFE_PP_/QN -> m_axis_tdata[40]

The WNS of 0.00 is the lockup latches', which borrow time; the flops,
inputs and outputs are the lines below it, and the record "Derivative
Clock Balance", section 5, lists them at every corner. Release 1.0's flat
timing equals its release figures (hold +11.11 ps at FF; flops +20.75,
inputs +44.38, outputs +120.10 ps at SS).

4 Before and After
==================

The derivative at release 1.1 (commit 48218c2, record "Release 1.1
Sign-Off") and at release 1.2 is compared below. Release 1.1's power by
class and its views' clock arrivals were measured in this release's
session on its layout rebuilt from commit a9341cd (the same routed DEF as
the release 1.1 build, sha256 f6c70240...), its power by the stand-in
configuration of that commit with the tile's run counted; every other
release 1.1 figure is its release record's.

======================================  ===========================  ================================
Figure                                  Release 1.1                  Release 1.2
======================================  ===========================  ================================
flat setup, func SS / TT / FF (ps)      -6.07 / 0.00 / 0.00          0.00 / 0.00 / 0.00
flat hold, func SS / TT / FF (ps)       +28.46 / +19.80 / +7.67      +31.16 / +19.36 / +10.77
flat setup, shift SS / TT / FF (ps)     +217.02 / +299.68 / +340.41  +238.26 / +315.05 / +352.94
flat hold, shift SS / TT / FF (ps)      +28.46 / +19.80 / +7.67      +31.16 / +19.36 / +10.77
flat setup of flops, inputs, SS (ps)    -6.07, -6.07                 +9.59, +9.59
strip less tiles' registers, views, SS  -27.9 ps (ECO)               -3.2 ps (ECO, after the balance)
strip less tiles' registers, flat, SS   -24.6 ps                     -0.4 ps
mean clock arrival, SS (sign-off)       509.0 ps                     534.8 ps
port skew, SS                           23.0 ps                      21.6 ps
neighbouring-tile skew, SS / TT / FF    2.1 / 3.5 / 5.0 ps           4.7 / 6.8 / 7.8 ps
clock-pin slew, TT                      59.1 ps                      43.9 ps
hold, SS / TT / FF (sign-off)           +28.7 / +19.6 / +9.5 ps      +31.0 / +19.1 / +8.1 ps
hold buffers                            2,161                        2,546 (release 1.0: 2,544)
power, total (estimate)                 314.65 mW (stand-in)         314.68 mW (own run)
power, SRAMs (Liberty + allowance)      67.75 + 72.00 mW             67.75 + 72.00 mW
power, tiles (their own run)            152.90 mW                    152.90 mW
power, clock network                    7.09 mW                      7.09 mW
power, registers                        13.78 mW                     13.80 mW
power, combinational                    1.13 mW                      1.14 mW
power, of which leakage                 2.34 mW                      2.34 mW
static drop, VSS / VDD                  2.30% / 1.27% (stand-in)     2.30% / 1.27% (own run)
mutants, all / control                  21 of 30 / 19 of 20          21 of 30 / 19 of 20 (open)
======================================  ===========================  ================================

The setup of 0.00 ps in functional mode is the lockup latches', which
borrow time.

5 Failed and Not Run
====================

- Failed and listed: the derivative's mutants (21 of 30, 19 of 20
  control), under the release bars too. Survivor 9 (u_ingress.store_well[58]
  stuck at 1 at bank 7, half 0) stays listed as a weakness of the locked
  testbench, which never stores two wells of one parity that differ only in
  that bit and reads both back. Release 1.0's top keeps its mutants and
  die-area goal open, as in release 1.0.
- ``make handoff`` at the release commit failed one check: the
  derivative's stand-alone functional SS SDC read a worst hold of 17.57 ps
  against 31.13 ps for the router on the working constraints (gap -13.56
  ps, tolerance 5). That worst path was an output-hold path, which the
  check lets the stand-alone SDC read more pessimistically (74.76 ps in the
  router), and which in release 1.1 lay above the inner worst. The check
  now compares the paths inside the level strictly (inner hold 31.16
  against 31.13 ps) and holds an overall worst that ends at an output to
  the port paths' rule; a stand-alone SDC with its hold uncertainty set to
  0 fails it (inner hold gap +8.03 ps). Integration Notes, section 2.2.
- Nothing else failed: every check of the three sign-off runs and every
  project check on the tile and both configurations passed.
- The release bars were run on the derivative only; the tile's and release
  1.0's release verdicts stand from release 1.0.
- Not run: flat timing in the router's timer, a second mutant draw,
  gating the SRAM clocks.
- Noticed: the derivative's hold repair at global route put 991 hold
  buffers where release 1.1's put 559 (2,546 in all against 2,161; release
  1.0 has 2,544), after the SRAM clock pins moved to leaves of their own;
  hold-buffer chains end on 47 tile inputs where release 1.1's ended on 15.
  The cause was not traced further. The neighbouring-tile skew rose from
  2.1 / 3.5 / 5.0 to 4.7 / 6.8 / 7.8 ps, within 15 ps: the two halves of the
  tile trunk's root fork are 6 ps apart after routing, where the trim read
  them 2.9 ps apart before.
