.. ======================================================================
.. runs.rst : table of layout and sign-off runs
.. ======================================================================

=====================================
LEYTE-PST Runs
=====================================

1 Table
=======

The runs that decided something are listed below, in order. WNS, TNS and hold
are at SS in functional mode from the flow's own report, unless the stage says
sign-off. The last column names the run record that describes the run. Overflow is that of global routing, and DRC is the router's count
after detailed routing. A sign-off row gives the worst hold of every corner.
Run 15 passed every check but drc, which found one V0.M1.AUX.3 marker. A dash
marks a figure that the run did not reach or did not keep. The level
1500 is the grade at 1.5 GHz (pst_tile_1500, pst_top_split_1500), and eco
the derivative's SRAM clock-gating ECO (pst_top_split_eco), whose WNS and
hold in the ECO's stages come from the routed stage's own report at SS and
FF.

====  ========  =========================  ============  ==========  =========  ========  ========  ======  ===========  =================================
No.   Level     Change                     Stage         WNS (ps)    TNS (ps)   Hold      Overflow  DRC     Area (um2)   Record
====  ========  =========================  ============  ==========  =========  ========  ========  ======  ===========  =================================
1     tile      first full flow, 8 cells   final         +18.5       0          +30.4     0         0       1,726        Tile First Runs
2     tile      nine cells a tile          final         +17.8       0          +10.8     0         0       1,876        Tile First Runs
3     top       R90 SRAM pin trial         detail route  --          --         --        0         602     --           R6 Pin-Access Trial
4     top       first placement            placement     -44.1       -345       --        --        --      4,336        Top First-Route Run
5     top       first global route         global route  -109.9      -12,770    +1.9      0         --      --           Top First-Route Run
6     tile      M6 tracks in step with M4  final         +19.4       0          +10.5     0         0       1,976        Top First-Route Run
7     top       two-cycle reduce levels    global route  -120.0      -9,210     +20.9     0         --      --           Top First-Route Run
8     tile      clone per cell             final         +19.4       0          +10.5     0         0       1,976        Tile Fan-Out Run
9     top       input buffer at the pins   global route  -47.3       -596       +19.3     0         3       --           Top Input Buffer
10    top       chain-state SRAMs apart    global route  -46.3       --         +18.4     0         1       --           Top Input Buffer
11    top       entries off s_axis_tvalid  global route  stopped     --         --        yes       --      --           Top Input Buffer
12    top       no design repair at        final         0.0         0          +0.7      0         1       --           Top Input Buffer
                global route
13    top       hold margin 30 ps          final         0.0         0          +23.2     0         1       --           Top Layout Checks
14    top       repair at SS and FF,       sign-off      0.0         0          -3.4      0         0       --           Top Sign-Off Runs
                clock leaves, port regs    checks
15    tile      chain pins 0.216 um deep   sign-off      pass        0          pass      0         0       1,962        Tile Sign-Off Run
16    tile      signals on M2 to M6        sign-off      +27.7       0          +10.6     0         0       1,961        Tile Sign-Off Run
17    top       slow clock leaves split    sign-off      0.0         0          +9.6      0         0       --           Top Sign-Off Runs
                                           checks
18    top       on the tile of run 16      sign-off      -11.8       -11.8      +8.6      0         0       6,604        Top Sign-Off Runs
19    top       ECO stage, setup sizing    sign-off      -6.7        -6.7       +8.6      0         0       --           Top Sign-Off Runs
                                           checks
20    top       own tile clock branches,   sign-off      -20.2       -36.0      +12.8     0         0       --           Top Clock Structure
                trunk trimmed in the ECO   checks
21    top       input flops clocked late   sign-off      -9.6        -12.9      +2.3      0         0       --           Top Clock Structure
                (dropped)                  checks
22    top       hold margin 12 ps on the   sign-off      -18.6       -33.4      +9.9      0         0       --           Top Clock Structure
                tiles' own trunk           checks
23    top       balance at 3/4 of the      sign-off      -6.0        -6.0       +11.1     0         0       --           Top Clock Structure
                view, again after trim     checks
                (not carried)
24    top       run 22's clock with the    sign-off      0.0         0          +11.1     0         0       --           Top Clock Structure
                input buffer's fence       checks
25    top       M4 stubs on a turned SRAM  detail route  --          --         --        0         267     --           Top Outline Attempts
26    top       split bank, trial          detail route  --          --         --        0         0       --           Top Outline Attempts
27    top       split banks, die 81,630    final         0.0         0          +40.6     0         0       --           Top Outline Attempts
                um2 at 3.96:1
28    top       input buffer fenced, next  sign-off      0.0         0          +7.5      0         0       --           Top Input Path
                state from registers       checks
29    top       every input pin buffered   sign-off      0.0         0          +3.7      0         0       --           Top Input Path
                                           checks
30    tile      release build from a       sign-off      +27.7       0          +10.6     0         0       1,961        Release 1.0 Sign-Off
                clean checkout
31    top       release build from a       sign-off      0.0         0          +11.1     0         0       6,546        Release 1.0 Sign-Off
                clean checkout
