.. ======================================================================
.. interface.rst : ports, formats, registers and rules of LEYTE-PST
.. ======================================================================

=====================================
LEYTE-PST Interface Specification
=====================================

1 Overview
==========

LEYTE-PST (pst_top) receives subreads on a 128-bit AXI4-Stream and emits one
128-bit pass record per subread on a second stream. For each subread of a
well it aligns the new head and tail windows against the windows of the
previous subread of the same well, decides the orientation and the pass class,
and updates the well's chain state. Configuration packets share the input
stream and their readbacks share the output stream. Everything in this
document is what can be seen at the ports, and it is the reference for the
testbench and the reference model.

The block has one clock (clk) and one synchronous, active-low reset (rst_n).
All ports are sampled and driven on the rising edge of clk.

The array size is set by the parameter CELLS_PER_TILE (C) of pst_tile. The
array holds N = 16 x C cells, and this document writes N/2 for the band's half
width. The value in the delivered design is given in the plan. The
configuration register BAND reads N, so a test can be written for any C.

2 Top-Level Ports
=================

The ports of pst_top are listed below.

========================  =====  ========  ==========================================
Port                      Dir    Width     Function
========================  =====  ========  ==========================================
clk                       in     1         functional and scan clock
rst_n                     in     1         synchronous reset, active low
s_axis_tdata              in     128       subread and configuration beats
s_axis_tvalid             in     1         beat valid
s_axis_tready             out    1         beat accepted when high with tvalid
s_axis_tlast              in     1         last beat of a packet
s_axis_tuser              in     1         1 on the first beat marks a configuration packet
m_axis_tdata              out    128       pass records and readbacks
m_axis_tvalid             out    1         beat valid
m_axis_tready             in     1         beat taken when high with tvalid
m_axis_tlast              out    1         always 1 with tvalid (one beat a packet)
m_axis_tuser              out    1         1 for a readback, 0 for a pass record
scan_en                   in     1         scan shift enable, 0 in functional mode
scan_in                   in     4         scan chain inputs
scan_out                  out    4         scan chain outputs
========================  =====  ========  ==========================================

A beat is transferred in a cycle in which tvalid and tready are both high. The
block follows the AXI4-Stream rules: once m_axis_tvalid is high, m_axis_tdata,
m_axis_tuser and m_axis_tlast hold until the beat is taken. s_axis_tready
comes directly from a register.

3 Bases and Windows
===================

A base is 2 bits: A = 0, C = 1, G = 2, T = 3. The complement of base b is
3 - b (the bitwise inverse). A window is 128 bases, W[0] to W[127], carried in
two beats. Beat 0 holds W[0] to W[63] and beat 1 holds W[64] to W[127]; base
W[64 x k + m] of beat k lies in bits [2m+1:2m].

The reverse complement of a window is rc(W)[j] = comp(W[127 - j]).

4 Input Packets
===============

4.1 Subread packet
------------------

A subread packet has exactly five beats, with s_axis_tuser = 0 on the first
beat and s_axis_tlast = 1 on the fifth beat only.

====  ==================================================================
Beat  Content
====  ==================================================================
0     header (table below)
1     head window, bases 0 to 63
2     head window, bases 64 to 127
3     tail window, bases 0 to 63
4     tail window, bases 64 to 127 (tlast = 1)
====  ==================================================================

The header fields are listed below. Bits not listed are ignored.

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
[8:0]      well         well number, 0 to 511
[9]        first        1 marks the first subread of a new chain for the well
[31:16]    subread_id   returned unchanged in the pass record
=========  ===========  =========================================================

4.2 Configuration packet
------------------------

A configuration packet is one beat with s_axis_tuser = 1 and s_axis_tlast = 1.

=========  =========  ===============================================
Bits       Field      Meaning
=========  =========  ===============================================
[0]        write      1 writes the register, 0 reads it
[15:8]     address    register address (section 7)
[63:32]    data       write data
=========  =========  ===============================================

Bits not listed are ignored. Every configuration packet returns one readback
(section 5.2).

4.3 Malformed packets
---------------------

The tuser bit is read on the first beat of a packet only. A packet is
malformed in the cases below. A malformed packet writes nothing, leaves the
well-valid vector, the chain state and the configuration unchanged, returns no
record or readback, and increments ERROR_COUNT once.

* A subread packet whose tlast comes on beat 0 to 3. The packet ends there.
* A subread packet with tlast = 0 on beat 4. Every later beat up to and
  including the next beat with tlast = 1 belongs to the packet and is dropped.
