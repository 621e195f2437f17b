.. ======================================================================
.. top_signoff.rst : whole sign-off runs of the routed top
.. ======================================================================

=====================================
Top Sign-Off Runs
=====================================

1 Runs
======

The routed top was judged four times by the whole sign-off run, in both
modes at SS, TT and FF, each time on a copy of the layout so that the next
layout run could go on meanwhile::

    signoff run signoff/pst_top.toml -j 8 --record -D top=COPY/pst_top -D tile=COPY/pst_tile

Between the whole runs, each layout was judged by the timing and layout
checks alone (``--only slack,clocks,electrical,routing``, 4 to 10 minutes).
The runs are listed below.

====  =====================================  ===========  ==================================================
Run   Layout                                 Time         Verdict
====  =====================================  ===========  ==================================================
A     as left by the first pass (run 13)     44 min       FAIL: equiv, rtl, drc, lvs, levels, record;
                                                          open: mutants, routing, slack, clocks, electrical
B     repair at SS and FF, balanced clock    33 min       FAIL: slack (-11.8 ps, one input path);
      leaves and port registers (run 18)                  open: mutants
C     with the ECO stage (run 19)            37 min       OPEN: mutants, slack (both listed in
                                                          signoff/pending)
D     new clock structure and the input      29 min       FAIL: levels; open: mutants, goals
      buffer's fence (run 24)
====  =====================================  ===========  ==================================================

2 Misses of Run A and Their Causes
==================================

**drc and lvs** reported ``16 cells differ between the GDS and the
database: gen_tile[10].u_tile (pst_tile) is not at its place in the GDS``.
The GDS merge gave the tile LEF by a relative path, which the DEF reader
resolves from the DEF's folder. The tile became an empty dummy, and the
eight R180 tiles were turned about their origin, 43 um below the die. The
LEF is now given by its full path, and the merge stops when a tile lies
outside the die. A later copy also showed that the GDS rule depended on the
DEF through a rule without a recipe, so that make kept the GDS of the run
before. The GDS and pictures now depend on the database.

**equiv and rtl** reported ``32 of 3198 macro inputs differ``, the tiles'
scan inputs, which the RTL ties low and the layout stitches into the chains.
With scan_en at 0 no tile reads them, which the tile's own equivalence proof
shows, so [[inserted]] now holds ``pst_tile/scan_in*`` low with that
reason. Both checks then passed in 36 and 59 s.

**levels** reported ``no run of its own has judged this GDS``, because the
tile had been streamed again after its sign-off run. The tile was judged
again after its last change (Tile Sign-Off Run, section 4).

**slack, clocks, electrical and routing** were the misses of the Top Layout
Checks record: FF hold -14.9 ps on a chain-state SRAM's write data, port
skew 43.2 against 37.0 ps, clock slew 61.1 against 60 ps, one 340 ps slew
and one M6 short at a chain pin of gen_tile[15]. The flow now repairs hold
at SS and FF together, strengthens or splits slow clock leaves, and moves
late port registers to leaves near the mean. The tile's chain pins were
made 0.216 um deep, which took the router's wire end off the abstract's
blockage. The figures before and after are listed below.

=================================  ==================  ==================
Figure                             Run A               Run B
=================================  ==================  ==================
setup slack, func, SS              0.0 ps (latch)      -11.8 ps
hold slack, worst corner           -14.9 ps (FF)       +8.6 ps
port skew (limit 37.0 ps)          43.2 ps             32.4 ps
clock slew, TT (limit 60 ps)       61.1 ps             45.9 ps
slew over the limit                1 pin               none
router violations, short           1                   0
drc, lvs                           fail (tiles)        pass
static IR drop (limit 2.6%)        (tiles misplaced)   2.04%
power, workload                    (tiles misplaced)   252.7 mW
=================================  ==================  ==================

The setup slack of 0.0 ps in run A is the scan lockup latches at the scan
inputs, which borrow what their inputs need, so it hid the flops' figure.

3 Miss of Run B
===============

Run B missed setup at SS by 11.8 ps on one endpoint::

    setup/func/SS: -0.01179 ns, s_axis_tvalid to u_stream_buffer.in_ready$_SDFF_PP0_/D

The input budget starts at the clock arrival of the port register nearest
the mean (614 ps), while in_ready is clocked at 549 ps, within the port
window but early of the reference. The path holds six buffers from the
port and five gates. An ECO stage now runs on the routed database before
the final stage: it extracts, sizes cells of failing setup paths only,
moves no cell and leaves the clock tree, and routes incrementally. It
resized one cell, and the miss fell to 6.7 ps. Three other trials were
judged and dropped, each worse on the input paths or
the port skew:

=================================================  ==================================================
Trial                                              Result
=================================================  ==================================================
ECO repairing hold as well (margin 5 ps)           setup -3.6 ps, port skew 38.0 against 37.0 ps
input buffer fenced beside the west pins           ingress paths into the fence read -29 ps in the flow
port registers balanced again on the routed tree   moved 299 registers, setup -231 ps in the flow
=================================================  ==================================================

