.. ======================================================================
.. tile_fanout.rst : clone registers over the fan-out limit
.. ======================================================================

=====================================
Tile Fan-Out Run
=====================================

1 Failure
=========

The fan-out check of the routed tile (make tile-check-fanout) counts the
sinks of every receive and clone register through buffers and inverters. It
found nine registers over the limit of 32 sinks.

====================  ========
Registers              Sinks
====================  ========
``swap_clone``        54 to 56
``drain_clone``       63
``phase_clone``       33
====================  ========

Synthesis keeps registers by name and does not copy them, so the clones had
to be in the RTL.

2 Fix
=====

pst_tile now has one swap clone and one phase clone for each cell, and the
drain clone is split three ways (copy 0 for the control of the result, copies
1 and 2 for the two bytes of result_score). The cycle timing is unchanged: a
value at a ``bcast_`` pin still acts on the cells two cycles later.

3 Result
========

The routed tile before and after the change is compared below.

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
registers over 32 sinks          9             0
largest fan-out                  63            31
worst setup slack                16.0 ps       19.4 ps
worst hold slack                 9.9 ps        10.5 ps
area                             1,959 um2     1,976 um2
===============================  ============  ============

The check failed on the old RTL, as it should, and passes on the new one. All
eleven bench runs passed on the new RTL.
