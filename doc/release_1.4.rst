.. ======================================================================
.. release_1.4.rst : contents and verdicts of release 1.4
.. ======================================================================

=====================================
LEYTE-PST Release 1.4 Notes
=====================================

1 Release
=========

Release 1.4 is commit bdc693a (bdc693a5191d38b87adf4c11650d86d21647dc2e).
It adds pst_top_split_eco, the split-bank derivative with the clock of each
of its eighteen SRAMs gated by that SRAM's own enable, made as a functional
ECO on the derivative's routed database: the RTL change is one patch under
eco/ that make applies to a copy of rtl/, and two scripted stages add,
place, size and route eighteen clock gates and their ties without moving
or removing any cell of the start (Design Plan, section 12; Interface
Specification, section 14; Integration Notes, section 15). The hand-off
SDCs of every configuration are reissued with a new output reference
(Integration Notes, section 2.2). The released configurations (pst_tile,
pst_tile_1500, pst_top, pst_top_split, pst_top_split_1500) build from the
same RTL and scripts as before. The sign-off runs, the release bars on the
ECO, the hand-off views and the equivalence targets were made at the
release commit in one fresh clone (record "Release 1.4 Sign-Off").

2 Changes from Release 1.3
==========================

The changes are listed below. The RTL under rtl/ is unchanged.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
limits                     signoff/pst_top_split_eco.limits.toml and rtl/, copied from the
                           specification's lock; the ECO's configuration with its [frozen]
                           table (ports, pins, pin order, outline and placement kept from
                           the derivative's routed DEF, no exception) and its power goal of
                           250.0 mW
ECO RTL                    eco/sram_clock_gate.patch: each fakeram_256x64 wrapper clocks its
                           macro through the clock-gate wrapper, enabled by ce_in, test
                           enable low; every SRAM's enable duty is 0.15% on the workload
ECO stages                 flow/top/clock_gate.tcl (gates and ties in free sites within
                           10 um of each SRAM clock pin, clocked from the leaf's input net,
                           sized with the leaves on the placement estimate, judged at global
                           route) and flow/top/clock_gate_route.tcl (parents, leaves and
                           gates sized on extracted wires, changed nets routed, repair by
                           adding and resizing cells only, fill placed again)
hand-off SDCs              the output reference is the reference register's own late and
                           early arrival; the hand-off check holds port paths to 5 ps both
                           ways; every configuration's SDCs reissued
checks                     the four-state reset check watches the SRAM clock pins; the route
                           check reads the ECO's routed stage; make sram-duty and make
                           eco-clock-report added, and make eco-enable-path after the
                           release; the RTL checks' simulator thread count pinned
CI                         routes the released tile and the derivative and runs the ECO's
                           stages with their checks and equivalence; mutant runs of the tile
                           and of the ECO; the released tops' benches and release 1.0's
                           placement left to make signoff; alone on a clean clone with an
                           empty HOME, 26.7 minutes (README)
documents                  Design Plan section 12, Interface Specification section 14, Plan
                           Review section 7, Integration Notes sections 2.2 and 15, records
                           "SRAM Clock Gating ECO" and "Release 1.4 Sign-Off", README
=========================  ==================================================================

3 Verdicts
==========

The release commit was built in a fresh clone by ``make signoff``, and the
ECO's top was judged again with the release bars (``signoff run
--release``). The record "Release 1.4 Sign-Off" gives the commands, the
logs' lines and the figures.

======================  ==========================  ==========================  ==========
Design                  make signoff                signoff run --release       Signed off
======================  ==========================  ==========================  ==========
pst_tile                SIGNOFF PASS, 28 passed     not run again (PASS in      yes
                                                    release 1.0)
pst_tile_1500           SIGNOFF PASS, 28 passed     not run again (PASS in      yes
                                                    release 1.3)
pst_top (release 1.0)   SIGNOFF OPEN, 28 passed;    not run again (FAIL in      no
                        open: mutants, goals        release 1.0)
pst_top_split           SIGNOFF OPEN, 29 passed;    not run again (FAIL in      no
(derivative)            open: mutants               release 1.2)
pst_top_split_1500      SIGNOFF OPEN, 29 passed;    not run again (FAIL in      no
(grade)                 open: mutants               release 1.3)
pst_top_split_eco       SIGNOFF OPEN, 30 passed;    SIGNOFF FAIL, 30 passed;    no
(ECO)                   open: mutants               failed: mutants
======================  ==========================  ==========================  ==========

The counts are those of the second clean ``make signoff`` of the release
commit, in a clone beside the specification's lock, where the lock check
passed in all six runs. In the first, the clone's folder had no copy of
the lock beside it, so the lock read N/A there and each count was one
lower; the lock was compared afterwards in that clone and passed, and every
other line, figure, netlist and routed DEF of the two builds is the same
(record "Release 1.4 Sign-Off", sections 1 and 1.1). Every check of the project's own passed in the same
``make signoff`` on both tiles and on the four top configurations. The
released configurations' netlists and routed layouts are byte for byte
those of release 1.3, with their released figures. The ECO's flat timing
met setup and hold at every mode and corner (worst hold +6.81 ps at FF),
its power (249.09 mW against its goal of 250.0 mW, estimate) and static
drop (2.20% on VSS, 1.25% on VDD) come from its own run with the tile
judged by its own, and its [frozen] check kept ports, pins, pin order,
outline and placement with no exception (151 cells added, 15 resized, none
moved or removed). The ECO's top is therefore not signed off on one
sign-off item, its mutants, which are the derivative's.

4 Open Items
============

The ECO's items below stand in signoff/pending with their figures and
causes; the released configurations' items stand as they were (LEYTE-PST
Release 1.0 Notes, Release 1.2 Notes and Release 1.3 Notes, section 4).

==============================  =====================================  =====================================
Item                            Figure                                 Cause
==============================  =====================================  =====================================
pst_top_split_eco:mutants       21 of 30 caught (26 needed), 19 of     the derivative's draw and survivors,
                                20 control                             among them u_ingress.store_well[58]
                                                                       stuck at 1 at bank 7, half 0, which
                                                                       the locked testbench never aliases;
                                                                       no mutant falls in the clock-gate
                                                                       wrapper
pst_top_split_eco_sram_clock    4 of 18 SRAM clock pins more than 5    the gate that fits beside each pin
                                ps from their old leaf's registers     and the leaf's size are the only
                                at SS (worst 6.4 ps), 1 at TT, none    handles once no cell may move; one
                                at FF; the other sinks of 12 of 18     parent clock net was rerouted partly
                                old leaves more than 2 ps from their   on M2 by the incremental route
                                start (worst 23.1 ps)                  (record "SRAM Clock Gating ECO",
                                                                       attempts A1 to A6)
==============================  =====================================  =====================================

The SRAM clock budget is the plan's and not a sign-off bar: setup and hold
of the SRAMs' own paths are met in the sign-off run and in flat timing.

5 Margins
=========

The ECO's power is 249.09 mW against its goal of 250.0 mW, an estimate on
the fakeram view, which charges nothing for a gated clock edge; a real
macro saves less than the view shows. The worst hold of the ECO's top at
FF is +6.09 ps (addr_in[4] of window-store bank 5, half 0). The ECO's
hold repair added 115 buffers for one endpoint, the scan input of
u_ingress.store_well[32] at FF.

6 Not Run
=========

- The release bars on the tiles and on the released tops, whose release
  verdicts stand from their releases.
- A route of the rerouted parent clock net with its start layers (the
  held-net splice of a scratch session), and a clock tap above the parent
  net.
- Flat timing in the router's timer.
