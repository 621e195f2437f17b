.. ======================================================================
.. release_1.0.rst : contents and verdicts of release 1.0
.. ======================================================================

=====================================
LEYTE-PST Release 1.0 Notes
=====================================

1 Release
=========

Release 1.0 is commit d3d2d7d (d3d2d7dde31603f8e331090091e5e201fa0bda82).
It holds one design at full
size: sixteen pst_tile instances around the pst_top strip with ten SRAMs, on
ASAP7 at 1.35 GHz. Every view of the hand-off is built from that commit by
``make signoff`` and ``make handoff``, and no built file is part of the
release.

2 Contents
==========

The release contains the items below.

=========================  ==================================================================
Item                       Content
=========================  ==================================================================
RTL                        rtl/, one module a file, frozen at 1aa92e2 with one later change
                           (Design Plan, section 9)
reference model            model/pst_model_pkg.sv, bit-exact to the RTL in every bench run
testbench                  tb/, twelve self-checking runs and the bound invariant checkers
constraints                constraints/, both levels, functional and shift modes
flows                      flow/, synthesis to GDS for both levels, the ECO stage included
own checks                 scripts/ and flow/checks.mk, flat.mk, scan.mk
sign-off configuration     signoff/, with the locked limits and the open items
hand-off views             ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlists,
                           SPEF, standalone SDC a mode and corner, scan chain maps, manifest
documents                  doc/: Interface Specification, Design Plan, Plan Review,
                           Integration Notes and these notes
run records                runs/, with the run table and runs/signoff.csv
=========================  ==================================================================

3 Verdicts
==========

The release commit was built in a fresh clone by ``make signoff`` and
judged by the sign-off command, first as ``make signoff`` runs it and then
with the release bars (``signoff run --release``). The record "Release 1.0
Sign-Off" gives the commands, the logs' lines and the figures.

==========  ==========================  ==========================  ==========================
Level       make signoff                signoff run --release       Signed off
==========  ==========================  ==========================  ==========================
pst_tile    SIGNOFF PASS, 28 passed     SIGNOFF PASS, 28 passed     yes
pst_top     SIGNOFF OPEN, 28 passed;    SIGNOFF FAIL, 28 passed;    no
            open: mutants, goals        failed: mutants, goals
==========  ==========================  ==========================  ==========================

Every check of the project's own passed in the same ``make signoff``, flat
timing at every mode and corner and the neighbouring-tile skew (2.7 ps at
most) included; the top's floorplan check passed all its items but the
aspect, which it lists as open. Release 1.0 is therefore signed off at the
tile and not at the top. The main figures of the top are: setup met at every
mode and corner (flops +20.75 ps, inputs +44.38 ps, outputs +120.10 ps at
SS in flat timing), hold +11.1 ps at FF, port skew 24.2 ps, IR drop 2.02%,
power 252.6 mW at the workload (an estimate: the SRAMs' views are typical
only), no router, DRC or LVS violation, throughput 1,024 cycles a subread and
latency 1,176 cycles. The project's equivalence targets, run on the same
build after the release runs, proved both routed netlists equivalent to the
RTL.

4 Open Items
============

The items below stand in signoff/pending with their figures and causes.
Each has had three well-founded attempts (records "Top Outline Attempts"
and "Top Mutant Runs").

==============================  =====================================  =====================================
Item                            Figure                                 Cause
==============================  =====================================  =====================================
top outline (aspect)            3.06:1 (568.3 x 185.8 um) against      a window-store SRAM turned to keep
                                about 4:1                              the strip low cannot be reached on
                                                                       M4 under the kit's rules (602 and
                                                                       267 router violations); split banks
                                                                       routed at 3.96:1 but need eighteen
                                                                       SRAMs, where the requirements name
                                                                       ten
top die area (goal)             105,567 um2 against 83,000 um2         the same cause (split banks reached
                                                                       81,630 um2 with eighteen SRAMs)
top mutants                     22 of 30 caught (26 needed), 19 of     the eight survivors are argued
                                20 control                             unreachable from legal inputs, not
                                                                       proven; bench checkers test the
                                                                       invariants of the arguments in every
                                                                       run
==============================  =====================================  =====================================

5 Not Run
=========

- The sign-off command's checks with nothing to judge: frozen, antenna (the
  kit has no antenna rules), rebuilt, faults, and at the tile macros and
  levels.
- Flat timing's comparison in the router's timer was not run on the release
  build.
- No second draw of mutants (``--seed``) was run.
- CI was not run on the release commit itself; it ran on a clean clone of a
  later commit that differs from it in documents, run records and pictures
  only (25 passed, 0 failed, record "Release 1.0 Sign-Off").
- No silicon exists: every figure is from the layout tools and the sign-off
  command, and the SRAMs' timing and power are estimates: their timing comes from
  typical views only, and their power is what those views and the sign-off
  configuration's 4 mW a macro state.
