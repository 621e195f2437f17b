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

6 Second Round
==============

6.1 Run
-------

pst_stream_buffer.sv was restructured after the first round, so the check
was first run again on the unchanged bench::

    signoff run signoff/pst_top.toml --only bench,mutants -j 4 --out build/mut_0

It drew the same 50 mutants, with the same verdicts, the same eight
survivors and the same control survivor, so the second round works on the
list of section 4. Each new sequence was run on the unmutated RTL in Verilator before
the whole check was run again into build/mut_2.

6.2 Tests Added
---------------

The second round aims at the conditions on which the arguments of section 4
rest, with stimulus that the first round did not give.

=============  ===================================================================  ==============
Run            Sequence                                                             Aimed at
=============  ===================================================================  ==============
scoring        match 12 along diagonal -50 (tile 2, score 936 with bit 9 set)       16
               beside match 12 along diagonal 0, whose end cell reaches tile 8's
               reduce in a drain cycle and passes the drain's merge
scoring        free gaps, mismatch 15 and one match at (59,126), so the end cell    28
               (60,127) of diagonal 67 is entered by an insertion at the top
               score and becomes tile 15's best, since the deletion at (59,127)
               arrives first, and (127,126) wins on its lower column
backpressure   five readbacks stop the decision while m_axis is low, so two         25
               batch results are held in the merge queue when the first is taken
reset          a reset 40 cycles after the last beat of a subread on an idle        20, 24, 27
               array, while the shadow chains fill (42 of 73 pushes done)
=============  ===================================================================  ==============

The scoring sequences check the winners with the model (936 on diagonal -50,
1536 on diagonal 0, and 1 on diagonal -1 by an insertion). The hand-worked
walk of the second one gives the tile 15 order: diagonals 71 to 69 score 0,
diagonal 68 scores 1 by a deletion, and diagonal 67 replaces it by its
insertion. Mutant 28 turns that insertion into a deletion, so tile 15 keeps
diagonal 68, and the strip still takes (127,126). The fill offset was
measured once in a scratch build that printed the fill pushes.

6.3 Checks Inside the Design
----------------------------

Checkers in tb/pst_invariants.sv are bound to pst_cell, pst_tile_reduce and
pst_reduce. The sign-off's bench never reaches inside the design, so the
checkers are compiled beside the bench only in the project's own invariant
runs: ``make check-invariants`` runs all twelve bench runs in the simulator
with them, and fails a run that does not pass or does not print the
checkers' summary line (seen to fail with the checkers left out). It runs in
CI and in ``make signoff``. The mutant check builds a flattened netlist
from the bench's own files, so these checks catch no mutant by themselves. They check
on the unmutated RTL the invariants that the arguments of section 4 rest
on. Each check is listed below with the scratch input on which it was seen
to fail (a copy of the RTL or bench under build/scratch, never committed).

=========================================  ================================================  ==========  ==========================================
Check                                      Invariant                                         Survivors   Seen to fail on
=========================================  ================================================  ==========  ==========================================
shadow query at the swap                   a valid shadow query sits in an even cell up to   20, 24      fill of 74 pushes
                                           72 or an odd cell above 72
shadow reference at the swap               a valid shadow reference sits in an even cell     27          fill of 74 pushes
                                           from 72 or an odd cell below 72
h_left of a computing cell                 computed by the west neighbour in the step        24          fill of 74 pushes
                                           before, unless column -1 or the west chain end
h_up of a computing cell                   computed by the east neighbour in the step        24, 29      fill of 74 pushes
                                           before, unless row -1 or the east chain end
diagonal H of a computing cell             computed by the cell itself in this batch         24          fill of 74 pushes
h_up floor                                 no h_up below -1,920 is read (cell 143 reads the  29          insertion always wins; fill of 74 pushes
                                           east chain end)
H floor                                    no computed H below -1,920                        29          insertion always wins
drain cycle of a tile reduce               only the end cell of diagonal 0 (cell 72)         16          drain one step early
                                           arrives in a drain cycle
merge reset                                every take register is 0 in the first cycle       21, 90      a reset of one cycle in the drain window
                                           after the reset                                               (bench copy)
merge queue                                the queue never holds a third result, so held[1]  25          batch count never cleared
                                           is written whenever two become held
merge winner                               no result on a diagonal of 0 or more ends on an   28          diagonal of every rank taken as above
                                           insertion                                                     cell 72; drain one step early
=========================================  ================================================  ==========  ==========================================

The scratch inputs are these. The fill of 74 pushes raises the feeder's
last fill entry by one. Insertion always wins in a copy of the cell whose
diagonal never wins. The drain one step early comes in step 254. The batch
count is the merge's received mask, never cleared, so that a batch
completes in every cycle. The diagonal of every rank is worked out as for a
cell above 72. The reset of one cycle replaces the reset run's reset in the
drain window.

The parity checks of the swap together mean that only cell 72 holds both
shadow bases there. The cell checks take one alignment per batch, in turn,
because checking all four added about 4 s to the sweep run. They work out
row -1 and column -1 from the bases that the cell takes, not from the
cell's own flags, so a copy whose link flags were ignored passed them (the
bench then failed on the model's records). A bench summary line counts
what the checks saw, for example in the sweep run::

    SUMMARY design checks saw 72 cell swaps on both shadow bases, 288 end cells in drain cycles, 1 pops with two results held, 0 pops in a completion cycle

