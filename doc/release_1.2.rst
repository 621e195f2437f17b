.. ======================================================================
.. release_1.2.rst : contents and verdicts of release 1.2
.. ======================================================================

=====================================
LEYTE-PST Release 1.2 Notes
=====================================

1 Release
=========

Release 1.2 is commit 46d90fb (46d90fb3143bcb743ef9bd45204e70fd220f7c89).
It holds release 1.0's design and layout, unchanged, and the derivative
pst_top_split of release 1.1, now judged on its own locked limits and with
its clock balanced at its cause. The derivative still has eighteen SRAMs
where the requirements name ten (Design Plan, section 10), and release 1.0
remains the configuration that meets that requirement. The sign-off runs
were made by ``make signoff`` at the release commit, and the hand-off views
by ``make handoff`` at commit deeaac6, which mends the hand-off check and
changes nothing that ``make signoff`` reads (record "Release 1.2
Sign-Off").

2 Changes from Release 1.1
==========================

The changes are listed below. The RTL is unchanged.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
limits                     signoff/pst_top_split.limits.toml, the top's limits with the power
                           given for fakeram_256x64 alone; the derivative's configuration
                           includes it, and power and IR run in its own sign-off run
stand-in                   the configuration pst_top_split_power and the pending rows
                           pst_top_split:power and :ir removed
clock balance              the ECO balances the strip's registers against the tiles' again
                           on extracted wires, after the fork trim (one BUFx2 at the
                           strip's root in the derivative); release 1.0 only reports it
SRAM clock pins            one SRAM clock pin a leaf of the register tree in the
                           derivative; release 1.0 keeps its own
flat timing                reports the strip's and the tiles' mean clock arrivals, the
                           reference register and the SRAM-input paths; the derivative's
                           miss left signoff/pending
power report               make power-classes: power by class and unit of both
                           configurations (Integration Notes, section 13.4)
hand-off check             the paths inside each level compared strictly, the port paths
                           allowed to read more pessimistically (commit deeaac6); the
                           stand-alone SDCs are unchanged
CI                         the mutant runs left to make signoff
documents                  records "Derivative Clock Balance" and "Release 1.2 Sign-Off",
                           Integration Notes section 13, README; release 1.1's records
                           and notes name what was replaced
=========================  ==================================================================

Release 1.0's routed layout is unchanged: its DEF was rebuilt after the
changes to the clock scripts and is identical to release 1.1's.

3 Verdicts
==========

The release commit was built in a fresh clone by ``make signoff``, and the
derivative was judged again with the release bars (``signoff run
--release``). The record "Release 1.2 Sign-Off" gives the commands, the
logs' lines and the figures.

==================  ==========================  ==========================  ==========
Design              make signoff                signoff run --release       Signed off
==================  ==========================  ==========================  ==========
pst_tile            SIGNOFF PASS, 28 passed     not run again (PASS in      yes
                                                release 1.0)
pst_top             SIGNOFF OPEN, 28 passed;    not run again (FAIL in      no
(release 1.0)       open: mutants, goals        release 1.0)
pst_top_split       SIGNOFF OPEN, 29 passed;    SIGNOFF FAIL, 29 passed;    no
(derivative)        open: mutants               failed: mutants
==================  ==========================  ==========================  ==========

Every check of the project's own passed in the same ``make signoff`` on the
tile and on both top configurations; the derivative's flat timing met setup
and hold at every mode and corner. The derivative's power (314.7 mW,
estimate) and static drop (2.30% on VSS, 1.27% on VDD, against 2.6%) come
from its own sign-off run. The hand-off views of the tile and both tops were
built, and the equivalence targets proved all three routed netlists
equivalent to their RTL. The derivative is therefore not signed off on one
item, its mutants, a weakness of the locked testbench; release 1.0 stands as
it was released.

4 Open Items
============

The derivative's one item below stands in signoff/pending with its figure
and cause; release 1.0's items stand as they were (LEYTE-PST Release 1.0
Notes, section 4).

==============================  =====================================  =====================================
Item                            Figure                                 Cause
==============================  =====================================  =====================================
pst_top_split:mutants           21 of 30 caught (26 needed), 19 of     release 1.0's survivors and survivor
                                20 control, on the derivative's own    9, u_ingress.store_well[58] stuck at
                                draw                                   1 at bank 7, half 0: the locked
                                                                       testbench never stores two wells of
                                                                       one parity that differ only in that
                                                                       bit and reads both back
==============================  =====================================  =====================================

5 Power
=======

The derivative reads 314.7 mW at the workload, release 1.0 252.6 mW, both
with the tiles at their own run's 9.556 mW. All of the difference is in the
SRAMs: the limits' 4 mW for each of the eight more SRAMs (32 mW) and the
SRAMs' own Liberty power (30.1 mW), which the fakeram view charges to
every clock edge whatever the enable. The clock network, registers and
combinational cells differ by less than 0.2 mW each, so the pair copies and
the halves' clock tree are no defect; the 30 mW is the derivative's cost
under these views. Every figure that includes the SRAMs is an estimate.
The table by class and unit is in the Integration Notes, section 13.4.

6 Not Run
=========

- A second draw of mutants, and any test for the derivative's survivors,
  because the testbench is held as released.
- The release bars on release 1.0's top and on the tile were not run again;
  their release 1.0 verdicts stand.
- Flat timing in the router's timer.
- Gating the SRAM clocks by their enables, which would lower both
  configurations' power under the fakeram view and changes release 1.0's
  RTL.
- No silicon exists: every figure is from the layout tools and the sign-off
  command, and the SRAMs' timing and power are estimates.