* A configuration packet with tlast = 0 on its first beat. Every later beat up
  to and including the next beat with tlast = 1 is dropped.

5 Output Packets
================

Each output packet is a single beat with m_axis_tlast = 1. Records and
readbacks leave in exactly the order of their packets on s_axis.

5.1 Pass record (m_axis_tuser = 0)
----------------------------------

Every good subread packet returns exactly one pass record, a single beat with
m_axis_tuser = 0 and m_axis_tlast = 1. The fields are listed below. Bits
[15:13] and [127:116] are always 0.

===========  ===============  ======================  ============================================
Bits         Field            Encoding                Meaning
===========  ===============  ======================  ============================================
[8:0]        well             unsigned, 0 to 511      well number, from the header
[9]          reversed         1 bit                   1 when this subread reads the strand opposite
                                                      to the previous subread of the well
                                                      (S0 + S2 > S1 + S3, section 8.2)
[10]         strand           1 bit                   strand of this subread relative to the first
                                                      subread of its chain, 0 for the same strand
[12:11]      class            0 first, 1 full,        pass class (section 8.2)
                              2 partial, 3 none
[31:16]      subread_id       unsigned                from the header
[47:32]      passes           unsigned, saturates     full passes in the chain, after the update
                              at 65,535
[63:48]      subreads         unsigned, saturates     subreads in the chain after the update, this
                              at 65,535               one included
[79:64]      head_score       16-bit two's            H of the head alignment's end cell (A0 when
                              complement              reversed = 1, else A1)
[95:80]      tail_score       16-bit two's            H of the tail alignment's end cell (A2 when
                              complement              reversed = 1, else A3)
[103:96]     head_diagonal    8-bit two's             diagonal d = column - row of the head
                              complement, -N/2 to     alignment's end cell
                              N/2 - 1
[111:104]    tail_diagonal    as head_diagonal        diagonal of the tail alignment's end cell
[113:112]    head_move        0 diagonal,             move into the head alignment's end cell
                              1 insertion,            (section 6.2); 3 never occurs
                              2 deletion
[115:114]    tail_move        as head_move            move into the tail alignment's end cell
===========  ===============  ======================  ============================================

The end cell of an alignment follows from its diagonal (section 6.3): it is
(127 - d, 127) for d >= 0 and (127, 127 + d) for d < 0. With N = 144 the
diagonals run from -72 to 71. Every end cell lies on row or column 127, so a
score is the sum over a path that reaches the end of the query or of the
reference, and a pair of unrelated windows can score below 0, as in the
examples below.

What each class sets is listed below. "Old" is the well's chain state before
the record (section 8.3), and the chosen alignments are those of section 8.2.
The alignment fields are the scores, diagonals and moves.

==================  ===========  ====================  ====================  ====================
Field               first        full                  partial               none
==================  ===========  ====================  ====================  ====================
reversed            0            from the decision     from the decision     from the decision
strand              0            old strand XOR        old strand XOR        0
                                 reversed              reversed
passes              0            old passes + 1        old passes            0
subreads            1            old subreads + 1      old subreads + 1      1
alignment fields    0            chosen alignments     chosen alignments     chosen alignments
==================  ===========  ====================  ====================  ====================

A record of class none closes the chain. Its subread becomes the first of a
new chain, so passes, subreads and strand restart, while the alignment
fields still report the alignments that failed the thresholds. A first pass
is a record without alignment, because the well had no stored windows or the
header had first = 1, and every field from bit 64 up is 0.

5.1.1 Worked records
~~~~~~~~~~~~~~~~~~~~

The records below were produced by the reference model on typed-in windows,
with ``make record-examples`` (tb/pst_record_example.sv, run in the simulator).
The target stops with an error if a record leaves the class that its inputs
were chosen for. The model runs with N = 144 and the reset values of section
7 (match 2, mismatch 4, gap_open 4, gap_extend 2, FULL_THRESHOLD 160,
PARTIAL_THRESHOLD 40). The three subreads form one chain in well 163. Their
windows are listed below.

======  =======  ==========  =====  ==========================================================
Window  Subread  subread_id  first  Content
======  =======  ==========  =====  ==========================================================
H1      1        0x0301      1      unrelated bases
T1      1        0x0301      1      unrelated bases
H2      2        0x0302      0      rc(T1) from base 5, with its bases 40 and 90 substituted,
                                    and 5 unrelated bases at the end
