.. ======================================================================
.. reset_output_valid.rst : record of the output valid's reset path
.. ======================================================================

=============================================
Reset at the Output Valid
=============================================

1 Cause
=======

With the testbench of the specification's new copy, the reset run failed
on the released RTL: m_axis_tvalid was 1 in the second cycle of reset and
the record of well 22 (cycle 12747) and a readback (cycle 13084) were taken
as unexpected beats::

    ERROR cycle 12747: m_axis_tvalid is 1 in the second or later cycle of reset
    ERROR cycle 12747: unexpected output beat: tuser 0 record well 22 id 0x0022 class first ...
    ERROR cycle 13084: m_axis_tvalid is 1 in the second or later cycle of reset
    BENCH FAIL 4 errors

The egress cleared its output valid on the reset through the west
register, one edge late. The port's valid now takes the rst_n pin (Design
Plan, section 13), and the bench's 15 runs pass on pst_top and
pst_top_split. That makes one path from the west pin to the egress in a
cycle after the pin's 330 ps input delay, which the runs below closed.

2 Runs
======

The slacks are the flow's own at SS after the ECO stage unless marked
sign-off, where the sign-off command's slack check ran alone on the routed
build. Placement slacks use ideal clocks. "Valid" is the register that takes
the pin, "tready" the path from m_axis_tready to the egress's data
registers.

====  ==========================================  ===================================================
Run   Change                                      Result
====  ==========================================  ===================================================
75    valid, skid flag and place_free on the      pst_top -23.5 ps, derivative -48.1, grade -19.3,
      pin, released layout flow                   all on the pin's path; repair buffered it every
                                                  50 um with eight or nine stages of about 30 ps
76    valid alone on the pin (grade)              the placer took the valid to 248 um: pin's path
                                                  +61.2 ps placed, m_axis_tvalid -30.4 ps routed
77    valid in a 45 um fence band at the east     pst_top met; derivative: rst_west_n -39.3 ps
      edge, chain of four BUFx12f 150 um apart    behind the pin's buffer; grade -13.7 ps, sign-off
                                                  -32.2 ps, outputs +49.4 ps
78    rst_west_n fenced at the west pins; grade   derivative met, sign-off -4.8 ps (tready); grade:
      band 80 um west                             the band kept every other cell out, HPWL +22%,
                                                  -104.7 ps at the tree, -119.9 ps routed
79    band replaced by a placement, 30 um from    pst_top and derivative sign-off slack pass; grade:
      the edge (grade 110 um)                     pin's path +14.2 ps, tready -8.1 ps
80    grade 60 um, BUFx2 on the valid's clock     pin's path +5.2 ps, tready -6.5 ps, a hold buffer
      (+24.4 ps)                                  behind m_axis_tready that the valid's clock asked
81    port copy of the valid (RTL 1c2af04), 60    derivative: no rst_n load reached the copy within
      um (grade 110 um)                           three cells, since repair had buffered its input;
                                                  grade: copy -20.0 ps
82    grade, copy at 150 um                       copy -10.8 ps, tready -15.4 ps
83    chain built before repair_design            pst_top and derivative met; grade: copy -6.5 ps,
                                                  s_axis_tready -4.1 ps
84    grade, copy at 110 um with the BUFx2 on     copy +25.5 ps, tready +2.1 ps; sign-off slack and
      its clock                                   clocks pass, hold +5.5 ps
85    grade, copy at 150 um with the BUFx2        copy +10.5 ps, tready +7.4 ps; sign-off hold
                                                  -2.1 ps at FF (scan_in[2] to its lockup latch)
====  ==========================================  ===================================================

Run 84's settings were kept (commit 2a996dd). Rebuilt from the committed
files, every top's routed DEF was byte for byte that of runs 83 and 84
(pst_top dcab407b, derivative 1c9d0eb5, grade 4805e91e).

3 Path in the kept grade
========================

The pin's path of run 84 at SS, from the flow's timing on extracted wires:
four stages of the chain, one buffer that repair added on its last net,
and the copy's AND gate. The copy's clock arrives 441.8 ps early-derated
against the reference register's 493.1 ps late-derated::

    Fanout    Cap   Slew  Delay   Time   Description
                          330.0  823.1 ^ input external delay
         2    8.1   41.1   15.7  838.9 ^ rst_n (in)
         1   17.9   24.5   26.2  865.0 ^ rst_n_path_114626/Y (BUFx12f_ASAP7_75t_SL)
         1   19.3   25.9   35.6  900.6 ^ rst_n_path_214625/Y (BUFx12f_ASAP7_75t_SL)
         1   19.7   26.3   37.5  938.1 ^ rst_n_path_314624/Y (BUFx12f_ASAP7_75t_SL)
         1   10.5   18.2   38.4  976.5 ^ rst_n_path_414623/Y (BUFx12f_ASAP7_75t_SL)
         1   14.3   20.2   25.4 1001.9 ^ rebuffer15835/Y (BUFx12f_ASAP7_75t_SL)
         1    0.6   13.9   33.1 1035.0 ^ remap24988/Y (AND3x1_ASAP7_75t_SL)
                            1060.5   data required time
                              25.5   slack (MET)

The released grade, rebuilt from commit bdc693a for comparison (routed DEF
c3cbb066, as released), had the tready path at +19.9 ps with two buffer
levels after the enable gate, where run 80 had three and a hold buffer at
the pin. The port copy took the pin's path off the m_axis_tready net.

4 Not done
==========

Spacing and cell of the chain were set from the layer's resistance and
capacitance and not varied. No run tried the chain on M7 alone, since the
global route put it on M6 and M7 by itself.
