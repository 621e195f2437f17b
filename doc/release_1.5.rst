.. ======================================================================
.. release_1.5.rst : contents and verdicts of release 1.5
.. ======================================================================

=====================================
LEYTE-PST Release 1.5 Notes
=====================================

1 Release
=========

Release 1.5 is the build of commit ff46415. m_axis_tvalid is low from
the second cycle of reset in every configuration, as AXI4-Stream asks
(Interface Specification, sections 2 and 11). The egress keeps a port copy
of its output valid that takes the rst_n pin, and the pin's path across the
die is closed in layout by a chain of strong buffers (Design Plan, section
13). Every top configuration was laid out again from its RTL, the SRAM
clock-gating ECO was made again on the rebuilt derivative, and the
sign-off command judged all six configurations in that build (record
"Release 1.5 Sign-Off").

2 Changes from Release 1.4
==========================

The changes are listed below.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
RTL                        pst_egress: out_valid is the unit's output valid, reset from the
                           west register as before; m_axis_tvalid is its next state ANDed
                           with the rst_n pin and drives m_axis_tvalid and m_axis_tlast
                           alone; pst_top connects the pin to the egress
testbench                  tb/pst_tb.sv and tb/pst_reset_xcheck.sv, the specification's new
                           copies: the reset run keeps m_axis_tvalid low from the second
                           cycle of reset and resets at each delay from 0 to 8 cycles after
                           a first-pass subread and after a readback; the four-state check
                           requires m_axis_tvalid 0 from reset cycle 2
layout                     flow/top/reset_path.tcl builds the rst_n chain; place.tcl places
                           the port copy; the reset's first register is fenced with the
                           input buffer in every configuration; the grade clocks the port
                           copy 24 ps after its leaf (Design Plan, section 13.3)
ECO stages                 start cells on setup paths still short may grow in place where
                           they fit; a parent driver with no size that fits keeps its own
CI                         release 1.0's and the derivative's benches run with their lock
                           and design checks
documents                  Interface Specification sections 4.2, 5.2, 9.3, 10 and 11;
                           Integration Notes section 7; Design Plan sections 5, 9, 12 and 13;
                           records "Reset at the Output Valid" and "Release 1.5 Sign-Off";
                           README
=========================  ==================================================================

3 Verdicts
==========

Each configuration had one whole sign-off run in the release 1.5 build, the
tops with --record (record "Release 1.5 Sign-Off"). The release bars were
not run.

======================  ====================================================  ==========
Design                  Whole run                                             Signed off
======================  ====================================================  ==========
pst_tile                SIGNOFF PASS, 28 passed                               yes
pst_tile_1500           SIGNOFF PASS, 28 passed                               yes
pst_top (release 1.0)   SIGNOFF OPEN, 27 passed; open: mutants, goals         no
pst_top_split           SIGNOFF OPEN, 28 passed; open: mutants                no
pst_top_split_1500      SIGNOFF OPEN, 28 passed; open: mutants                no
pst_top_split_eco       SIGNOFF OPEN, 29 passed; open: mutants                no
======================  ====================================================  ==========

The tops read the record check as N/A, since --record wrote their rows of
runs/signoff.csv. Every project check passed on both tiles and the four
tops, but the ECO's flat timing, which is open (section 4).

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
pst_top_split_eco_sram_clock         one SRAM pin over 5 ps from its old leaf's registers (8.4
                                     ps at FF), 15 old leaves' other sinks over 2 ps at SS
                                     (worst 25.2 ps)
pst_top_split_eco_flat_timing        -0.97 ps at SS, func, on one path of start cells whose
                                     launch register the ECO clocks 20.5 ps later
pst_top_split_eco_flow_setup_slack   -0.8 ps on the same path in the flow's final report
===================================  ===========================================================

Clock gating is not used throughout, as the requirements ask. The tiles'
cell stages and shadow registers are gated, the strip's registers and the
SRAMs of release 1.0, the derivative and the grade are not, and the ECO
gates its SRAMs alone (Design Plan, section 13.5). No check judges it, so
it stands in the README's table of targets and in the Design Plan.

5 Margins
=========

The grade's pin path to the port copy has +25.5 ps at SS in the flow's
timing, with a 24 ps later clock at the copy, and the grade's
worst hold at FF is +5.5 ps. The derivative's worst hold at FF is +2.7 ps
and the ECO's +1.4 ps. The ECO's power is 249.38 mW against its goal of
250.0 mW, an estimate on the fakeram view.

6 Not Run
=========

- A clean ``make signoff`` of the release commit in a fresh clone.
- The release bars on any configuration.
- Whole runs without --record, which compare runs/signoff.csv.
- A run that gates the SRAM clocks of every configuration and the strip's
  enabled registers.

