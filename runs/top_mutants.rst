.. ======================================================================
.. top_mutants.rst : directed tests against the top's surviving mutants
.. ======================================================================

=====================================
Top Mutant Runs
=====================================

1 Run
=====

The sign-off mutant check of the top draws 30 mutants over all modules and
20 in control logic, and reruns the twelve bench runs on each. The draw is
fixed, so every run below judged the same 50 mutants. The bench and mutant
checks were run with four threads, each into a fresh folder::

    signoff run signoff/pst_top.toml --only bench,mutants -j 4 --out build/h_mut/mut_1

Each survivor was traced through the RTL to the condition that would make
its bit reach m_axis. Where such a condition exists, a directed sequence was
added to an existing run, because the bench already holds the twelve runs
that the check allows. Candidate tests were first tried on single mutants
in a scratch build of the mutated netlist.

2 Tests Added
=============

The sequences added to the bench are listed below.

=============  ===================================================================  =========================
Run            Sequence                                                             Mutant caught
=============  ===================================================================  =========================
scoring        free gaps and one matching end cell on diagonal 40 (tile 12), so     tie compare of the reduce
               its diagonal move must beat tile 3's lower columns at equal score    (pst_reduce.sv:44)
scoring        match 15 along diagonal 26 (last cell of tile 10) and diagonal -50   match clone bit 2 of
                                                                                    tile 10, pair 4
backpressure   readback held on m_axis, then a record whose tail ends on a          skid_data[115] stuck at 0
               deletion, which waits in the egress skid entry
reset          reset 21 cycles before the record leaves, while the tiles hand       edge_valid[6] reset write
               their results to the merge, then forward records that report A3      moved to edge_valid[4]
=============  ===================================================================  =========================

The scoring and backpressure sequences check with the model that the
stimulus does what it is meant to do (the expected end cell, a deletion at
the tail end). The reset falls in the four cycles in which the stale tile
result can be caught. It was found from the record's latency with the array
idle. Of the offsets tried, from 14 to 27 cycles, only 20 to 23 caught the
mutant.

3 Results
=========

The caught counts before and after the new tests are listed below.

=================  ==========  =========  ===========  ======
Draw               Before      After      Bar          Result
=================  ==========  =========  ===========  ======
all (30)           18 (60 %)   22 (73 %)  26 (85 %)    miss
control (20)       19 (95 %)   19 (95 %)  14 (70 %)    pass
=================  ==========  =========  ===========  ======

Every bench run passes on the unmutated RTL. The twelve runs take 24.8 s of
simulation (22.9 s before), and the mutant check took 902 s. The tile's bench
(signoff/pst_tile.toml, bench only) passes its 15 items. The mutant check
reports::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

4 Survivors
===========

The eight survivors of the draw over all modules and the one of the control
draw are listed below. None was proved equivalent. The mutant check's own
proof ends undecided on this design, and the reasons below are arguments
from the RTL, backed by probes in scratch simulations of all twelve runs.

======  ============================================  ==========================================
No.     Mutant                                        Why no test reaches it
======  ============================================  ==========================================
16      tile 2, merged_score input B bit 9 stuck 0    B is selected only when an end cell
                                                      arrives in a drain cycle
20      cell 17, on_match bit 2 of shadow_score       cell 17 never holds a shadow query
                                                      at the swap
21      half_right[1] reset write to half_right[0]    needs a reset of one cycle
24      cell 123, shadow first-row flag stuck 1       the H it changes is rewritten before use
25      held[1] written on every pop                  held[1] is never live at a second pop
27      cell 127, phase bit of shadow_r select        cell 127 never holds a shadow reference
                                                      at the swap
28      cell 139, insertion_wins stuck 0 for the      an insertion-ended end cell on a diagonal
        move only                                     of 0 or more never wins
29      cell 101, 0x800 clamp compare of h_up         h_up never comes near -32768
90      column_right valid set by the reset           needs a reset of one cycle
======  ============================================  ==========================================

Cells are numbered west to east over the strip (cell 9t + c is cell c of
tile t), and cell 72 + d runs diagonal d.

Mutant 16. merged_score feeds only result_score, which loads in the drain
cycles of step 255. The end cells of tile 2 (diagonals -54 to -46) arrive in
steps 200 to 208, so replace is 0 in every drain cycle. No run showed tile 2
replacing during a drain.

Mutants 20, 24 and 27. The shadow path is chosen only in step 0. Every
batch is preceded by a fill of exactly 73 pushes, which puts q[i] in cell
72 - 2i and r[j] in cell 72 + 2j and leaves empty entries in the odd cells
of the same half. The reset clears every valid bit. An odd cell below 72
therefore never holds a shadow query, and an odd cell above 72 never holds a
shadow reference, so only cell 72 computes at the swap. No run showed any
other cell with both shadow bases valid. For mutant 24, cell 123 holds a
stale query and forces its H to 0 in step 0. Its first computed cell, (0,
51) in step 51, takes its diagonal H from row -1, and its neighbours first
read its H in step 52, so the forced value is never read.

Mutant 28. In the mutated netlist the fault reaches the move mux only, and
the cell's H is unchanged. A move is read only at end cells. The end cell of
diagonal 67 is (60,127), and entered by an insertion its H is at most that
of (59,127), the end cell above it. A tie needs gap_open 0, and then either
(59,127) wins on its move or row, or (59,127) ends on a deletion from
(59,126). In that case the free insertions down column 126 carry the same
score to (127,126), an end cell with a lower column, and it or an end cell
left of it beats (60,127). Changing the move of (60,127) from 1 to 2 never
changes the result.

Mutant 29. The clamp compare matters only for h_up in 0x8000 to 0x800F or
0x8200 to 0x820F. A computing cell reads h_up from a computed cell or from
row -1, and a computed H is at least -1,920 (128 steps of at most -15 from
0). No run showed cell 101 computing with such an h_up.

Mutants 21 and 90. The register keeps a stale valid through the reset, but
the selecting register (half_take, column_take) has no reset and is loaded
from candidates that the reset has already cleared from its second cycle.
The stale entry is overwritten in the first cycle after the reset. A reset
of one cycle at the reduce would show it, and the interface specification
requires at least eight.

Mutant 25. held[1] is live only while two results are held, and the pop
that ends that state copies it to held[0] in the same cycle. A completion in
that cycle cannot occur, because at most two batches are admitted before
the decision takes their results. batch_result is held[0] alone.

5 Not Checked
=============

The bar of 26 caught mutants over all modules is not reached with this
draw, and no test was found for the eight survivors above. The equivalence
arguments are not proofs. The reset test depends on the latency of a record
with the array idle; a change of the reduce's or the decision's pipeline
depth moves its window, and the test then still passes but no longer reaches
the drain cycles. The list of open sign-off items was not changed with this
run.
