.. ======================================================================
.. top_input_buffer.rst : s_axis input paths and the first top route
.. ======================================================================

=====================================
Top Input Buffer and First Route
=====================================

1 Failure
=========

After the reduce was pipelined, global routing of the top still missed by
120 ps on 221 ingress endpoints. The worst path ran from s_axis_tvalid to the
ingress's ready and place registers::

    330.00  980.01 ^ input external delay
    ...     1362.73   data arrival time
    -47.32   slack (VIOLATED)   (after the buffer, before the fix below)

The stream arrives 330 ps into the cycle, and the ingress control sat about
190 ps of wire from the west pins. A placement region for the port registers
was tried twice and failed: with the beat buffer in it, routing over the
window store overflowed; without it, the beat-buffer paths fell to -195 ps.

2 Fixes
=======

The beats now enter a two-entry buffer (pst_stream_buffer) beside the pins.
Its ready is registered, and it reserves the output place of each header, so
the ingress works a full cycle away from the pins. The specification states
the buffer's two beats where it describes admission. The buffer's entries
first took their enable from the push, which loaded s_axis_tvalid with 260
enables (-47.3 ps); the free entry now takes the pins in every ready cycle
and only a push moves the write pointer.

Detailed routing then left three shorts between the two chain-state SRAMs,
which abutted; they now stand 1.08 um apart. One run stopped in global routing
after design repair on the routed estimates inserted 242,304 buffers round
channels it read as closed, so only timing repair runs there now.

3 Result
========

The top before and after the fixes is compared below.

=================================  ================  ================
Figure                             Before            After
=================================  ================  ================
global route WNS, SS, func         -120.0 ps         0.0 ps
global route TNS                   -9,210 ps         0 ps
hold, flow estimate                +20.9 ps          +0.7 ps (final)
router violations                  3                 1
=================================  ================  ================

4 Open
======

One short remains on M6 at a chain pin of gen_tile[15] (66.04, 39.55 um) and
is listed in signoff/pending. The figures above are the flow's, from
placement and global-route parasitics; the top has not been through a
sign-off timing run, and FF hold was not checked.
