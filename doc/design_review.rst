.. ======================================================================
.. design_review.rst : plan review findings and their coverage
.. ======================================================================

=====================================
LEYTE-PST Plan Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements alone by working concrete cases
through it. Each finding below gives the failing case, its severity, the change
made to the plan, and the test or run that covers it. A covering item marked
"open" has not yet been run to a pass.

The findings of the first review are listed below.

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
R1    A batch that ends with H(127,127) = 256 in      high      Every base carries first and last flags; a     bench run ``test=corner``: two batches,
      cell d = 0 carries it into the next batch's               first query base forces H_up = 0 and F_up =    the first on identical windows, and the
      (0,0). Cell d = -64 computes (64,0) with a                MIN, a first reference base forces H_left =    band-corner case, both against the model
      feeder MIN on column -1: with mismatch 4,                 0 and E_left = MIN, either forces the
      gap-open 3, gap-extend 1 and q[65..127] =                 diagonal term to 0 (Interface Specification
      r[1..63] the end cell (127,63) scores 122                 6.2, Design Plan 3.4)
      in place of 123
R2    Packet P1's store write in the cycle after      high      the ingress takes no beat in the cycle after   bench run ``test=hazard``: back-to-back
      tlast meets P2's store read of the same                   each good tlast (Interface Specification 9.3)  packets of one well and of two wells with
      banks; P2 of the same well sees the valid                                                                equal n[0], against the model
      bit still clear and is recorded as a first
      pass
R3    A streamed fill takes 256 cycles, giving a      high      Shadow base chains filled at one cell a cycle  bench runs ``test=workload`` (FIGURE
      latency of at least 1,311 cycles; a subread               during the running batch; admission only       cycles_per_subread) and ``test=latency``
      accepted behind another waits about 2,140                 within 128 cycles of the running batch's last  (FIGURE latency_cycles), against the
      cycles                                                    step (Design Plan 3.5, Interface 9.2)          specification's goals
R4    After reset the array mode is idle, every       high      The tile's reset clone opens the cell clock    bench run ``test=reset``: reset of minimum
      cell clock gate is closed, and the                        gates and clears valid bits, flags, carried    length in mid-batch and in mid-packet,
      synchronous reset changes nothing; a stale                H and shadow valid bits; minimum reset length  then a packet in the first cycle after
      batch survives a reset in mid-batch                       8 cycles (Interface 11, Design Plan 5)         reset; four-state check of control
                                                                                                               outputs (make check-xstate, RTL and routed
                                                                                                               netlist)
R5    The platform's fakeram model ORs a write into   medium    The project's own macro models replace the     bench run ``test=hazard``: three subreads of
      the old word: 0x1 then 0x2 reads back 0x3                 word and return the old word on a read during  one well, on RTL and on netlists through
                                                                a write; sign-off names them as the models     gate simulation: tile and top passed
R6    Upright SRAMs set a strip of about 94 um and a  high      Turned (R90) SRAMs in two rows of four, if a   run record R6 pin-access trial; the
      die near 3:1, a third of it empty                         routed trial reaches every pin cleanly         floorplan check's aspect, channel and
                                                                                                               orientation figures
R7    The top's 2.25% IR budget is too small for      medium    pst_top 2.6%, pst_tile 0.4%; the bump grid     sign-off ir at both levels from the
      3 W/mm2 with 50 um bumps, while the tile uses             (VDD and VSS on a 50 um grid, 16 um pads on    workload's activity: tile 0.27%, top
      little of its 0.75%                                       M9) is given to sign-off as power sources      2.07% (estimate, abstract SRAMs)
R8    The stage budget assumed 80 ps clock-to-output  low       540 ps of logic per stage; the chain-port      flat timing across the hierarchy on the
      and ignored the crossing's unshared clock                 budgets add 25 ps of derate and a neighbour    hop paths, and the routed tile's stage
      path                                                      skew limit (Design Plan 7)                     balance figure: 27.6 ps; flat timing open
====  ==============================================  ========  =============================================  ==========================================

2 Second Review
===============

