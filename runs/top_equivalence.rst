.. ======================================================================
.. top_equivalence.rst : the top's equivalence proof decided
.. ======================================================================

=====================================
Top Equivalence Proof
=====================================

1 Run
=====

The top's routed netlist (final.v) is proved equal to its RTL with the
sixteen tiles and the ten SRAMs as black boxes, compared at their pins. The
proof starts from a reset of 16 clocks, holds scan_en at 0 and leaves the
registers free, as LEYTE-PST Flow Tools, section 4, describes. The earlier
job ended without an answer after 2,269 s. After the fix the target was run
on copies of two routed netlists of the top, each with the tile view it was
built against, in a folder of its own and with four threads::

    make top-equivalence TOP_EQUIVALENCE=build/h_eq/top2 \
        TOP_NETLIST=build/h_eq/new/final.v TOP_NETLIST_SOURCE=build/h_eq/new/final.v \
        TILE_BUILD=build/h_eq/new EQUIVALENCE_THREADS=4

2 Cause
=======

The registers of the two designs pair one to one by name. Synthesis keeps
names and clone registers, and neither the router's repair nor the scan
stitching renamed or merged a flop. The counts are listed below.

==============================  ==========  ==========
Storage                         RTL         Netlist
==============================  ==========  ==========
register bits                   8,436       8,396
removed by synthesis, unused    40          0
scan lockup latches             0           8
set by the reset                1,586       1,580
not set by the reset            6,850       6,824
==============================  ==========  ==========

Every flop of the kit keeps its state as its inverted output, so each netlist register
holds the complement of its RTL register. Of the registers that the reset
sets, no pair of the same name takes the same value (the RTL sets 1,556 bits
to 0, the netlist 1,550 to 1). The checker's diagnosis pointed the same way:
at the broadcast pins of tile 0 it named the flops behind them as the
possible complements of their RTL registers. Pairing by name therefore fails
everywhere, and the search for a relation between the registers has to find
each pairing from behaviour. The 6,129 registers that no reset sets and no
port shows early (the input buffer, the windows, the broadcast tree, the
decider's queues) give it nothing to go by. No run was found in which the
designs part, and no relation was found either. The SRAMs and the tiles,
compared at their pins, played no part, and the top's netlist holds no clock
gate.

The register ladder that synthesis writes with its inner stages gives each
pairing with its inversion. Given as hints, the ladder was refused at first,
because the four lockup latches where the chains leave the tiles have no
partner in the RTL and the checker's guard against clock and reset glitches
counts them as a hazard. The four latches at the chain inputs are dead once
the tiles' scan inputs are tied, as the RTL ties them.

3 Fix
=====

Each equivalence target now synthesizes the RTL again with its stages (about
3 s for the top), which gives the layout's synthesized netlist byte for byte,
and hands the stages to the checker as hints. The checker believes nothing
in them. The top runs with the glitch guard off. Every flop and latch of the
top takes clk through buffers alone (8,404 clock pins traced) and none has a
clear, so the guard has no clock gate or clear to judge there. The tile keeps the guard.
The changes are in the tools folder only.

4 Results
=========

The runs on the way to the fix and after it are listed below. Times are the
checker's wall time.

==============================================  ===================  ==========================
Run                                             Netlist              Result
==============================================  ===================  ==========================
earlier job                                     top, before rebuild  no answer after 2,269 s
unset registers chosen after reset              top cf0d18a8         no answer after 679 s
stages as hints                                 top cf0d18a8         hints refused, no answer
registers paired one to one                     top cf0d18a8         no answer, latches unpaired
hints, chain-output SI pins tied in a copy      top cf0d18a8         equivalent in 3.7 s
hints, glitch guard off (the fix)               top cf0d18a8         equivalent in 4.3 s
hints, glitch guard off (the fix)               top 3c8b643b         equivalent in 4.4 s
hints, glitch guard on                          tile                 equivalent in 2.2 s
==============================================  ===================  ==========================

The run with the tied SI pins was a diagnosis only. It shows that the guard
has nothing against the top beyond the four latches, but it changes the
netlist and is not part of the target. The whole target takes 7.5 s for the
top and 3.9 s for the tile.

Two damaged copies of the cf0d18a8 netlist were run through the target. An
inverter on the drain pin of tile 0 was changed to a buffer, and the target
failed as not equivalent after 14 s. The data pins of two flops of the
feeder's running windows were swapped, and the target failed with no answer
after 511 s of a 600 s budget.

5 Not Checked
=============

Glitches on clocks and resets are not looked for in the top's proof. If the
ladder no longer fits a netlist (a register with no partner, or a synthesis
from other inputs), the hints are refused and the run falls back to the long
search, which on the top ends without an answer. The second damaged copy
shows that a real fault can end that way too. The list of open sign-off
items still names this proof and was not changed with this run.
