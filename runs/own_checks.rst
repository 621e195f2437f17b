.. ======================================================================
.. own_checks.rst : the project's checks seen to fail on bad inputs
.. ======================================================================

=====================================
Project Checks on Damaged Inputs
=====================================

1 Runs
======

Each check that the project writes was run once on a damaged copy of a good
input, and failed as it should. The damaged copies were made by hand under
build/checks/ and are not kept. The results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
scripts/check_floorplan.py (tile)    scan_out[0] cut from its net                FAIL scan chains, lengths [-1, 1590]
scripts/check_floorplan.py (tile)    west_h_in[3] moved up by 192 nm             FAIL chain pin offsets (1 off)
scripts/check_tile_targets.py        stage 3 slack set to -50.3 ps               FAIL stage balance, spread 97.2 ps
scripts/check_tile_targets.py        every R cell renamed SLVT                   FAIL SLVT share, 93.3%
scripts/check_route.py               last router count set to 4                  FAIL route violations, 4
make tile-check-fanout               the RTL before the clone change             FAIL, 9 registers over 32 sinks
make tile-equivalence                one AND2 of the netlist changed to OR2      not equivalent, make fails
make top-equivalence                 one AND2 of the netlist changed to OR2      no answer (exit 2), fails after 425 s
===================================  ==========================================  ===================================================

2 Not Run
=========

The top floorplan check has run only on good layouts, where it reports the
open aspect item.

3 Scan Shift
============

scripts/scan_shift.py was run on two damaged copies of the routed tile, which
``make scan-shift-broken`` makes under build/scan/ from the middle flop of
chain 0 (SCAN_DAMAGE=si or se). It was also run with its inputs or its
simulator taken away. Every run failed, and make stopped with an error. The
results are listed below.

===================================  ==========================================  ===================================================
Check                                Damage                                      Result
===================================  ==========================================  ===================================================
make scan-shift-broken               SI of reset_clone[1] on its own D net       FAIL, 749 flops in no chain, lengths sum to 2445
make scan-shift-broken               SE of reset_clone[1] left open              FAIL, pattern not seen at scan_out[0]
make scan-shift-tile                 simulator command not on the path           FAIL, simulator command not found
make scan-shift-tile                 a command that exits 0 with no response     FAIL, simulation ended early, 0 of 1757 cycles
make scan-shift-tile                 netlist path that does not exist            FAIL, netlist missing
make scan-shift-tile                 one '(' of the netlist changed to '['       FAIL, netlist not read
make scan-shift-top                  SCAN_TIMEOUT=2                              FAIL, time-out, simulation ended early
===================================  ==========================================  ===================================================