A second review of the plan found the cases below. Each was settled in the
specification before the RTL was written.

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
S1    Only batches checked for record space. Twenty   high      Every packet reserves its output place before  bench run ``test=backpressure``: long
      first-pass records behind a waiting aligned               its header is accepted, eight places in all,   m_axis backpressure with first passes
      subread fill the record FIFO, the aligned one             and s_axis_tready is low while none is free    behind aligned subreads; nothing lost or
      never launches, and the block hangs; or                   (Interface Specification 9.1)                  reordered
      records are lost
S2    With the array idle, S2's header is accepted    high      A subread that needs the array is admitted     bench run ``test=latency``: back-to-back
      behind S1, its latency is about 2,140 cycles,             only when no earlier subread waits to launch   subreads, FIGURE latency_cycles
      and S3 overwrites staged bases                            (Interface Specification 9.2)
S3    No rule turned the four scores into an          high      Orientation by the sums S0 + S2 against        bench run ``test=workload``: full, partial,
      orientation and a class: A0 = 200, A2 = 20,               S1 + S3, class by both chosen ends against     none and first passes against the model
      A1 = A3 = 120 reads as reversed by the best               the thresholds, chain update for each class
      alignment and as same by the sums                         (Interface Specification 8)
====  ==============================================  ========  =============================================  ==========================================

3 Changes to the Plan
=====================

The changes below were made while the specification was written, and were
reviewed in the same way.

====  ==============================================  ========  =============================================  ==========================================
No.   Change and the case checked                     Severity  Outcome                                        Covered by
====  ==============================================  ========  =============================================  ==========================================
C1    The batch tag was dropped. Case checked: a      none      Every working base is replaced at step 0 and   bench run ``test=corner``
      base of batch n meeting one of batch n+1. The             no earlier value reaches a computed point, so
      swap of step 0 replaces every working base of             a tag would add registers and no function
      every cell, so no such meeting exists
C2    Step 0 takes its bases from the shadow chain    none      1,024 cycles a batch, as planned               bench run ``test=workload``
      and step 255 drains the pipeline, in place of
      a separate swap step. Case checked: the last
      end cell (127,127) leaves stage 4 during step
      255, before the clock gates close
C3    Admission is taken at the first window beat     none      Latency, counted from the last beat, is        bench run ``test=latency``
      rather than at the header, because                        unchanged
      s_axis_tready must come from a register and
      cannot depend on the header's well bit
====  ==============================================  ========  =============================================  ==========================================

4 Review of the Clock Structure
===============================

The top's clock structure was changed after the layout's first sign-off
(Design Plan, section 5): the tiles got matched branches of their own, and
the strip's tree was balanced to the tiles' registers. The changed plan was
reviewed against the requirements alone in the same way. The findings are
listed below. The figures of the covering runs come from the layout of
record "Top Clock Structure", section 5.

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
K1    Strip and tile branches share nothing past the  high      None to the plan's budgets: the paths are      flat timing, every mode and corner: no
      clk pin, so a broadcast or result path pays               timed flat with the real clocks. The derate    failing endpoint; worst flop setup +20.75
      5% derate on both whole insertions (at least              and the strip's offset from the tiles are      ps (SS), worst hold +11.11 ps (FF)
      35.5 ps) on top of a strip register up to                 charged there, not estimated
      37 ps from the mean, against the 40 ps margin
      of the tile's port budget
K2    Only neighbouring tiles are bounded (15 ps),    medium    The tile skew check prints every tile's clk    tile skew check: spread of all sixteen clk
      so tiles 0 and 7 could differ by 105 ps while             arrival; its spread is recorded beside the     arrivals 2.6 / 4.1 / 5.9 ps at SS / TT /
      the strip is balanced to one figure                       neighbour figure                               FF
K3    The balance and the trim are set at SS only,    medium    Hold at FF and the tile skew at TT and FF are  tile skew check at TT and FF (2.7 ps worst);
      and wire and delay cells drift apart at FF                judged on the routed layout, not assumed       flat timing hold at FF +11.11 ps; port skew
                                                                                                               in the sign-off's clocks check
K4    Minimum chain-port delays are 0 ps, so hold at  medium    Hold across every tile boundary is judged in   flat timing hold at SS and FF, every
      a crossing must be covered by the launching               flat timing, both directions                   crossing: +33.31 and +11.11 ps worst
      tile's minimum clock-to-pin time, which the
      plan does not give