T2      2        0x0302      0      3 unrelated bases, then rc(H1) without its base 60
H3      3        0x0303      0      rc(T2) from base 2, with one base inserted after the first
                                    70, and 1 unrelated base at the end
T3      3        0x0303      0      unrelated bases
======  =======  ==========  =====  ==========================================================

Their bases are given below, W[0] first, one line per beat (W[0] to
W[63], then W[64] to W[127]).

::

    H1  AGACTTTCAAAGATATGCTGGGTAGAGGTCGAGGTTATTATTTGTTACCAATTCTCATTGTGTT
        TCGGAACTTGCGTTTTAGGTATGTCTTAGTGACTCTAAATACCAAGGCAGTCCTCGATCCGTTC
    T1  CTAATAAGGAATGGTGATTCCCTGTCATACCAATCTACCCCCTGTTATGCGCGTTTGTCGTTAG
        ACCAATGTCAGCGCAGCGGCAGATCAAGCAGGAGGCGGAATGTAAACAGAAGGTATGCTTAGGT
    H2  AGCATACCTTCTGTTTACATTCCGCCTCCTGCTTGATCTGGCGCTGCGCTGACATTGGTCTAAC
        GACAAACGCGCATAACAGGGGGTAGACTGGTATGACAGGGAATCACCATTCCTTATTAGATAGG
    T2  GAGGAACGGATCGAGGACTGCCTTGGTATTTAGAGTCACTAAGACATACCTAAAACGCAAGTTC
        GAAACACAATGAGAATTGGTAACAAATAATAACCTCGACCTCTACCCAGCATATCTTTGAAAGT
    H3  TTTCAAAGATATGCTGGGTAGAGGTCGAGGTTATTATTTGTTACCAATTCTCATTGTGTTTCGA
        ACTTGCTGTTTTAGGTATGTCTTAGTGACTCTAAATACCAAGGCAGTCCTCGATCCGTTCCTCG
    T3  AGCAACAAACGGATCGTTTCTCCCATGCCAAGTTGGCACAGGGAACTACCTGCGGCGGTTTGCC
        TCTAGTACAGGGCAACGATTCAACTGGGACCGGGGCTCATTGCACGCCAAAGAGGCCCCAGTAA

The header beats are 0x030102A3, 0x030200A3 and 0x030300A3 (bits 127 to 32
are 0). Subread 1 is a first pass, and its record is
0x0000_0000_0000_0000_0001_0000_0301_00A3: well 163, class first, passes 0,
subreads 1, and 0 from bit 64 up. The chain state of well 163 is then passes 0,
subreads 1 and strand 0.

**Full pass (subread 0x0302).** The results of the four alignments are listed
below.

=========  =====  ========  ====  ==========
Alignment  Score  Diagonal  Move  End cell
=========  =====  ========  ====  ==========
A0         234    5         0     (122, 127)
A1         -32    -66       0     (127, 61)
A2         246    -2        0     (127, 125)
A3         -26    -70       0     (127, 57)
=========  =====  ========  ====  ==========

A0 follows diagonal 5 over 123 bases, two of them substituted
(2 x 123 - 2 x 6 = 234). A2 starts on diagonal -3 and moves to -2 at the
missing base, one deletion (2 x 125 - 4 = 246). S0 + S2 = 480 is greater than
S1 + S3 = -58, so reversed = 1 and the head and tail alignments are A0 and
A2. Both scores reach FULL_THRESHOLD, so the class is full. The record is
listed below.

===========  ===============  ========  ==========
Bits         Field            Value     Bits (hex)
===========  ===============  ========  ==========
[8:0]        well             163       0A3
[9]          reversed         1         1
[10]         strand           1         1
[12:11]      class            full      1
[31:16]      subread_id       0x0302    0302
[47:32]      passes           1         0001
[63:48]      subreads         2         0002
[79:64]      head_score       234       00EA
[95:80]      tail_score       246       00F6
[103:96]     head_diagonal    5         05
[111:104]    tail_diagonal    -2        FE
[113:112]    head_move        diagonal  0
[115:114]    tail_move        diagonal  0
===========  ===============  ========  ==========

m_axis_tdata = 0x0000_FE05_00F6_00EA_0002_0001_0302_0EA3.

**Partial pass (subread 0x0303).** The results of the four alignments are
listed below.

