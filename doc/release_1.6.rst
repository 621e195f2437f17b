.. ======================================================================
.. release_1.6.rst : contents and verdicts of release 1.6
.. ======================================================================

=====================================
LEYTE-PST Release 1.6 Notes
=====================================

1 Release
=========

Release 1.6 is the build of commit d63044c. It makes the derivative's
SRAM clock-gating ECO again on release 1.5's routed derivative: each clock
gate takes its clock from a driver of its own, a copy of its parent's
clock driver on the same input net, and the clock nets that the ECO routes
again keep to M5-M7 (Design Plan, section 12). The ECO meets setup in the
project's flat timing and in the flow's report, every SRAM clock pin lies
within 5 ps of its old leaf's registers at SS, TT and FF, and the sign-off
command judged it by a whole run with --record (record "SRAM Clock Gating
ECO", section 6). The tiles, release 1.0, the derivative and its grade are
those of release 1.5 (commit ff46415), with their layouts and verdicts.

2 Changes from Release 1.5
==========================

The changes are listed below.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
ECO stages                 gate_tap "driver": the gates' own drivers, one a parent, placed
                           beside the parent's driver on its input net; clock nets routed
                           again on M5-M7; the drivers sized with leaves and gates; an SRAM
                           with no register on its old leaf judged against its own start
                           arrival
retired                    the start-cell sizing of release 1.5's routed stage, now sizing
                           nothing, moved to flow/top/retired/clock_gate_start_cells.tcl,
                           outside the build and CI; it ran at commit ff46415
testbench                  tb/pst_reset_xcheck.sv, the specification's new copy: known
                           control outputs are checked from reset cycle 2
documents                  Interface Specification sections 9.2 and 11; Design Plan
                           sections 12 and 13; Integration Notes section 15; the ECO
                           patch's header; record "SRAM Clock Gating ECO", section 6;
                           README
=========================  ==================================================================

3 Verdicts
==========

The ECO had one whole sign-off run in the release 1.6 build, with
--record (record "SRAM Clock Gating ECO", section 6.4). The other
configurations keep their release 1.5 runs in the same build folder, whose
layouts did not change. The release bars were not run.

======================  ====================================================  ==========
Design                  Whole run                                             Signed off
======================  ====================================================  ==========
pst_tile                SIGNOFF PASS, 28 passed (release 1.5 run)             yes
pst_tile_1500           SIGNOFF PASS, 28 passed (release 1.5 run)             yes
pst_top (release 1.0)   SIGNOFF OPEN, 27 passed; open: mutants, goals         no
                        (release 1.5 run)
pst_top_split           SIGNOFF OPEN, 28 passed; open: mutants (release 1.5   no
                        run)
pst_top_split_1500      SIGNOFF OPEN, 28 passed; open: mutants (release 1.5   no
                        run)
pst_top_split_eco       SIGNOFF OPEN, 29 passed; open: mutants                no
======================  ====================================================  ==========

The ECO's run reads the record check as N/A, since --record wrote its rows
of runs/signoff.csv. Every project check of the ECO passed on its release
1.6 layout, flat timing and the route check among them; the ECO's SRAM
clock budget stays open for its old leaves (section 4).

4 Open Items
============

The items below stand in signoff/pending with their figures and causes.

===================================  ===========================================================
Item                                 Figure
===================================  ===========================================================
pst_top:mutants                      22 of 30 caught (26 needed), 19 of 20 control, the same draw
pst_top:goals:die_area_um2           105,567 um2 against 83,000 um2 (upright window store)
pst_top_floorplan_aspect             3.06:1 against about 4:1
pst_top_split:mutants                21 of 30 caught (26 needed), 19 of 20 control
pst_top_split_1500:mutants           21 of 30 caught, the derivative's draw
pst_top_split_eco:mutants            21 of 30 caught, the derivative's draw on the patched RTL
pst_top_split_eco_sram_clock         the other sinks of 8 of 18 old leaves over 2 ps from their
                                     start at SS (13 at TT, 13 at FF; worst 5.0 ps at FF)
===================================  ===========================================================

Clock gating is not used throughout, as the requirements ask. The tiles'
cell stages and shadow registers are gated, the strip's registers and the
SRAMs of release 1.0, the derivative and the grade are not, and the ECO
gates its SRAMs alone (Design Plan, section 13.5). No check judges it, so
it stands in the README's table of targets and in the Design Plan.

5 Margins
=========

The ECO's worst hold is +2.74 ps at FF (scan_in[3] into its lockup latch),
+4.11 ps in the flow's report and +4.18 ps in flat timing; its power is
249.37 mW against its goal of 250.0 mW, an estimate on the fakeram view.
The margins of release 1.5 for the other configurations stand: the
derivative's hold at FF +2.7 ps, the grade's pin path +25.5 ps and port
skew 32.6 of 33.3 ps.

6 Not Run
=========

- A clean ``make signoff`` of the release commit in a fresh clone.
- The release bars on any configuration.
- Whole runs without --record, which compare runs/signoff.csv.
- New whole runs of the tiles, release 1.0, the derivative and the grade,
  whose layouts did not change; their release 1.5 runs stand.
- A run that gates the SRAM clocks of every configuration and the strip's
  enabled registers.
