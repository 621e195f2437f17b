.. ======================================================================
.. handoff.rst : hand-off views of the tile and the top
.. ======================================================================

=====================================
Hand-Off Views Run
=====================================

1 Views
=======

``make handoff`` collects the views of pst_tile and pst_top for chip
integration in build/handoff, one folder a level, with MANIFEST.txt beside
them. Every view is made from the routed database of its level, and each is
a target of the rule that writes it, so a view older than its database is
remade before it is copied. The views of each level are listed below.

==========================  ==============================================  ===========================
View                        Content                                         Written from
==========================  ==============================================  ===========================
LEVEL.gds                   layout, the top merged with its 16 tiles        final DEF of the level
LEVEL.lef                   abstract                                        final.odb, SS session
LEVEL.v                     routed netlist                                  final.odb
LEVEL.spef                  parasitics, one RC set for every corner         final.odb, SS session
LEVEL_SS/TT/FF.lib          timing view, one corner loaded a session        final.odb, no drivers
LEVEL_MODE_CORNER.sdc       standalone constraints, func and shift          final.odb, working SDC
==========================  ==============================================  ===========================

The kit has no stream of its fakeram macros, so the ten SRAMs stay abstract
cells in the top's GDS. The Liberty views are written with ``without_drivers``
set, which leaves out the set_driving_cell lines of both working SDCs.

2 Timing Views of the Top
=========================

The tile's views session extracts its parasitics with ``-for_timing``, which
makes the router's timer see them at once. The top's session left the option
out, so its timer saw no wire until a SPEF was read back, and
write_timing_model wrote the top's Liberty without any wire delay, that of
the clock tree included. flow/top/views.tcl now extracts as the tile's does.
The largest first-index value of some arcs of the top's Liberty is compared
below, before and after the change.

=================  ==============  ===========  ==========  ===========  ==========
Pin                Arc             SS before    SS after    FF before    FF after
=================  ==============  ===========  ==========  ===========  ==========
m_axis_tvalid      clk to output   518.37 ps    737.29 ps   263.30 ps    391.67 ps
s_axis_tready      clk to output   544.64 ps    850.73 ps   290.89 ps    476.16 ps
scan_out[0]        clk to output   476.19 ps    741.07 ps   247.51 ps    397.04 ps
s_axis_tvalid      setup           -81.26 ps    -221.74 ps  -32.07 ps    -106.78 ps
s_axis_tvalid      hold            254.23 ps    429.54 ps   127.55 ps    226.25 ps
m_axis_tready      hold            310.19 ps    515.56 ps   162.39 ps    283.35 ps
=================  ==============  ===========  ==========  ===========  ==========

The netlist and LEF came out byte for byte the same. The SPEF now holds
grounded capacitance, as the tile's always has (36.5 MB against 63.4 MB with
coupling).

3 Standalone Constraints
========================

The working SDCs source the sign-off installation's SDC procedures and read
SIGNOFF_MODE, so they cannot be handed off. flow/handoff_sdc.tcl reads the
working SDC of one mode on the final database of one corner, after
extraction as sign-off does, and writes the constraints out resolved. Every
port delay that counts from the procedure's reference register is written
against the clock port clk instead, with the insertion delay at the mean
clock arrival added.

The figure is the clock arrival at the clock pin of every rising-edge
register of the level, early and late, averaged over the registers (clock
gates and macros left out). Input delays take the late mean for -max and
the early mean for -min. Output delays take the early mean for -max and the
late mean for -min, each moved by the early-late spread of the tree's root
(the single buffers from clk to the first net that fans out), because a
timer credits a capture at the reference with that common path and a delay
against the clock port earns no such credit. The figures are the same in
both modes and are listed below.

=======  ======  =========  ==========  =========  =========  ==================
Level    Corner  Registers  Mean (ps)   Early      Late       Root spread
=======  ======  =========  ==========  =========  =========  ==================
tile     SS      3194       206.97      187.47     226.47     7.09 ps
tile     TT      3194       143.31      130.58     156.05     4.49 ps
tile     FF      3194       108.11      98.94      117.28     3.09 ps
top      SS      8406       572.13      532.87     611.39     18.44 ps
top      TT      8406       408.14      380.60     435.67     13.43 ps
top      FF      8406       314.31      293.33     335.28     10.72 ps
=======  ======  =========  ==========  =========  =========  ==================

The flow's own sessions read the working SDC before extraction, so there the
procedure chooses its reference register on a clock tree without wires. On the
tile at SS that register's late arrival was 221.63 ps against the mean of
226.47 ps, and the router's worst setup slack was 14.69 ps against 14.31 ps
with the SDC read after extraction. The generator therefore reads it after
extraction, and its slack is the one compared below.

4 Check in OpenSTA
==================

flow/handoff_check.tcl reads each SDC alone in OpenSTA, with the level's kit
Liberty of that corner (and the SRAM and tile views at the top), its
netlist and its SPEF. It fails on an SDC that sources a file or reads a
variable, on an unconstrained endpoint, on a port whose paths are
unconstrained, and on a worst setup or hold slack more than 5 ps from the
router's on the working SDC. The worst slack of both sessions is listed
below.