=========  =====  ========  ====  ==========
Alignment  Score  Diagonal  Move  End cell
=========  =====  ========  ====  ==========
A0         248    1         0     (126, 127)
A1         -32    70        0     (57, 127)
A2         -42    63        0     (64, 127)
A3         -44    58        0     (69, 127)
=========  =====  ========  ====  ==========

A0 runs on diagonal 2 for 70 bases and on diagonal 1 after the inserted base
(2 x 126 - 4 = 248). S0 + S2 = 206 is greater than S1 + S3 = -76, so
reversed = 1 again and strand returns to 0 (1 XOR 1): subread 3 reads the
strand of subread 1. The head score reaches FULL_THRESHOLD and the tail score
does not reach PARTIAL_THRESHOLD, so the class is partial. passes stays 1 and
subreads becomes 3. The record is listed below.

===========  ===============  ========  ==========
Bits         Field            Value     Bits (hex)
===========  ===============  ========  ==========
[8:0]        well             163       0A3
[9]          reversed         1         1
[10]         strand           0         0
[12:11]      class            partial   2
[31:16]      subread_id       0x0303    0303
[47:32]      passes           1         0001
[63:48]      subreads         3         0003
[79:64]      head_score       248       00F8
[95:80]      tail_score       -42       FFD6
[103:96]     head_diagonal    1         01
[111:104]    tail_diagonal    63        3F
[113:112]    head_move        diagonal  0
[115:114]    tail_move        diagonal  0
===========  ===============  ========  ==========

m_axis_tdata = 0x0000_3F01_FFD6_00F8_0003_0001_0303_12A3.

5.2 Readback (m_axis_tuser = 1)
-------------------------------

===========  =========  =====================================================
Bits         Field      Meaning
===========  =========  =====================================================
[0]          write      copied from the request
[1]          error      1 for an unknown address, or a write to a read-only one
[15:8]       address    copied from the request
[63:32]      data       register value after the request (0 when error = 1)
===========  =========  =====================================================

Bits not listed are 0.

6 Alignment
===========

6.1 The four alignments
-----------------------

Let Hn and Tn be the new head and tail windows, and Hp and Tp the windows of
the previous subread of the same well, as stored by that subread's packet.

=========  ==============  ==================
Alignment  Query (rows i)  Reference (cols j)
=========  ==============  ==================
A0         Hn              rc(Tp)
A1         Hn              Hp
A2         Tn              rc(Hp)
A3         Tn              Tp
=========  ==============  ==================

6.2 Banded semi-global recurrence
---------------------------------

Each alignment fills the cells (i, j), 0 <= i, j <= 127, whose diagonal
d = j - i lies in the band -N/2 <= d <= N/2 - 1. All arithmetic is 16-bit two's
complement with saturation to [-32768, 32767]; MIN is -32768. sat() below is
the saturating sum or difference. The score of a base pair is s = +match if
q[i] = r[j] and s = -mismatch otherwise.

    E(i,j) = max( sat(H(i,j-1) - gap_open), sat(E(i,j-1) - gap_extend) )

    F(i,j) = max( sat(H(i-1,j) - gap_open), sat(F(i-1,j) - gap_extend) )

    D(i,j) = sat( H(i-1,j-1) + s )

    H(i,j) = max( D(i,j), F(i,j), E(i,j) )

The values outside the computed cells are listed below, in order of
precedence.

=================================  =======  =======  =======
Neighbour                          H        E        F
=================================  =======  =======  =======
row -1, (i = -1)                   0        --       MIN
column -1, (j = -1)                0        MIN      --
outside the band                   MIN      MIN      MIN
=================================  =======  =======  =======

The diagonal neighbour (i-1, j-1) is either a computed cell or on row or
column -1, where H is 0. A gap of length L therefore costs gap_open +
(L - 1) x gap_extend.

The move into a cell is 0 (diagonal) when H = D, else 1 (insertion, a query
base against a gap) when H = F, else 2 (deletion, a reference base against a
gap). Ties in the maximum resolve in that order.

6.3 End cell and result
-----------------------

The end cells are the computed cells on row 127 or column 127. Each diagonal
has exactly one: (127 - d, 127) for d >= 0 and (127, 127 + d) for d < 0. The
result of an alignment is the end cell with the highest H. Among equal scores
the lower move code wins, then the lower column, then the lower row. The
result gives the score, the move into that cell and its diagonal d.

7 Configuration Registers
=========================

The registers are listed below. Each is 32 bits wide; unlisted bits read 0 and
ignore writes.