6.4 Results
-----------

The caught counts before and after the second round are listed below.

=================  ====================  ====================  ===========  ======
Draw               Before (build/mut_0)  After (build/mut_2)   Bar          Result
=================  ====================  ====================  ===========  ======
all (30)           22 (73 %)             22 (73 %)             26 (85 %)    miss
control (20)       19 (95 %)             19 (95 %)             14 (70 %)    pass
=================  ====================  ====================  ===========  ======

Every bench run passes on the unmutated RTL. The sign-off gives 34.3 s of
simulation for the twelve runs (29.2 s in build/mut_0), and the mutant check
took 926 s (915 s in build/mut_0). It reports::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

6.5 Survivors
-------------

The same eight mutants and control mutant 90 survive, for the reasons of
section 4. The new sequences reach the conditions named there and confirm
them. Tile 2 reports its bit 9 from its running best, with no end cell in
its drain cycles. Under mutant 28, tile 15 reports diagonal 68 instead of
the insertion on diagonal 67 (by the walk above), and both lose at the
merge. The pop with two results held copies held[1] in the same cycle, and
the fill after the reset leaves no valid bit off its parity. None of the
checks inside the design failed on the unmutated RTL in any run.

The merge with mutant 21 applied by hand was also compared with the
unmutated merge by the equivalence checker, behind a harness that holds
every reset at the merge for at least eight cycles. The search for a
relation between the registers used up its budget and ended with no answer
(exit 2), so mutants 21 and 90 remain argued, not proven. The harness was
not kept.

6.6 Not Checked
---------------

The checks inside the design run on the unmutated RTL only, and so they
show that the invariants hold in the twelve runs, not that the survivors
are equivalent. In the gate-level runs the merge is part of the netlist and
its checks drop out, while the tiles keep their RTL and their checks. The
gate-level runs were not made for this round. The fill offset of 40 cycles
depends on the latency from the last beat to the fill; a change there still
passes but may miss the fill.

7 Third Round
=============

7.1 Tests Added
---------------

The third round adds the two conditions next to those of the second.

=============  ===================================================================  ==============
Run            Sequence                                                             Aimed at
=============  ===================================================================  ==============
backpressure   a batch completes in the cycle in which the decision takes the       25
               result before it: that result waits behind five readbacks, and
               m_axis opens 1,163 cycles after the next subread is taken at the
               pins, which happens when its batch is admitted
scoring        the sequence of section 6.2 with a second match at (127,55), the     28
               end cell of tile 0's first cell, which wins on its diagonal move
               where tile 0 meets tile 15 at the first merge level
=============  ===================================================================  ==============

The opening delay was found in a scratch build that printed the merge's
pops and completions, with delays of 1,160 to 1,164 cycles. Only 1,163 puts
the pop in the completion cycle (1,164 gives a second pop with two results
held instead). The bench summary of the backpressure run now reads::

    SUMMARY design checks saw 11 cell swaps on both shadow bases, 44 end cells in drain cycles, 1 pops with two results held, 1 pops in a completion cycle

7.2 Results
-----------

The caught counts of all three rounds are listed below.

=================  ============  ============  ============  ===========  ======
Draw               build/mut_0   build/mut_2   build/mut_3   Bar          Result
=================  ============  ============  ============  ===========  ======
all (30)           22 (73 %)     22 (73 %)     22 (73 %)     26 (85 %)    miss
control (20)       19 (95 %)     19 (95 %)     19 (95 %)     14 (70 %)    pass
=================  ============  ============  ============  ===========  ======

The verdicts of all 50 mutants are the same in the three runs. Every bench
run passes on the unmutated RTL. The sign-off gives 30.4 s of simulation in
build/mut_3, and the mutant check took 903 s. The simulation figure moves
with the load of the machine by several seconds (34.3 s in build/mut_2,
with two sequences fewer). The twelve runs also pass in the simulator, with
the same summary counts, and the tile's bench (signoff/pst_tile.toml, bench
only, build/tile_b_1) passes its 15 items.

7.3 Survivors
-------------

After the third round the row stays open at 22 of 30 over all modules,
with the eight survivors of section 4 and the same reasons. Each of them
needs a condition that legal inputs do not produce: an end cell of tile 2
in a drain cycle (16), a shadow base off its parity at the swap (20, 27),
a computing cell that reads an H not computed in the step before or in the
batch (24), a reset of one cycle at the merge (21, 90), a third result in
the merge queue (25), a winning insertion on a diagonal of 0 or more (28),
and an h_up near -32,768 read by cell 101 (29). The checks of section 6.3 watch
each of these conditions in every run. The control draw passes at 19 of 20.

7.4 Not Checked
---------------

The opening delay of 1,163 cycles depends on the latency of admission, the
batch and the merge. A change of any of them keeps the sequence passing but
moves the pop away from the completion, which the summary line shows. No
survivor was proven equivalent.
