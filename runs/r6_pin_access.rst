.. ======================================================================
.. r6_pin_access.rst : routed pin access of a turned window-store SRAM
.. ======================================================================

=====================================
R6 Pin-Access Trial
=====================================

1 Run
=====

The window store would fit a strip of about 50 um if its eight
fakeram_256x128 banks were turned (R90). The macro's pins are 24 nm squares
on M4 along its west edge, and M4 runs horizontally, so a turned macro has its
pins on a horizontal edge, where they can only be reached by a via from M5.
The trial routes one such macro before the floorplan depends on it.

The trial is scripted in flow/top/pin_access.tcl and run by
``make top-pin-access``. It places one fakeram_256x128 in a 110 x 110 um die,
with one register on each of its 267 signal pins: a shift chain drives the
write data, address and controls, and a register takes each read-data bit.
The macro is fixed, then moved by less than a track pitch so that its pin
centres lie on the M4 and M5 tracks. Taps, a power grid with M1 and M2 rails,
M5 and M6 straps and a grid over the macro are built, and the registers are
placed and routed on M2 to M7. The same script run upright (R0) is the
control.

2 Results
=========

The results of both runs are listed below (build/pst_top/pin_access and
build/pst_top/pin_access_control).

===========  =================  ==================  ======================
Orientation  Router violations  Pins without wire   Outcome
===========  =================  ==================  ======================
R90          602                0                   does not close
R0           0                  0                   clean
===========  =================  ==================  ======================

The turned run's violations, by kind, are listed below. Every one lies on M4
at the macro's pin edge.

=========================  =====  ===========================================
Kind                       Count  Between
=========================  =====  ===========================================
Short                      267    each pin's via landing and the macro's
                                  M4 obstruction
Metal Spacing              200    via landing and the macro's VDD or VSS bar
Corner Spacing             67     via landing and a supply bar
Lef58SpacingEndOfLine      67     via landing and a supply bar
Lef58EolKeepOut            1      via landing and a supply bar
=========================  =====  ===========================================

The router's own summary of the turned run reads::

    [INFO DRT-0199]   Number of violations = 602.
    [WARNING DRT-9910] 602 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

3 Cause
=======

An M4 landing pad of a V4 via is longer than the pin in the horizontal
direction. On the upright macro the pad and its wire leave the pin westward,
outside the macro. On the turned macro the pad lies along the edge, so it
overlaps the obstruction that covers the whole macro on M4 and comes within
spacing of the supply bars that start 48 nm inside the edge. No placement of
the registers can change that.

An earlier form of the trial, with the macro placed at a round coordinate,
found no access point for any pin in either orientation. The pins then lay
between tracks, and the flow now moves every SRAM onto the tracks after
placing it.

4 Decision
==========

The upright plan is used. The window-store banks stand in four pairs (MY and
R0) around a pin channel of 14 um that holds the banks' registers. The strip
is 95.04 um high and the die is 564.408 x 185.76 um, an aspect of 3.04:1
against the requirement's 4:1. A turned plan would need a macro view whose
obstruction leaves room for a via landing at each pin, which the SRAM's
supplier must provide.

5 Not Checked
=============

The trial used one macro and the slow-corner timing only to drive placement.
It did not check the window store's full pin channel with eight banks, and
the routed upright control does not stand in for routing the whole strip.