=======  ==================  ====  ==========================================  =============
Address  Name                Type  Fields                                      Reset
=======  ==================  ====  ==========================================  =============
0x00     SCORING             RW    [3:0] match, [7:4] mismatch,                0x0000_2442
                                   [11:8] gap_open, [15:12] gap_extend
0x01     FULL_THRESHOLD      RW    [15:0] signed threshold for a full end      0x0000_00A0
0x02     PARTIAL_THRESHOLD   RW    [15:0] signed threshold for a partial end   0x0000_0028
0x03     SUBREAD_COUNT       RO    [31:0] good subread packets ahead of        0
                                   this request
0x04     ERROR_COUNT         RO    [31:0] malformed packets ahead of this      0
                                   request
0x05     BAND                RO    [7:0] N, the number of array cells          N
=======  ==================  ====  ==========================================  =============

The reset scoring values are match 2, mismatch 4, gap_open 4 and gap_extend 2.
Both counters wrap at 2^32 and count in packet order, so a readback shows
exactly the packets that precede its request on s_axis.

A write applies to every subread packet that follows it on s_axis and to no
earlier one. The block achieves this by holding the request until every
earlier subread has been launched, and by giving each batch its own copy of
the scoring values and thresholds at launch.

8 Decision and Chain State
==========================

8.1 Need for alignment
----------------------

A 512-bit well-valid vector records which wells have stored windows. A good
subread packet is a first pass if its header has first = 1 or its well's valid
bit is 0. Otherwise it is aligned against the stored windows. Either way its
windows are stored and its well's valid bit is set.

8.2 Orientation and class
-------------------------

From the results S0 to S3 of A0 to A3 the decision is made as follows.

* reversed = 1 when S0 + S2 > S1 + S3, compared as 17-bit sums. A tie gives
  reversed = 0.
* The head alignment is A0 and the tail alignment A2 when reversed = 1, and
  A1 and A3 otherwise.
* The class is full (1) when both chosen scores are at least FULL_THRESHOLD,
  else partial (2) when at least one is at least PARTIAL_THRESHOLD, else
  none (3).

8.3 Chain state
---------------

Each well has a 64-bit chain state, with the fields below.

========  ===============  ============================================
Bits      Field            Meaning
========  ===============  ============================================
[15:0]    passes           full passes since the chain started
[31:16]   subreads         subreads in the chain, saturating at 65535
[32]      strand           strand of the latest subread
[40:33]   head_offset      head diagonal of the latest aligned subread
[48:41]   tail_offset      tail diagonal of the latest aligned subread
========  ===============  ============================================

The update for each class is listed below. passes also saturates at 65535.

==========  =======================================================================
Class       New chain state
==========  =======================================================================
first       passes 0, subreads 1, strand 0, offsets 0
none        passes 0, subreads 1, strand 0, offsets 0 (the chain starts again)
full        passes + 1, subreads + 1, strand XOR reversed, offsets from this record
partial     passes, subreads + 1, strand XOR reversed, offsets from this record
==========  =======================================================================

The record carries the state after the update. Decisions read and write the
chain state in record order, so every decision sees the update of every
earlier record of its well.

9 Ordering, Admission and Shared Resources
==========================================

9.1 Order of outputs
--------------------

Before the header of any packet is accepted at the pins, the block reserves
that packet's place in the output order. s_axis_tready stays low for a header
while all eight places are taken. A place is freed when its beat leaves on m_axis, or when the packet
turns out malformed. No record or readback is ever dropped, and outputs never
overtake each other.

9.2 Admission
-------------

A subread that needs the array is admitted (its first window beat accepted)
only when all of the following hold.

* No earlier subread is still waiting to launch.
* The array is idle, or the running batch is within 128 cycles of its last
  step.
* Fewer than two batches are running or holding results that the decision has
  not taken.

While an admission waits, the two-beat input buffer at the pins takes at most
two further beats, and s_axis_tready is then low. A configuration request
waits in the same way until no subread is waiting to launch. A first-pass
subread is admitted at once: it waits for none of the conditions above, only
for the packets ahead of it. A subread whose header calls for alignment waits
for admission even when a later beat shows it malformed.

9.3 Resources where requests meet
---------------------------------

The outcome wherever two requests can meet on one resource is listed below.

==================  =======================================================================
Resource            Outcome
==================  =======================================================================
window store        A packet's windows are written in the cycle after its last beat, and
                    s_axis may still take beats in that cycle, into the input buffer at
                    the pins. The next packet's read therefore always returns the words
                    of every earlier packet, including the one just before it for the
                    same well.
