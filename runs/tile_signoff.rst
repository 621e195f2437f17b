.. ======================================================================
.. tile_signoff.rst : whole sign-off run of the routed tile
.. ======================================================================

=====================================
Tile Sign-Off Run
=====================================

1 Run
=====

The routed tile of run 8 (nine cells, a clone per cell) was judged by the
whole sign-off run, ``signoff run signoff/pst_tile.toml --record``, in both
modes at SS, TT and FF with extracted parasitics and 5% derate. The verdict
was::

    SIGNOFF PASS pst_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

A run just before it, without --record, failed only record, because
runs/signoff.csv had no row for the tile; the figures were then written and
the file is committed.

2 Figures
=========

The main figures of the run are listed below.

=================================  =================  ==================
Figure                             Measured           Limit
=================================  =================  ==================
setup slack, func, SS              +28.9 ps           0
hold slack, func, FF               +9.9 ps            0
setup slack, shift, SS             +2,719 ps          0
clock skew / clock slew            7.7 ps / 24.5 ps   -- / 60 ps
static IR drop                     0.27% (1.88 mV)    0.4%
power, workload, TT                9.74 mW            --
utilization                        74.7%              --
router violations, DRC, LVS        0, 0, clean        0
lines / branches covered           97.9% / 97.3%      90% / 90%
mutants caught (all / control)     90% / 90%          85% / 70%
=================================  =================  ==================

3 Not Judged Here
=================

The run judges the tile alone, with its port budgets standing for the
neighbours. Flat timing across the hierarchy, the skew between neighbouring
tiles and the top's own checks are not part of it. The power is the tile's
share of the top bench's workload.

4 Second Run
============

The top's router ended one M6 wire 13 nm past a 0.07 um chain pin of
gen_tile[15], into the abstract's blockage, which gave the top its one
short. The chain pins were made 0.216 um deep. The tile's next route then
put an M1 wire beside a cell's via and broke V0.M1.AUX.3 once (at 41.12,
2.30 um), which no stock block breaks. Signals now route on M2 to M6, within
the specification's M1 to M6, as the kit's cells keep their pins on M1. A
trial in its own folder passed drc, lvs and routing, and the tile was then
judged again by ``signoff run signoff/pst_tile.toml -j 6 --record``::

    SIGNOFF PASS pst_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The figures of the two passing runs are compared below.

=================================  =================  ==================
Figure                             First run          Second run
=================================  =================  ==================
setup slack, func, SS              +28.9 ps           +27.7 ps
hold slack, func, FF               +9.9 ps            +10.6 ps
clock skew / clock slew            7.7 ps / 24.5 ps   10.2 ps / 25.9 ps
port skew, worst corner            --                 4.9 ps (limit 37.0)
static IR drop                     0.27%              0.29% (2.05 mV)
power, workload, TT                9.74 mW            9.56 mW
utilization                        74.7%              74.6%
router violations, DRC, LVS        0, 0, clean        0, 0, clean
lines / branches covered           97.9% / 97.3%      97.9% / 97.3%
mutants caught (all / control)     90% / 90%          90% / 90%
M1 wire length                     --                 0 um
=================================  =================  ==================
