.. ======================================================================
.. scan_shift.rst : scan shift simulation of the routed tile and top
.. ======================================================================

=====================================
Scan Shift Run
=====================================

1 Chains
========

Every register of LEYTE-PST is an SDFH scan flop, whose only output (QN)
inverts, so a chain of odd length passes its data inverted. The tile has two
chains of equal length. Each of the top's four chains enters through a lockup
latch at its scan_in port, runs through both chains of four tiles, leaves
the tiles through a second lockup latch and ends in the top's own flops of
its column of the die.

2 Method
========

``make scan-shift-tile`` and ``make scan-shift-top`` run
scripts/scan_shift.py on the routed netlists (final.v of each level, with the
tile's netlist in each of the sixteen tile instances of the top). The script
copies the netlists into build/scan/ first and works only there. The targets
do not rebuild the layout, so they test the netlists present at the time.

Each chain is first traced in the netlist, from scan_out back through
buffers, inverters, lockup latches and tile chains to its scan_in. The trace
gives the chain's length and the parity of its inversions. Every flop of the
level must lie in exactly one chain, and the lengths must add up to the
level's flop count.

The chains are then shifted in the simulator, in four states from an unknown
start. The kit's RVT cell models are used with their specify blocks off, the
LVT and SLVT cells as renamed copies of them, and the SRAMs as their
behavioural models. The shift mode of the constraints holds only scan_en, so
the testbench holds scan_en at 1, rst_n at 1 and every other input at 0. The
shift clock is 5 ns. Each chain receives a stream of its own, so that crossed
chains cannot pass. The settings of the stimulus are listed below.

=============================  ================================================
Setting                        Value
=============================  ================================================
walking one, walking zero      16 bits each, the one at bit k of chain k
pseudo-random bits             to the end of the run, seed 20251
cycles                         longest traced chain + 160
scan_in changes                at the falling edge
scan_out sampled               just before each rising edge
=============================  ================================================

A chain passes when its stream appears at scan_out after exactly its traced
length in shifts, with its parity, and matches to the end of the run. A
missing netlist, model or simulator, a netlist line that cannot be read, a
simulator exit other than 0, a time-out (SCAN_TIMEOUT, 1800 s) or a response
shorter than the run fails the check.

3 Results
=========

The netlists were the tile's final.v (sha256 f4bf15b9ce315975...) and the
top's final.v (cf0d18a824553f1f...) of the current layout. Both levels
passed. The chains of each level are listed below.

=======  ===========  ==========  ==========  ======  ==============  ======
Level    Chain        Length      Shift seen  Parity  Lockup latches  Tiles
=======  ===========  ==========  ==========  ======  ==============  ======
tile     scan_out[0]  1,597       1,597       1       0               0
tile     scan_out[1]  1,597       1,597       1       0               0
top      scan_out[0]  14,165      14,165      1       2               4
top      scan_out[1]  15,638      15,638      0       2               4
top      scan_out[2]  14,738      14,738      0       2               4
top      scan_out[3]  14,959      14,959      1       2               4
=======  ===========  ==========  ==========  ======  ==============  ======

The tile's chains add up to its 3,194 flops. The top's add up to 59,500,
which is its own 8,396 flops and sixteen tiles of 3,194. The top's summary
lines read as follows.

::

  top: 4 chains, 59500 flops (8396 in the top, 16 tiles of 3194), 8 lockup latches
  simulation: 15798 cycles, 4 chains, 3.5 s, exit 0, log build/scan/top/simulation.log
  chain lengths 59500, flops 59500
  scan shift top: PASS

The four-state simulator (the SIMULATE_NETLIST command of tools/tools.mk,
four threads) was fast enough for the flat top, so the Verilator-based mode
was not tried. The times are listed below.

=======  ==========  ==========  ============
Level    Cycles      Simulator   Make target
=======  ==========  ==========  ============
tile     1,757       0.3 s       1.0 s
top      15,798      3.5 s       6.6 s
=======  ==========  ==========  ============

4 Damaged Chain
===============

``make scan-shift-broken`` runs the tile with the middle flop of chain 0
(reset_clone[1]) damaged in the copy of the netlist, and is expected to fail.
With SCAN_DAMAGE=si the flop's SI pin takes its own D net. That net is the
output of rst_n_receive, itself a chain flop, so chain 0 still reaches
scan_in[0] but skips 749 flops. With SCAN_DAMAGE=se the flop's SE pin is left
open, which the trace does not see. The good and damaged tiles are compared
below.

================  ==================  ==================  ==================
Figure            Good                SI damaged          SE damaged
================  ==================  ==================  ==================
chain 0 length    1,597               848                 1,597
chain 0 shift     1,597               848                 not seen
flops in chains   3,194               2,445               3,194
result            PASS                FAIL                FAIL
================  ==================  ==================  ==================

The SI case is caught by the count of flops, and the SE case by the
simulation, whose scan_out[0] stays unknown for 1,664 of 1,757 cycles. The
failing lines of the SI case read as follows.

::

  FAIL: tile: 749 flops in no chain, first drain_receive$_DFF_P_
  FAIL: chain lengths sum to 2445, the level has 3194 flops
  scan shift tile: FAIL

5 Not Checked
=============

The run is a zero-delay shift test. Capture with scan_en at 0, timing of the
shift paths and the hold margin at the lockup latches are not covered here,
because they belong to the timing checks in shift mode. The targets are not
part of the landing checks, and no chain map is written for the netlist's
users.