32    top       split banks by bit slice,  route         0.0         0          +28.5     0         0       --           Derivative with Split
      split     copies fenced at the                                                                                        Window-Store Banks
                channels
33    top       write-buffer slices        route         -27.97      --         +17.9     0         0       --           Derivative with Split
      split     fenced too (not carried)                                                                                    Window-Store Banks
34    top       run 32's layout            sign-off      0.0         0          +9.5      0         0       6,607        Derivative with Split
      split                                                                                                                 Window-Store Banks
35    top       ECO: input hold buffers    flat timing   -5.83       -18.80     +7.7      0         0       --           Derivative with Split
      split     off above 45 ps                                                                                             Window-Store Banks
36    top       ECO: input hold buffers    flat timing   -6.07       -20.28     +7.7      0         0       6,607        Derivative with Split
      split     off above 25 ps                                                                                             Window-Store Banks
37    top       release 1.1 build from a   sign-off      0.0         0          +11.1     0         0       6,546        Release 1.1 Sign-Off
                clean checkout
38    top       release 1.1 build from a   sign-off      0.0         0          +9.5      0         0       6,607        Release 1.1 Sign-Off
      split     clean checkout
39    top       ECO balance on routed      flat timing   +7.34       0          +10.4     0         0       --           Derivative Clock Balance
      split     wires
40    top       one SRAM clock pin a leaf  sign-off      0.0         0          +8.1      0         0       6,650        Derivative Clock Balance
      split
41    top       release 1.2 build from a   sign-off      0.0         0          +11.1     0         0       6,546        Release 1.2 Sign-Off
                clean checkout
42    top       release 1.2 build from a   sign-off      0.0         0          +8.1      0         0       6,650        Release 1.2 Sign-Off
      split     clean checkout
43    tile      1.5 GHz grade, released    sign-off      +23.4       0          +8.1      0         0       1,962        Speed Grade 1.5 GHz
      1500      outline, RVT clock tree
44    tile      LVT clock tree             sign-off      +23.3       0          +10.1     0         0       1,952        Speed Grade 1.5 GHz
      1500
45    top       derivative's settings at   ECO           -49.95      -809.9     +2.5      --        --      --           Speed Grade 1.5 GHz
      1500      666.7 ps
46    top       SLVT in repair, reset      ECO           -0.64       -1.1       +10.5     --        --      --           Speed Grade 1.5 GHz
      1500      register at the west pins
47    top       M8 and M9 straps at 50/9   ECO           -0.75       -0.8       +8.7      --        --      --           Speed Grade 1.5 GHz
      1500      um
48    top       LVT register tree and      sign-off      0.0         0          +3.7      0         0       6,455        Speed Grade 1.5 GHz
      1500      stages
49    tile      release 1.3 build from a   sign-off      +27.7       0          +10.6     0         0       1,961        Release 1.3 Sign-Off
                clean checkout
50    tile      release 1.3 build from a   sign-off      +23.3       0          +10.1     0         0       1,952        Release 1.3 Sign-Off
      1500      clean checkout
51    top       release 1.3 build from a   sign-off      0.0         0          +11.1     0         0       6,546        Release 1.3 Sign-Off
                clean checkout
52    top       release 1.3 build from a   sign-off      0.0         0          +8.1      0         0       6,650        Release 1.3 Sign-Off
      split     clean checkout
53    top       release 1.3 build from a   sign-off      0.0         0          +3.7      0         0       6,455        Release 1.3 Sign-Off
      1500      clean checkout
54    top       ICGx8DC at every SRAM,     gate stage    stopped     --         --        --        --      --           SRAM Clock Gating ECO
      eco       10 um from its clock pin
55    top       ICGx5 at every SRAM        global route  -20.3       --         -34.0     --        --      --           SRAM Clock Gating ECO
      eco
56    top       widest gate that fits,     ECO route     0.0         0          +2.4      --        0       --           SRAM Clock Gating ECO
      eco       sized on estimates
57    top       parents, leaves, gates     ECO route     0.0         0          +3.3      --        0       6,670        SRAM Clock Gating ECO
      eco       sized on extracted wires
58    top       sign-off run, working      sign-off      0.0         0          +1.5      0         0       6,670        SRAM Clock Gating ECO
      eco       tree
59    top       gate on the leaf's own     global route  0.0         0          -17.1     --        --      --           SRAM Clock Gating ECO
      eco       net (clock tap)
60    top       gates sized within their   ECO route     0.0         0          +6.8      --        0       --           SRAM Clock Gating ECO
      eco       free sites, one pass
61    top       leaves and gates in two    ECO route     0.0         0          +6.8      --        0       6,670        SRAM Clock Gating ECO
      eco       passes (kept)
62    top       sign-off run of run 61,    sign-off      0.0         0          +6.1      0         0       6,670        SRAM Clock Gating ECO
      eco       with --record
63    tile      release 1.4 build from a   sign-off      +27.7       0          +10.6     0         0       1,961        Release 1.4 Sign-Off
                clean checkout