=======  =====  ======  ==========  ==========  ========  ==========  ==========  ========
Level    Mode   Corner  Setup sta   Router      Gap       Hold sta    Router      Gap
=======  =====  ======  ==========  ==========  ========  ==========  ==========  ========
tile     func   SS      14.35       14.31       +0.04     31.90       31.93       -0.03
tile     func   TT      125.21      125.21      +0.00     18.46       18.49       -0.03
tile     func   FF      187.81      187.65      +0.16     10.78       10.59       +0.19
tile     shift  SS      2667.53     2667.53     +0.00     31.90       31.93       -0.03
tile     shift  TT      2773.51     2773.52     -0.01     18.46       18.49       -0.03
tile     shift  FF      2832.06     2835.51     -3.45     10.78       10.59       +0.19
top      func   SS      -8.94       -8.94       +0.00     21.41       21.49       -0.08
top      func   TT      0.00        0.00        +0.00     15.75       12.42       +3.33
top      func   FF      0.00        0.00        +0.00     9.58        7.39        +2.19
top      shift  SS      202.30      202.28      +0.02     21.41       21.49       -0.08
top      shift  TT      291.52      291.80      -0.28     15.75       12.42       +3.33
top      shift  FF      340.92      341.60      -0.68     9.58        7.39        +2.19
=======  =====  ======  ==========  ==========  ========  ==========  ==========  ========

Slacks are in ps, and the router's are on the working SDC. Every
endpoint and port was constrained in all twelve runs. The -8.94 ps at the
top's SS corner is the known setup miss on s_axis_tvalid, and the 0.00 ps at
TT and FF is the time borrowed by the scan lockup latches, in both timers.

Two kinds of gap remain. The tile's shift FF setup path ends at scan_out[1],
whose launching register shares the branch clkbuf_leaf_2_clk with the
working SDC's reference register, so the router credits 6.73 ps of common
path where the hand-off SDC gets the root's 3.09 ps. The same effect makes
the top's port paths up to 15.83 ps more pessimistic (output setup, shift
FF), and the check prints these as notes. The top's hold gaps of 2.19 ps to
3.89 ps (the latter on the input paths from m_axis_tready at SS) lie between
the two timers. On the same hand-off SDC the router gives 22.93 ps on that
path, as it does on the working SDC, where OpenSTA gives 26.82 ps.

In shift mode scan_en holds SE of the tile's 18 ICG cells at 1, and OpenSTA
3.1.0 then passes no rising edge through them. The check sets those SE pins
to don't-care, and each shift SDC says so. Without that, the tile's shift
SS run found 96 inputs with unconstrained paths, while the endpoint count
stayed at 0.

5 Failures on Bad Inputs
========================

The check was run on three damaged inputs, and each run failed (exit 1) as
listed below.

=============================================  ===================================================
Input                                          Result
=============================================  ===================================================
tile func SS, result_valid's delay removed     FAIL outputs with unconstrained paths: 1
                                               result_valid, FAIL worst output_hold gap
                                               +6.14 ps, no .check written (make)
tile func SS, bcast_run's delay removed        FAIL inputs with unconstrained paths: 1 bcast_run
constraints/pst_tile.sdc read alone            FAIL stands alone (source, $, info exists, if),
                                               worst setup 16.55 ps and hold 27.83 ps optimistic
=============================================  ===================================================

Neither removed delay left an unconstrained endpoint. An output without a
delay is no endpoint of the timer, and bcast_run's registers are still held
by their other paths, so the check asks every port alone. The working SDC
read alone falls back to the flow's mode and to budgets from the ideal clock
edge, which is why it must not be handed off. Regenerated from the database,
the damaged SDC came out byte for byte as before and passed.

6 Run
=====

The last ``make handoff PNR_THREADS=4`` ran at commit d30474f on a clean
work tree, after the generator's last change, and took 4 min 42 s. It wrote
the twelve SDCs, passed the twelve checks and copied the views. No layout
stage ran, since the content stamps of every stage were unchanged. The
manifest begins as follows::

    commit    d30474f18760fbcdbd3c33fceb9078ae55148107 (clean work tree)

    pst_tile
      database  build/pst_tile/final.odb, 2026-12-23 02:29:45 UTC, sha256 903cebb1...
      sign-off  not judged (no build/signoff/pst_tile/report.json)

The first run in this work tree also streamed both GDS files again from their
unchanged DEF files. The work tree had been checked out after the build, so
flow/gds.py and flow/top/gds.py were newer than the GDS files. The new top
GDS differs in its checksum (d2488a52 before, bd784c15 after), and the two
were not compared shape by shape.

7 Open Items
============

Neither level has a sign-off run in this build, so both are listed as not
judged in the manifest, and the restreamed GDS files have not been judged.
The Liberty views are still written from sessions that read the working SDC
before extraction, and whether that changes any arc was not checked. The
top's Liberty changed a great deal with the fix of section 2, and nothing in
the project reads it, so the change is seen only by integration.

The LEYTE-PST Integration Notes (section 2, Views) still name the working
SDCs as the hand-off constraints and make signoff as the source of the SPEF.