well-valid vector   Set in the same cycle as the store write, so the next header sees it.
chain state         Read and written only by the decision, one record at a time in
                    record order.
output places       Reserved in packet order and drained in packet order.
configuration       A write is ordered against subreads as section 7 states. A read
                    returns the value after every earlier write.
==================  =======================================================================

10 Timing of the Streams
========================

With m_axis_tready always high and no backpressure, the following hold.

* A sustained stream of subreads that all need the array is taken at one
  subread per 1,024 cycles.
* The latency from the last beat of a subread packet to its record on m_axis
  is at most 1,250 cycles, back-to-back packets included.
* A first-pass subread or configuration request with no earlier output still
  owed returns its output within 40 cycles of its last beat.

The testbench reports two figures, defined below.

========================  ====================================================================
Figure                    Definition
========================  ====================================================================
cycles_per_subread        In the workload run, the cycles between the records of the first
                          and the last aligned subread, divided by the number of aligned
                          subreads less one, rounded up.
latency_cycles            In the latency run, the largest number of cycles over every
                          subread from the transfer of its last beat to the transfer of its
                          record, with m_axis_tready always high.
========================  ====================================================================

11 Reset
========

rst_n must be held low for at least 8 consecutive cycles. Reset drops every
packet in flight, with its reserved output place, clears the well-valid vector,
sets every configuration register and counter to its reset value and empties
the array. The stored windows and chain states are kept but cannot be read,
because every well is then a first pass. s_axis_tready is low from the second
cycle in which rst_n is low, and is high again by the 16th rising edge that
samples rst_n high. A beat taken at the first edge that samples rst_n low is
dropped with its packet. m_axis_tvalid is low from the second cycle of reset until
the first record after it. A beat still valid in the first cycle holds as
section 2 states and may be taken at the first edge that samples rst_n low.

12 Scan
=======

In functional mode scan_en is 0 and scan_in is ignored. With scan_en = 1 every
register of the block shifts along one of the top's four chains, from
scan_in[k] to scan_out[k], at up to 200 MHz. ASAP7's scan flip-flop has an
inverting output, so the data of a chain may leave inverted; the chain map is
given with the netlist.

13 Clock and Speed Grades
=========================

The block is delivered in the configurations below. The speed grade is the
split-bank derivative timed at a shorter period. Its function, its cycle
budgets (section 10), its reset (section 11), its scan (section 12) and its
port delays are those of the derivative, and every cycle figure of this
document holds for it unchanged.

=====================  ==================================  ===========  ============
Configuration          Build                               clk          Period
=====================  ==================================  ===========  ============
release 1.0            pst_top, ten SRAMs                  1.35 GHz     740.7 ps
derivative             pst_top_split, split window store   1.35 GHz     740.7 ps
speed grade            pst_top_split_1500, as derivative   1.5 GHz      666.7 ps
=====================  ==================================  ===========  ============

The port delays are given in absolute terms, because the neighbours'
clock-to-output time and wires do not shrink with this block's period. They
count from the mean clock arrival at the block's registers and are listed
below. At 1.5 GHz an s_axis input therefore leaves about 315 ps to its
capturing register, and an m_axis input or output about 275 ps.

=====================================  ============  ============
Ports                                  Input delay   Output delay
=====================================  ============  ============
s_axis_*                               330 ps        330 ps
rst_n                                  330 ps
m_axis_*                               370 ps        370 ps
=====================================  ============  ============

Scan shifts at up to 200 MHz in every configuration.

14 SRAM Clock Gating (release 1.4)
==================================

The configuration pst_top_split_eco is the derivative with the clock of
each SRAM gated by that SRAM's own chip enable. Nothing changes at the
ports. Their names, widths, directions and delays, the reset, the scan
chains' ports and every cycle figure of this document are those of the
derivative, and the locked testbench passes on it unchanged.

=====================  ==================================  ===========  ============
Configuration          Build                               clk          Period
=====================  ==================================  ===========  ============
SRAM clock gating      pst_top_split_eco, as derivative    1.35 GHz     740.7 ps
=====================  ==================================  ===========  ============

An SRAM's clock runs only in the cycles in which its chip enable is
asserted. The SRAM view holds rd_out while ce_in is low and writes
nothing, so the edges that the gate removes change no read data and no
stored word. The gate's test enable is held low, so in shift mode
(scan_en = 1) an SRAM is clocked only when the logic enables it, as in the
derivative.