64    tile      release 1.4 build from a   sign-off      +23.3       0          +10.1     0         0       1,952        Release 1.4 Sign-Off
      1500      clean checkout
65    top       release 1.4 build from a   sign-off      0.0         0          +11.1     0         0       6,546        Release 1.4 Sign-Off
                clean checkout
66    top       release 1.4 build from a   sign-off      0.0         0          +8.1      0         0       6,650        Release 1.4 Sign-Off
      split     clean checkout
67    top       release 1.4 build from a   sign-off      0.0         0          +3.7      0         0       6,455        Release 1.4 Sign-Off
      1500      clean checkout
68    top       release 1.4 build from a   sign-off      0.0         0          +6.1      0         0       6,670        Release 1.4 Sign-Off
      eco       clean checkout
69    tile      second release 1.4 build,  sign-off      +27.7       0          +10.6     0         0       1,961        Release 1.4 Sign-Off
                lock compared
70    tile      second release 1.4 build,  sign-off      +23.3       0          +10.1     0         0       1,952        Release 1.4 Sign-Off
      1500      lock compared
71    top       second release 1.4 build,  sign-off      0.0         0          +11.1     0         0       6,546        Release 1.4 Sign-Off
                lock compared
72    top       second release 1.4 build,  sign-off      0.0         0          +8.1      0         0       6,650        Release 1.4 Sign-Off
      split     lock compared
73    top       second release 1.4 build,  sign-off      0.0         0          +3.7      0         0       6,455        Release 1.4 Sign-Off
      1500      lock compared
74    top       second release 1.4 build,  sign-off      0.0         0          +6.1      0         0       6,670        Release 1.4 Sign-Off
      eco       lock compared
75    top       valid, skid flag and       ECO stage     -23.5       --         --        --        --      --           Reset at the Output Valid
                place_free on the pin
75    top       the same                   ECO stage     -48.1       --         --        --        --      --           Reset at the Output Valid
      split
75    top       the same                   ECO stage     -19.3       --         --        --        --      --           Reset at the Output Valid
      1500
76    top       valid alone on the pin,    ECO stage     -30.4       --         --        --        --      --           Reset at the Output Valid
      1500      placed freely
77    top       valid in a fence band at   sign-off      -32.2       --         --        --        --      --           Reset at the Output Valid
      1500      the east edge, chain       slack
78    top       fence band 80 um west      ECO stage     -119.9      --         --        --        --      --           Reset at the Output Valid
      1500
79    top       valid placed 110 um west   ECO stage     -8.1        --         --        --        --      --           Reset at the Output Valid
      1500
80    top       60 um west, clock 24 ps    ECO stage     -6.5        --         --        --        --      --           Reset at the Output Valid
      1500      later
81    top       port copy of the valid     ECO stage     -20.0       --         --        --        --      --           Reset at the Output Valid
      1500
82    top       copy 150 um west           ECO stage     -15.4       --         --        --        --      --           Reset at the Output Valid
      1500
83    top       chain before repair        ECO stage     -6.5        --         --        --        --      --           Reset at the Output Valid
      1500
84    top       copy 110 um west, clock    sign-off      0.0         0          +5.5      --        --      --           Reset at the Output Valid
      1500      24 ps later (kept)         slack
85    top       copy 150 um west, clock    sign-off      0.0         0          -2.1      --        --      --           Reset at the Output Valid
      1500      24 ps later                slack
86    tile      release 1.5 build          sign-off      +27.7       0          +10.6     0         0       1,961        Release 1.5 Sign-Off
87    tile      release 1.5 build          sign-off      +23.3       0          +10.1     0         0       1,952        Release 1.5 Sign-Off
      1500
88    top       release 1.5 build,         sign-off      0.0         0          +9.5      --        0       6,535        Release 1.5 Sign-Off
                with --record
89    top       release 1.5 build,         sign-off      0.0         0          +2.7      --        0       6,605        Release 1.5 Sign-Off
      split     with --record
90    top       release 1.5 build,         sign-off      0.0         0          +5.5      --        0       6,408        Release 1.5 Sign-Off
      1500      with --record
91    top       release 1.5 build,         sign-off      0.0         0          +1.4      --        0       6,623        Release 1.5 Sign-Off
      eco       with --record
92    top       gates' own drivers,        ECO route     0.0         0          +1.5      --        0       --           SRAM Clock Gating ECO
      eco       clock nets on M4-M7
93    top       gates' own drivers, clock  ECO route     0.0         0          +4.1      --        0       --           SRAM Clock Gating ECO
      eco       nets on M5-M7 (kept)
94    top       drivers sized for both     ECO route     0.0         0          +0.4      --        0       --           SRAM Clock Gating ECO
      eco       budgets
95    top       drivers up to BUFx8, LVT   ECO route     0.0         0          +4.1      --        0       --           SRAM Clock Gating ECO
      eco       leaves
96    top       release 1.6 ECO, with      sign-off      0.0         0          +2.7      --        0       6,615        SRAM Clock Gating ECO
      eco       --record
====  ========  =========================  ============  ==========  =========  ========  ========  ======  ===========  =================================
