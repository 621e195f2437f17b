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
