.. ======================================================================
.. release_1.1.rst : contents and verdicts of release 1.1
.. ======================================================================

=====================================
LEYTE-PST Release 1.1 Notes
=====================================

1 Release
=========

Release 1.1 is commit 48218c2 (48218c2f59ef282258b7a524c0617b6b9a7a9cec).
It holds release 1.0's design, unchanged, and a derivative of its top,
pst_top_split, in which each window-store bank is two fakeram_256x64 halves
(Design Plan, section 10). The derivative has eighteen SRAMs where the
requirements name ten. That deviation is the derivative's own, and release
1.0 remains the configuration that meets that requirement. Both tops use the
same tile, ports, clocking and port budgets. Every view of the hand-off is
built from the release commit by ``make signoff`` and ``make handoff``.

2 Changes from Release 1.0
==========================

The changes are listed below.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
RTL                        the window store and the ingress under the define PST_SPLIT_BANKS
                           only; release 1.0's synthesized netlist is unchanged byte for byte
build setting              TOP_CONFIG selects pst_top (default) or pst_top_split for every
                           top target, the project's own checks included
floorplan                  halves paired by bit slice around 14 um channels, register copies
                           fenced at each pair's channel; strip 52.92 um, die 568.296 x
                           143.640 um
ECO                        hold buffers removed from the derivative's input paths where hold
                           allows; release 1.0's layout is unchanged
sign-off                   signoff/pst_top_split.toml on the top's locked limits; the shared
                           settings in one file; feed points written from each outline; a
                           stand-in configuration for the derivative's power and IR
own checks                 each takes the configuration and keys its open items by it
CI                         the derivative through detailed routing, release 1.0 through
                           placement, early sign-off and equivalence
documents                  Design Plan section 10, Plan Review section 5 (D1 to D8),
                           Integration Notes section 13, records "Derivative with Split
                           Window-Store Banks" and "Release 1.1 Sign-Off"
=========================  ==================================================================

3 Verdicts
==========

The release commit was built in a fresh clone by ``make signoff``, and the
derivative was judged again with the release bars (``signoff run
--release``). The record "Release 1.1 Sign-Off" gives the commands, the
logs' lines and the figures.

==================  ==========================  ==========================  ==========
Design              make signoff                signoff run --release       Signed off
==================  ==========================  ==========================  ==========
pst_tile            SIGNOFF PASS, 28 passed     not run again (PASS in      yes
                                                release 1.0)
pst_top             SIGNOFF OPEN, 28 passed;    not run again (FAIL in      no
(release 1.0)       open: mutants, goals        release 1.0)
pst_top_split       SIGNOFF OPEN, 27 passed;    SIGNOFF FAIL, 27 passed;    no
(derivative)        open: mutants, power, ir    failed: mutants, power, ir
==================  ==========================  ==========================  ==========

Every check of the project's own passed in the same ``make signoff`` on the
tile and on both top configurations, except the derivative's flat timing,
which misses setup at SS by 6.07 ps on input paths and is listed as open.
The stand-in power and IR run of the derivative passed (314.6 mW, 2.30% on
VSS against 2.6%). The hand-off views of the tile and both tops were built,
and the equivalence targets proved all three routed netlists equivalent to
their RTL. Release 1.1's derivative is therefore not signed off; release 1.0
stands as it was released.

4 Open Items
============

The derivative's items below stand in signoff/pending with their figures and
causes; release 1.0's three items stand as they were (LEYTE-PST Release 1.0
Notes, section 4).

==============================  =====================================  =====================================
Item                            Figure                                 Cause
==============================  =====================================  =====================================
pst_top_split_flat_timing       setup -6.07 ps at SS, functional       the strip's port registers clocked
                                mode, 5 endpoints (m_axis_tready to    about 100 ps before the tile register
                                u_egress.m_axis_tdata[57])             that the port budgets take as
                                                                       reference; three attempts in the
                                                                       record "Derivative with Split
                                                                       Window-Store Banks"
pst_top_split:mutants           21 of 30 caught (26 needed), 19 of     release 1.0's survivors and a stuck
                                20 control                             address bit of one half, which the
                                                                       locked testbench never aliases
pst_top_split:power, :ir        not run by the derivative's own        tool: the command refuses the locked
                                configuration; 314.6 mW and 2.30%      limits' power for fakeram_256x128,
                                in the stand-in                        which the derivative lacks
==============================  =====================================  =====================================

5 Not Run
=========

- The derivative's power and IR within its own configuration (the stand-in
  ran them).
- A later clock for the derivative's port registers, the remedy left for
  its flat-timing miss.
- No second draw of mutants (``--seed``), and no test added for the new
  survivor, because the testbench is held as released.
- The release bars on release 1.0's top and on the tile were not run again;
  their release 1.0 verdicts stand.
- Flat timing in the router's timer.
- No silicon exists: every figure is from the layout tools and the sign-off
  command, and the SRAMs' timing and power are estimates.

6 Replaced in Release 1.2
=========================

The stand-in configuration pst_top_split_power and the rows
pst_top_split:power and pst_top_split:ir were replaced in release 1.2 by the
derivative's own locked limits (signoff/pst_top_split.limits.toml, which give
the power for fakeram_256x64 alone), with which power and IR run in the
derivative's own sign-off run. The flat-timing miss was closed at its cause
in the same release (record "Derivative Clock Balance"). See the LEYTE-PST
Release 1.2 Notes.
