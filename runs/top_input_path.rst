.. ======================================================================
.. top_input_path.rst : s_axis_tvalid to in_ready closed at its cause
.. ======================================================================

=====================================
Top Input Path
=====================================

1 Failure
=========

The top's sign-off run C missed setup at SS on one path, and flat timing of
the same layout on the same path::

    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: u_stream_buffer.in_ready$_SDFF_PP0_
      0.9516 v s_axis_tvalid (in)
      1.1338 v rebuffer11549/Y (BUFx12f_ASAP7_75t_L)      six buffers, 182 ps
      1.2512 ^ u_stream_buffer.in_ready$_SDFF_PP0_/D      five gates, 117 ps
     -0.0067   slack (VIOLATED)

Two causes were read from the report and the placed DEF. The input buffer
(pst_stream_buffer), which the Design Plan places beside the west pins, had
been spread by the placer over the strip from x = 60 to 253 um, so its
ready register stood at x = 244.6 um, east of the window store, and the
pin's wire crossed the store through six buffers. Behind the last buffer,
the next ready was computed after the push (count, header flag and the
4-bit place count, then their compares), five gates deep.

2 Fixes
=======

The fixes are listed below.

=================================  ============================================================
Fix                                Where
=================================  ============================================================
next state of count, header flag,  rtl/pst_stream_buffer.sv: both outcomes of a push are
place count and ready              computed from registered state, and s_axis_tvalid and
                                   s_axis_tlast only select between them at the registers
input buffer fenced                flow/top/place.tcl: an inclusive region 24 um wide beside
                                   the west pins over the strip's height, west of the window
                                   store (settings(stream_fence_width))
every input pin buffered           flow/top/place.tcl: buffer_ports on the inputs, one
                                   BUFx4 beside each pin
=================================  ============================================================

The RTL change keeps the next-state function of every register, so the bench
and both equivalence proofs are unchanged in what they compare. It was made
after the RTL freeze, with this report as its reason (Design Plan,
section 9). The port buffers were added after the first run with the fence,
whose electrical check failed because six data pins then met flop inputs
with no buffer between::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
      s_axis_tdata[110], s_axis_tdata[59], s_axis_tdata[66], ...

3 Results
=========

Each layout below was judged by ``signoff run signoff/pst_top.toml --only
slack,clocks,electrical -j 5`` on a copy of its routed database. Run 24 is
the same fixes on the new clock structure (record "Top Clock Structure",
section 5), judged whole as top sign-off run D.

=================================  ==============  ==============  ==============  ==============
Figure                             Run 19 (C)      fence, RTL      with port       run 24 (D)
                                                                   buffers
=================================  ==============  ==============  ==============  ==============
setup, func, SS                    -6.7 ps         0.0 ps          0.0 ps          0.0 ps
hold, func, FF                     +8.6 ps         +7.5 ps         +3.7 ps         +11.1 ps
port skew                          32.4 ps         pass            pass            24.2 ps
electrical                         pass            port_buffers    pass            pass
flat timing, func SS               -11.6 ps        --              0.00, 6 passed  0.00, 6 passed
=================================  ==============  ==============  ==============  ==============

With the port buffers and the old clock tree, the flat timing showed the
worst hold at FF on m_axis_tready into the egress (+1.91 ps). The new clock
structure took it to +11.11 ps.

4 Open
======

The m_axis_tready input still drives the enable of the 129 output data
registers through a buffer tree. It meets setup and hold at every corner
and was left as it is. The fence holds only the input buffer's own cells,
and a later change that moves logic into it would need the fence's width
checked again.