4 Run C
=======

Run C judged the layout that the committed flow builds, with the bench of
the four added mutant tests (Top Mutant Runs). Its verdict was::

    SIGNOFF OPEN pst_top (not signed off): 27 passed; open: mutants, slack;
    not applicable: frozen, antenna, rebuilt, faults, record

drc, lvs, equiv, rtl, gatesim, crossings, levels and every timing check but
one passed. The two open items are the setup miss of section 3, now 6.7 ps
on the same single endpoint, and the mutants at 22 of 30 (bar 26). The main
figures are listed below.

=================================  ====================  ==================
Figure                             Run C                 Limit
=================================  ====================  ==================
setup slack, func, SS / TT / FF    -6.7 / 0.0 / 0.0      0
hold slack, func, SS / TT / FF     +20.4 / +14.5 / +8.6  0
setup slack, shift, SS             +203.8 ps             0
port skew, worst corner            32.4 ps               37.0 ps
clock slew, TT / clock skew        45.9 ps / 56.4 ps     60 ps / --
static IR drop                     2.04%                 2.6%
power, workload, TT                252.7 mW              --
router violations, DRC, LVS        0, 0, clean           0
lines / branches covered           99.1% / 98.4%         90% / 90%
mutants caught (all / control)     73% / 95%             85% / 70%
bench cycles per subread           1,024                 1,100
bench latency                      1,176 cycles          1,250
=================================  ====================  ==================

The setup figure of 0.0 ps at TT and FF is the scan lockup latches, which
borrow time. The paths through the SRAMs rest on their typical-only views,
and the IR drop and power on the SRAMs taken at 4 mW each, so those figures
are estimates. The flat timing of the same layout (Flat Timing of the Top)
misses on the same input path and on no other.

5 Run D
=======

Run D judged the layout of the top's new clock structure with the input
buffer fenced beside the west pins (run 24, records "Top Clock Structure"
and "Top Input Path"). Its verdict was::

    SIGNOFF FAIL pst_top (not signed off): 26 passed; failed: levels; open:
    mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every timing check passed. The levels check failed because the tile's GDS
had been streamed again after the tile's own sign-off run, since a merge
had left flow/gds.py newer than it::

    fail pst_tile: no run of its own has judged this GDS

With no run of its own, the tile counted in the power check with nothing,
so run D's power read 99.7 mW and its IR drop 1.31%. The tile was judged
again (SIGNOFF PASS, 27 passed, 8.5 minutes), and the top's levels, power
and IR checks were run again on the same copy of run 24
(``--only levels,power,ir --record``): levels passed, the power is 252.6 mW
and the IR drop 2.02%. A clean ``make signoff`` judges the tile first, on the
GDS that the top then merges. The open items are the mutants (22 of 30,
record "Top Mutant Runs") and the die-area goal (105,567 against
83,000 um2, record "Top Outline Attempts"). The main figures are listed
below beside run C.

=================================  ====================  ====================  ==================
Figure                             Run C                 Run D                 Limit
=================================  ====================  ====================  ==================
setup slack, func, SS / TT / FF    -6.7 / 0.0 / 0.0      0.0 / 0.0 / 0.0       0
hold slack, func, SS / TT / FF     +20.4 / +14.5 / +8.6  +33.4 / +19.3 / +11.1  0
setup slack, shift, SS             +203.8 ps             +240.3 ps             0
port skew, worst corner            32.4 ps               24.2 ps               37.0 ps
clock slew, TT / clock skew        45.9 ps / 56.4 ps     48.4 ps / 49.7 ps     60 ps / --
mean clock arrival, SS             575.1 ps              512.2 ps              --
static IR drop                     2.04%                 2.02% (rerun)         2.6%
power, workload, TT                252.7 mW              252.6 mW (rerun)      --
router violations, DRC, LVS        0, 0, clean           0, 0, clean           0
lines / branches covered           99.1% / 98.4%         99.1% / 98.4%         90% / 90%
mutants caught (all / control)     73% / 95%             73% / 95%             85% / 70%
bench cycles per subread           1,024                 1,024                 1,100
bench latency                      1,176 cycles          1,176 cycles          1,250
cells placed, die area             --                    42,057, 105,567 um2   --, 83,000 um2
=================================  ====================  ====================  ==================

The setup figure of 0.0 ps in functional mode is the scan lockup latches at
the scan ports, which borrow time. Flat timing of the same layout gives the
flops and ports apart: worst flop setup +20.75 ps at SS (inside tile 1),
worst input to a flop +44.38 ps, worst output +120.10 ps, worst hold
+11.11 ps at FF, every mode and corner met (Flat Timing of the Top). Run D
used the bench before the second and third rounds of mutant tests; those
rounds changed no count (Top Mutant Runs).