K5    The block's insertion is not stated, so an      medium    The Integration Notes state the mean arrival   Integration Notes, clock section; hand-off
      integrator clocking the pin with its                      at each corner and the hand-off SDC counts     SDC of each mode and corner
      neighbours misses the m_axis budget                       the port budgets from it
K6    Trimming after the delay stages moves the       low       The ECO trims the forks, and the port skew     sign-off clocks check on the routed layout
      tiles' mean off the strip's balance, and a                and clock slew are judged after it             (port skew, clock-pin slew)
      smaller trim buffer worsens slew
K7    The clock-pin slew limit is given at TT only,   low       None: the limit is the sign-off's, at          sign-off clocks check
      where SS is worst                                         typical; SS slews are within the electrical
                                                                check's limits
K8    Column buffers or repeaters may fall on the     medium    The script moves such a buffer along its row   tile skew check (both tiles of a column share
      SRAMs, unbalancing a column's two arms                    to the SRAM's edge; both tiles of the column   the buffer); column 1 and 14 buffer moved
                                                                keep equal arms                                14.6 um
====  ==============================================  ========  =============================================  ==========================================

5 Review of the Derivative
==========================

The derivative of the Design Plan, section 10, changes the architecture of
the top, so it was reviewed against the requirements alone in the same way
as the plan. The findings are listed below. The figures of the covering runs
come from the derivative's flow and its own checks.

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
D1    The derivative holds eighteen SRAMs where the   high      The deviation is stated for the derivative     make check-floorplan-top: 13 of 13 pass on
      requirements name ten, and the floorplan check            alone (Design Plan 10.1), and the checks take  each configuration, and the crossed check
      requires exactly ten, so every build of the               the SRAM masters, count and outline from the   (check-floorplan-top-crossed) fails on
      derivative fails it                                       configuration                                  aspect, die and macros
D2    A synthesis parameter is invisible to the       high      One define, PST_SPLIT_BANKS, listed in the     the derivative's equivalence proof and the
      testbench, equivalence and sign-off. The RTL              design description, reaches synthesis,         sign-off's rtl and equiv checks (both
      holds 26 boxes (16 tiles and 10 SRAMs) and the            testbench, equivalence and sign-off, and the   passed, and the proof found the routed
      netlist 34, so the two are not equivalent                 netlist is synthesized from the RTL (Design    netlist equivalent in the release build),
                                                                Plan 10.2)                                     and the twelve bench runs with the define
