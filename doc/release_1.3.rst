.. ======================================================================
.. release_1.3.rst : contents and verdicts of release 1.3
.. ======================================================================

=====================================
LEYTE-PST Release 1.3 Notes
=====================================

1 Release
=========

Release 1.3 is commit 9f26b60 (9f26b6009e04400cbc69684831d830cbb1a12fea). It adds the speed grade of the
split-bank derivative at 1.5 GHz (666.7 ps): the tile pst_tile_1500 and the
top pst_top_split_1500, each judged on its own locked limits, which differ
from the released ones in the functional period alone. The grade has the
derivative's RTL, outlines, pins, SRAMs and bumps (Design Plan, section 11;
Interface Specification, section 13). Release 1.0 (pst_top) and release
1.2's derivative (pst_top_split) stay as released: they build from the same
RTL and scripts, and their synthesized netlists and routed layouts are byte
for byte those of release 1.2. The sign-off runs, the release bars, the
equivalence targets were made at the release commit in one fresh clone, and
the hand-off views in the same clone at commit 482e9b3, which mends the
hand-off check and changes nothing that ``make signoff`` reads (record
"Release 1.3 Sign-Off").

2 Changes from Release 1.2
==========================

The changes are listed below. The RTL is unchanged.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
limits                     signoff/pst_tile_1500.limits.toml and
                           signoff/pst_top_split_1500.limits.toml, copied from the
                           specification's lock; their configurations, design descriptions
                           and constraints at 0.66667 ns
tile chain ports           the grade's west_ and east_ budgets derived again at 666.7 ps:
                           input 315 ps, output 360 ps (Design Plan 11.3)
build                      TILE_CONFIG selects the tile (pst_tile, pst_tile_1500) and
                           TOP_CONFIG the top (pst_top, pst_top_split, pst_top_split_1500);
                           every check, flat timing, scan run, hand-off and make signoff
                           take each level's own build
grade tile                 synthesis at 666.7 ps, the released outline kept, LVT clock
                           tree
grade top                  SLVT in repair on logic cells and drivers (never registers), hold
                           repair in the ECO after its swaps, the reset's first register
                           fenced at the west pins, M8 and M9 straps at 50/9 um, LVT
                           register tree and balance stages
feed points                scripts/power_sources.py centres the VSS feed points on their
                           straps where the pitch allows; the released files are
                           reproduced exactly
hand-off check             the stand-alone SDC compared with the working SDC read in
                           OpenSTA, not with the router's figures (commit 482e9b3); the
                           stand-alone SDCs are unchanged
CI                         the mutant runs of the tile and the derivative back on every
                           landing, beside the other steps; the grade routed, the released
                           tops placed
documents                  Design Plan section 11, Interface Specification section 13, Plan
                           Review section 6, Integration Notes section 14, records "Speed
                           Grade 1.5 GHz" and "Release 1.3 Sign-Off", README
=========================  ==================================================================

3 Verdicts
==========

The release commit was built in a fresh clone by ``make signoff``, and the
grade's top was judged again with the release bars (``signoff run
--release``). The record "Release 1.3 Sign-Off" gives the commands, the
logs' lines and the figures.

======================  ==========================  ==========================  ==========
Design                  make signoff                signoff run --release       Signed off
======================  ==========================  ==========================  ==========
pst_tile                SIGNOFF PASS, 28 passed     not run again (PASS in      yes
                                                    release 1.0)
pst_tile_1500           SIGNOFF PASS, 28 passed     not run                     yes
pst_top (release 1.0)   SIGNOFF OPEN, 28 passed;    not run again (FAIL in      no
                        open: mutants, goals        release 1.0)
pst_top_split           SIGNOFF OPEN, 29 passed;    not run again (FAIL in      no
(derivative)            open: mutants               release 1.2)
pst_top_split_1500      SIGNOFF OPEN, 29 passed;    SIGNOFF FAIL, 29 passed;    no
(grade)                 open: mutants               failed: mutants
======================  ==========================  ==========================  ==========

Every check of the project's own passed in the same ``make signoff`` on
both tiles and on the three top configurations. The grade's flat timing met
setup and hold at every mode and corner, and its power (338.7 mW, estimate)
and static drop (1.77% on VSS, 1.39% on VDD, against 2.6%) come from its own
sign-off run. The grade's top is therefore not signed off on one item, its
mutants, which are the derivative's because it builds the derivative's RTL.

4 Open Items
============

The grade's one item below stands in signoff/pending with its figure and
cause; the released configurations' items stand as they were (LEYTE-PST
Release 1.0 Notes, section 4, and Release 1.2 Notes, section 4).

==============================  =====================================  =====================================
Item                            Figure                                 Cause
==============================  =====================================  =====================================
pst_top_split_1500:mutants      21 of 30 caught (26 needed), 19 of     the derivative's draw and survivors,
                                20 control                             among them survivor 9,
                                                                       u_ingress.store_well[58] stuck at 1
                                                                       at bank 7, half 0, which the locked
                                                                       testbench never aliases
==============================  =====================================  =====================================

5 Margins
=========

Two of the grade's figures lie close to their limits and are stated here
for chip integration. The port skew is 32.9 ps against 33.3 ps at SS, set
by the scan-input lockup latch scan_lockup_in_1, and the worst hold of the
top at FF is +3.7 ps, an input hold path from m_axis_tready to the egress
output register. Both pass in the sign-off run and were not widened by a
further layout run. The grade's stand-alone functional SS SDC reads its
worst output setup at -4.45 ps, 61.8 ps below the working SDC and 71 ps
below flat timing, because the hand-off generator takes the output
reference on the other side of the early-late spread (Integration Notes,
section 2.2). A chip that times the grade's outputs with that SDC sees this
pessimism.

6 Not Run
=========

- A grade-specific mutant draw: the grade has no RTL of its own.
- The release bars on the tiles and on the released tops, whose release
  verdicts stand from their releases.
- Flat timing in the router's timer; gating the SRAMs' clocks.
