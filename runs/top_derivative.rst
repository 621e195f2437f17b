.. ======================================================================
.. top_derivative.rst : the split-bank derivative from RTL to sign-off
.. ======================================================================

=============================================
Derivative with Split Window-Store Banks
=============================================

1 Derivative
============

The derivative pst_top_split builds each window-store bank from two
fakeram_256x64 halves, so that the strip is one 42 um macro high (LEYTE-PST
Design Plan, section 10). The RTL selects the halves under the define
PST_SPLIT_BANKS, which the derivative's design description lists, and make
builds it with TOP_CONFIG=pst_top_split in build/pst_top_split. It replaces
the netlist-editing script of outline attempt 3 (record "Top Outline
Attempts"). The tile and its databases are shared with release 1.0.

2 Synthesis
===========

Release 1.0 was synthesized again after the change, and its netlist is the
release build's byte for byte. The two netlists are compared below.

===========  ===========  ===========
Figure       Release 1.0  Derivative
===========  ===========  ===========
cells        26,316       26,458
registers    8,396        8,489
SRAMs        10           18
===========  ===========  ===========

The 93 further registers are the eight copies of store_enable, store_write
and the nine well bits, less the two registers they replace, and the eight
read selects in place of one. The twelve bench runs passed on the
derivative's RTL before layout.

3 Floorplan and Global Route
============================

3.1 Floorplan
-------------

The floorplan of run 32 places the halves in eight pairs by bit slice (half
h of bank 2w at MY, half h of bank 2w + 1 at R0) and reports::

    floorplan: tile 65.016 x 44.280 um, strip 52.920 um, die 568.296 x 143.640 um, aspect 3.96
    floorplan: strip_utilization_pct  23.114210886593106

The first placement fenced each pair's register copies over the whole
14 um channel. Detailed placement then failed (DPL-0036, 126,134 sites
short), because the fences kept every other cell out of the channels. The
fences now take the top 6.48 um of each channel, beside the halves' address
and enable pins, which lie 38.2 to 41.4 um up the 42 um macro::

    store copies fenced: 96 registers in 8 channels

3.2 Global route
----------------

Global routing was read before detailed routing in each run. Neither run
has overflow: every gcell edge keeps free tracks. The edges over the
adjusted capacity are counted below from the congestion report, those over
the store being the ones between y = 50.8 and 92.8 um from x = 41 to
459 um. Release 1.0's figures are from its current build.

==========================  ===============  ===============  ==================
Global route                Release 1.0      Run 32           Run 33
==========================  ===============  ===============  ==================
overflow                    0                0                0
edges over the adjusted     5,475 (6,722     1,778 (1,941     556 (569 tracks)
capacity                    tracks)          tracks)
horizontal, over the store  3,753            369, one track   107, one track
                                             each             each
final setup, flow (SS)      0.0 ps           0.0 ps           -27.97 ps
==========================  ===============  ===============  ==================

The picture below (make doc-images) shows run 32's crowded edges over the
tiles (grey) and SRAMs (blue). They gather over pairs 2 to 4 and in the
bands beside them, where the strip's feeder and control meet the tiles'
broadcast and result wires::

    [INFO GRT-9010] 1778 gcell edges exceed the adjusted capacity by 1941 tracks; all have free tracks.

.. image:: ../doc/images/pst_top_split_congestion.png
   :width: 100%

Run 33 also fenced the write buffer's 64-bit slices into the channels,
since the placer had left half of them at the west end and their data
crossed the store on M6. The edges over the store fell to 107, but the
strip's control spread along the store and the flow's worst setup after the
ECO was -27.97 ps (u_feeder.fill_r_pipe[0][4]; -76.78 ps at global route).
Run 33 was not carried; the derivative keeps run 32's placement.

4 Routing and ECO
=================

Run 32 routed with no violation after the ECO, with setup met (0.0 ps at
the lockup latches) and hold +28.5 ps at SS in the flow. Tile skew
between neighbours read 2.1, 3.5 and 5.0 ps at SS, TT and FF.

Flat timing (make flat-timing) missed setup at SS in functional mode on
input paths. The port budgets take a tile register as their reference
(gen_tile[8]'s, at 553.7 ps at SS), and the strip's input registers were
clocked at 473 ps (u_stream_buffer) and 454 ps (u_egress), while the tree's
balance at the clock-tree stage read the strip's registers +0.3 ps from the
tiles' on the tiles' views. The worst path also carried four hold buffers
that hold repair at global route had put on s_axis_tvalid's cone. The ECO
stage now removes hold buffers from input paths within its setup margin
where the hold slack through them stays above a floor; release 1.0 keeps
its released layout, so the setting is the derivative's. The three attempts
are listed below.

=====  ===========================  ==================  ==========================================
Run    ECO                          Flat setup, SS      Worst path
=====  ===========================  ==================  ==========================================
32     none                         -6.95 ps (8 ends)   s_axis_tvalid to u_stream_buffer.places_used[2]
35     hold buffers off above 45    -5.83 ps (7 ends)   the same, 3 of 42 buffers removed
       ps of hold slack
36     hold buffers off above 25    -6.07 ps (5 ends)   m_axis_tready to u_egress.m_axis_tdata[57],
       ps of hold slack                                 8 of 42 buffers removed
=====  ===========================  ==================  ==========================================

The miss is listed as pst_top_split_flat_timing with its figure and cause.
The remedy left is a later clock for the strip's port registers, which
moves the port skew and the hold of every path out of them, and was not
tried. Hold in flat timing stayed met (+7.67 ps at FF, at a tile's run
register).

5 Sign-off of the First Routed Derivative
=========================================

Run 34 is the whole sign-off run of run 32's layout, from a copy of its
build folder. Its verdict::

    SIGNOFF FAIL pst_top_split (not signed off): 25 passed; failed: mutants, power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every timing, layout and deck check passed: setup 0.0 ps at every corner
(the lockup latches), hold +28.6, +19.6 and +9.5 ps at SS, TT and FF, port
skew 23.0 ps, clock slew 59.1 ps against 60, die 81,630 um2 against the
83,000 um2 goal, no router or deck violation, equivalence and rtl passed on
the derivative's own netlist and RTL. The failures are these:

- power and ir could not run: the top's locked limits give fakeram_256x128
  4 mW, and the command refuses a macro power for a master that the layout
  does not hold ("fakeram_256x128 must be a macro of the layout"). They are
  listed as 'tool:' rows, and the stand-in configuration
  pst_top_split_power runs the same two checks with 4 mW for each of the
  eighteen fakeram_256x64 and the derivative's feed points. Its figures are
  in the record "Release 1.1 Sign-Off".
- mutants: 21 of 30 (70%) and 19 of 20 control (95%) on the derivative's own
  draw. Survivor 9 is new: u_ingress.store_well[58] stuck at 1 at the
  address of bank 7, half 0. The locked testbench never stores two wells of
  one parity that differ only in that bit and reads both back, so the stuck
  bit aliases them unseen. The testbench is held as released, so no test
  was added; the item is listed as pst_top_split:mutants.
- levels: the run read a tile GDS that its own tile run had not judged,
  because the tile's build was copied from the release 1.0 build. make
  signoff judges the tile first.
- record: runs/signoff.csv had no row for the derivative. The rows were
  written afterwards by a run with --record on run 36's layout.

6 Not Run
=========

The 3/4-of-insertion balance and a later clock for the port registers were
not tried on the derivative. Power and IR are judged only by the stand-in
configuration. The flat timing in the router's timer was not run.

Replaced in release 1.2: the stand-in configuration pst_top_split_power and
the rows pst_top_split:power and pst_top_split:ir gave way to the
derivative's own locked limits (signoff/pst_top_split.limits.toml), with
which power and IR run in its own sign-off run; the flat-timing miss was
closed at its cause (records "Derivative Clock Balance" and "Release 1.2
Sign-Off").