D3    The feed points of release 1.0 lie off the      high      Feed points are written from each outline (33  sign-off power and ir on the derivative
      derivative's die, VDD at y = 169 to 181 um and            VDD and 22 VSS pads for the derivative), and   (stand-in configuration, since the
      VSS at 144 to 156 um above a 143.64 um                    power and IR are judged on the first routed    command refuses the derivative's own):
      outline, so the IR margin is unmeasured                   derivative (Design Plan 10.5)                  314.6 mW, 2.30% on VSS against 2.6%; and
                                                                                                               the feed-point check (make
                                                                                                               check-power-sources)
D4    Pairing the two halves of one bank puts 266     high      Halves are paired by bit slice, so a channel   the derivative's global route: no
      nets in each 42 um channel and 1,024 store                carries one slice of an even and an odd bank,  overflow, 1,778 edges over the adjusted
      nets across the first pair, and its global                about 139 nets (Design Plan 10.4)              capacity by 1,941 tracks, 369 of them over
      route peaks at 137%                                                                                      the store by one track each (release 1.0
                                                                                                               5,475 and 3,753)
D5    One set of address and enable registers drives  medium    The registers are copied by pair, and each     sign-off slack at every corner and flat
      sixteen halves over about 420 um, each SRAM               copy is fenced at the top of its pair's        timing: setup met at every SRAM input at
      input needs about 50 ps of hold, and the trial            channel beside the address and enable pins     SS; worst hold +9.5 ps at FF, at a chain-
      measured hold at SS only (+40.6 ps)                       (Design Plan 10.6)                             state SRAM input; flat hold +7.67 ps
D6    Open items are keyed by level, so an item of    low       Keys by configuration (CONFIG_floorplan_ITEM,  each configuration's own checks against
      one configuration reads as the other's                    and the same for the fan-out and SLVT checks)  its own open items
D7    CI takes 28.1 min with one top flow, so a       low       One configuration is routed (the derivative,   CI's time: 43.2 min on a clean clone, run
      second full top flow does not fit its 30                  with its routed-netlist checks and             at low priority beside the release run, so
      minutes                                                   equivalence), and the other is placed and      not a measure of the 30-minute aim alone;
                                                                given its early sign-off and the equivalence   its slowest steps are the two mutant runs
                                                                of its synthesized netlist                     (13 and 10 min)
D8    The copies of a pair are equal registers,       medium    Synthesis keeps equal registers apart, and     8,489 registers after synthesis (93 more
      which synthesis may join back into one set.               the placement counts the registers it fences   than release 1.0), 96 registers fenced in
      The fan-out of D5 would return and the channel                                                           8 channels in the derivative's placement,
      fences would hold nothing                                                                                and its equivalence proof
====  ==============================================  ========  =============================================  ==========================================

In release 1.2, D3's covering run is the derivative's own sign-off run: its
locked limits give the power for fakeram_256x64 alone, so power and ir run
there and the stand-in configuration was removed (LEYTE-PST Release 1.2
Notes). D7's CI time is renewed in the README.

6 Review of the Speed Grade
===========================

The speed grade of the Design Plan, section 11, was reviewed against the
requirements and the whole plan, for faults in ordinary operation, at
limits and mode changes, and against the budgets. The findings are listed
below with the runs that cover them (record "Speed Grade 1.5 GHz" and
record "Release 1.3 Sign-Off").

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
G1    A skid stage that frees m_axis_tready puts a    high      Both budgets must be met together on the       the grade's placed top: m_axis_tready to
      2:1 mux with a 131-load select on the output              first placed top. Repair builds the enable     the egress register +31.6 ps, outputs
      path, about 40 ps against the outputs' +24 ps,            tree from SLVT logic cells and drivers, and    +79.9 ps; flat timing of the routed top
      so fixing the -65 ps input path breaks the                no skid stage or RTL change is used (Design    at SS: inputs +13.31 ps, outputs
      outputs                                                   Plan 11.4)                                     +66.79 ps
G2    The stage budget forgot that derate scales      medium    Each loop stage loses at least 44 ps of path   the grade tile's stage balance: 36.6,
      with the path, so a stage brought to 480 ps               delay, derived from the measured release       18.9, 38.6 and 13.9 ps routed (release
      still ends near -11 ps at SS                              slack (Design Plan 11.2)                       tile 29.4, 29.7, 26.8 and 20.6 ps),
                                                                                                               spread 24.7 ps against 60
G3    Threshold swaps on loop registers after hold    medium    SLVT on logic cells and drivers only,          SLVT check: 0.4% a tile, 13.4% of the
      repair spend the FF hold margin and the SLVT              registers barred from it, counted per tile,    strip, 2.7% of the block, no SLVT
      plan                                                      and the top's last hold repair after its       register; sign-off hold at FF +10.1 ps
                                                                last swap (Design Plan 11.5)                   (tile) and +3.7 ps (top), func and shift
G4    Repair cells in the fixed tile outline push     medium    Added cells offset by swaps and downsizing,    the grade tile's floorplan check: 71.0%;
      utilization past 72%                                      or the tile grows in height only (Design       die 2,878.9 um2 (goal 2,960) and the
                                                                Plan 11.8)                                     top's 81,630 um2 (goal 83,000)
G5    An RTL change for the grade would change the    medium    Every change is selected by the grade's        no RTL change; the released synthesized
      released builds                                           design description alone (Design Plan 11.1     netlists byte for byte as released in the
                                                                and 11.4)                                      release 1.3 build
====  ==============================================  ========  =============================================  ==========================================

7 Review of the SRAM Clock Gating ECO
=====================================

The SRAM clock gating ECO of the Design Plan, section 12, was reviewed
against the requirements and the whole plan, for faults in ordinary
operation, at limits and mode changes, and against the budgets. Behaviour
at the ports (read after write, back-to-back accesses, the first access
after reset), scan shift with the test enable low, the gate's four-state
start and the frozen items showed no fault. The findings are listed below
with the runs that cover them (record "SRAM Clock Gating ECO" and record
"Release 1.4 Sign-Off").

====  ==============================================  ========  =============================================  ==========================================
No.   Failing case                                    Severity  Fix                                            Covered by
====  ==============================================  ========  =============================================  ==========================================
E1    The clock-gate wrapper's ICGx1 cannot drive a   high      Each SRAM's gate is sized in the ECO, widest   make eco-clock-report on the kept ECO
      27 fF SRAM clock pin. It gives about 196 ps               first among ICGx8DC, ICGx6p67DC, ICGx5 and     (attempt A6): SRAM clock-pin slew 22.3 to
      and 385 ps of slew at SS, about 140 ps later              ICGx4 that fit free sites within 10 um of      38.3 ps at TT, arrival at SS 563.5 to
      than the BUFx12f leaf, which takes the SRAM               the pin (Design Plan 12.4)                     600.7 ps (start 567.2 to 588.8 ps). The
      inputs' hold at FF from +13.23 ps to about                                                               release 1.4 sign-off run: hold at FF +6.09
      -40 ps and fails the 60 ps slew limit at TT                                                              ps, at addr_in[4] of g_bank[5].g_half[0]
E2    Taking the SRAM pin off its leaf clocks the     medium    The leaf buffer is resized to keep its other   make eco-clock-report: the leaf budget
      leaf's 12 to 23 flops, among them the SRAM's              sinks within 2 ps, each SRAM pin is held       held at every corner by 2 leaves and the
      own address copies, about 14 ps earlier at SS             within 5 ps of the registers of its old leaf   SRAM pin budget by 14 of 18 SRAMs (worst
      and 6.5 ps at FF, and their paths into the                on its paths, and the parent's driver is       6.4 ps at g_bank[4].g_half[0] at SS), so
      SRAM lose the shared leaf's common-path                   resized for the registers under it (Design     both stay open after attempts of three
      credit                                                    Plan 12.5)                                     kinds (A1 to A6). The release 1.4 sign-off
                                                                                                               run: setup and hold met in both modes,
                                                                                                               port skew 26.63 ps against 37.0. Flat
                                                                                                               timing met, SRAM inputs +58.72 ps setup at
                                                                                                               SS, hold +6.81 ps at FF; tile skew 4.7 /
                                                                                                               6.8 / 7.8 ps (release 1.4 build)
E3    CI takes the derivative only through            medium    CI routes the released tile and the            CI alone on a clean clone of be64fa2
      placement, but the ECO starts from its routed             derivative and runs the ECO stage with its     (release 1.4 with documents): 26.7 min,
      database with the released tile, so CI cannot             routed-netlist checks and equivalence          38 passed, 0 failed (ECO mutants open);
      run the ECO stage                                                                                        on bdc693a, beside the release build's
                                                                                                               release bars, 29.4 min; on 337afeb,
                                                                                                               alone, 39.3 min before the released tops'
                                                                                                               benches and release 1.0's placement were
                                                                                                               left to make signoff
E4    A power goal of d times 3.76 mW a SRAM leaves   low       The goal counts each SRAM's leakage and        the power goal of 250.0 mW. The release
      out the SRAMs' 0.13 mW of leakage each, so a              clock energy apart, plus the gates' own        1.4 sign-off run, with each tile at its
      goal set from it fails by about 2.3 mW                    power (Design Plan 12.8)                       own run's power: 249.09 mW (estimate),
                                                                                                               goal met; SRAMs' Liberty power 2.42 mW
                                                                                                               against 67.75; IR 2.20% (VSS) and 1.25%
                                                                                                               (VDD)
E5    Reissuing the hand-off SDCs changes figures     low       The hand-off SDCs of every configuration are   make handoff in the release 1.4 build: all
      of releases 1.0 to 1.3 that were to stand as              reissued with their new figures recorded.      36 stand-alone SDC checks of the six
      released                                                  What stays as released is each                 configurations passed (worst gap 1.37 ps,
                                                                configuration's RTL, netlists, routed          on the ECO), manifest at the release
                                                                databases and sign-off verdicts and figures    commit (Integration Notes 2.2)
====  ==============================================  ========  =============================================  ==========================================
