==========================================
Turnstone-DVE Video Segment Encoder
==========================================

1 Design
========

Turnstone-DVE encodes DV video segments for a camcorder and tape-recorder
codec. A segment is five shuffled 4:1:1 macroblocks of six 8x8 blocks each
(30 blocks, 1,920 samples). It leaves the block as five 77-byte payloads,
one per macroblock. The encoder is feedforward: every segment is transformed,
its code size is measured under all 16 quantization numbers (QNO), and the
segment is then coded with the finest numbers that fit its fixed payload.

The block is hardened as one flat level, top module ``dve``, on IHP SG13G2.
The core clock ``clk`` has two speed grades, 135 MHz (7.407 ns) and
115 MHz (8.695 ns). The block is built at the grade held in
``design.json``, which is 135 MHz unless ``make GRADE=115`` selects the
other. The APB registers run on ``pclk`` (50 MHz), which is asynchronous
to ``clk``. The parameter ``LANES`` sets the number of trial lanes
(planned 8, accepted 6 to 16).

Everything in this document is bit exact. The reference model in
``model/`` implements it, and its tables are generated into
``doc/spec_tables.rst`` by ``model/dve_tables.py``.

2 Data Flow and Performance
===========================

2.1 Stages
----------

The stages below run in order for each segment and are decoupled by two
buffers each, so that up to six segments are in flight, one in each
buffer. P = ceil(16 /
``LANES``) is the number of trial passes.

.. list-table:: Stages of one segment
   :header-rows: 1

   * - Stage
     - Unit
     - Reads
     - Writes
     - Cycles per segment
   * - Input
     - ``dve_in``
     - ``mb_`` stream
     - input buffer
     - 480 beats at least
   * - Transform
     - ``dve_transform`` (``dve_motion``, ``dve_dct``, ``dve_class``)
     - input buffer
     - coefficient buffer
     - 1,920 + about 130
   * - Trial
     - ``dve_trial`` (``dve_lane`` x ``LANES``, ``dve_bitcount``)
     - coefficient buffer
     - bit-count file
     - P x 1,920 + about 60
   * - Select
     - ``dve_select``
     - bit-count file
     - QNO entry
     - at most 100
   * - Pack
     - ``dve_pack``
     - coefficient buffer
     - segment buffer
     - about 1,920 + spill
   * - Output
     - ``dve_out``
     - segment buffer
     - ``dif_`` stream
     - 100 beats at least

Segments pass every stage in arrival order, and the k-th segment of a stage
uses buffer k mod 2 of that stage's pair.

2.2 Interlocks
--------------

Each buffer has exactly one owner at a time, so no two units ever access
one SRAM in the same cycle.

* An input buffer is written by the input and then read by the transform.
  It is free again when the transform has read its last word.
* A coefficient buffer is written by the transform, read P times by the
  trial and once by pack pass 1. It is free again when pack pass 1 has read
  its last word.
* A segment buffer is written and read by the packer, and then read by the
  output. It is free again when the output has read its last word.
* The bit-count file holds one segment. The trial of segment n+1 starts only
  after the selector has registered the QNOs of segment n. No lane writes
  the file while the selector reads it.
* The selector keeps two result entries, one for each coefficient buffer.
  The packer latches the entry of its coefficient buffer when pass 1 starts.
  An entry is written again only by the trial of the next segment in the
  same coefficient buffer, which cannot start before that buffer is free.

2.3 Throughput and Latency
--------------------------

The trial stage limits the rate. It takes P x 1,920 cycles plus its start
and the selection, about 3,960 cycles at 8 lanes. The design figure is one
segment per 4,200 cycles at 8 lanes. The requirement is one segment per
7,100 cycles (two 525/60 streams), which 6 lanes also meet. The rate is
measured in a sustained run of eight segments as the mean spacing of
segment ends at the output, with the input at full rate and ``dif_ready``
held high.

The latency from the last input beat of a segment to its first output word,
with the pipeline empty and no stall, must be at most 9,000 + 1,920 x
max(P - 2, 0) cycles.

3 Input Stream
==============

3.1 Beats and Samples
---------------------

A segment is exactly 480 beats on ``mb_data``. A beat is transferred in a
cycle in which ``mb_valid`` and ``mb_ready`` are both high. Each beat holds
four 8-bit samples, sample 0 in bits 7:0 and sample 3 in bits 31:24. The
segment carries macroblocks 0 to 4 in order, each as blocks Y0, Y1, Y2, Y3,
Cr and Cb, and each block as 64 samples in raster order (row 0 columns 0 to
7 first). Block k = 6m + b (macroblock m, block b) therefore occupies beats
16k + 1 to 16k + 16, counting beats from 1.

3.2 Framing
-----------

``mb_last`` marks beat 480. The input counts accepted beats from 1 at the
start of each segment.

.. list-table:: Framing outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - ``mb_last`` with beat 480
     - The segment is complete and goes to the transform.
   * - ``mb_last`` with beat 1 to 479
     - The beats so far are discarded. The next beat is beat 1.
   * - Beat 480 without ``mb_last``
     - The beats so far are discarded, and so are all beats up to and
       including the next beat with ``mb_last``. The beat after that is
       beat 1.

Each discard sets the sticky framing flag and adds one to the dropped
segment count (section 11). A discard is counted at the beat that begins
it: the beat with ``mb_last`` in the second case, beat 480 in the third.
During a discard the input accepts and drops beats.

3.3 Ready
---------

``mb_ready`` is high only when all of the following hold:

* the core is out of reset and has taken a configuration since its reset
  ended (section 12),
* an input buffer is assigned to the input, or a discard is in progress,
* the core's dropped accumulator (section 11.4) is below 15. Drops in an
  open status transfer are not counted.

An input buffer is assigned to the input when the buffer in turn is free.
``mb_ready`` may fall between two beats of a segment only for the last
condition.

4 Transform
===========

4.1 Overview
------------

The transform reads a block from the input buffer, picks its DCT mode,
computes the 2-D DCT in two passes with 12-bit constants, weights the AC
coefficients and writes all 64 coefficients, in scan order and as 10-bit
two's-complement numbers, into the coefficient buffer. It takes one sample
per cycle on average. All divisions below are arithmetic right shifts
(rounding toward minus infinity), so ``(x + 2^(n-1)) >> n`` rounds half up.

4.2 Level Shift
---------------

Each sample s (0 to 255) enters as ``f[y][x] = s - 128``, where y is the row
and x the column of the block.

4.3 Motion Detection and DCT Mode
---------------------------------

For each block the motion detector forms the frame and field sums of
absolute line differences::

   frame = sum over y = 0..6, x = 0..7 of |f[y][x] - f[y+1][x]|
   field = sum over y = 0..5, x = 0..7 of |f[y][x] - f[y+2][x]|

The block uses the 2-4-8 mode (mode 1) when ``frame > field +
MOTION_THRESHOLD``, and the 8-8 mode (mode 0) otherwise. The field
``DCT_FORCE`` of the control register can force either mode (section 11).
``frame`` is at most 14,280 and ``field`` at most 12,240.

4.4 Row Pass
------------

For every row y and frequency u::

   R[y][u] = (sum over x = 0..7 of K8[u][x] * f[y][x] + 2048) >> 12

K8 is listed in the tables (section 16). ``K8[u][x] = round(4096 * c(u)/2 *
cos((2x+1) u pi / 16))`` with c(0) = 1/sqrt(2) and c(u) = 1 otherwise. R
lies within -362 to 361.

4.5 Column Pass
---------------

For every frequency pair (v, u)::

   F[v][u] = (sum over y = 0..7 of C[v][y] * R[y][u] + 2048) >> 12

In mode 0, C = K8. In mode 1, C is built from the four-point constants
``K4[v][y] = round(4096 * c(v)/2 * cos((2y+1) v pi / 8))``::

   C[v][y] = K4[v][y >> 1]                       for v = 0..3
   C[v][y] = K4[v-4][y >> 1] * (1 - 2 (y & 1))   for v = 4..7

so that rows 0 to 3 of F hold the DCT of the sum of the two fields and rows
4 to 7 the DCT of their difference. F lies within -1,024 to 1,023.

4.6 Weighting
-------------

The DC coefficient is kept as ``DC = (F[0][0] + 2) >> 2``, which lies within
-256 to 254. Every AC coefficient is weighted::

   A[v][u] = (F[v][u] * W[v][u] + 2048) >> 12

with W88 in mode 0 and W248 in mode 1 (section 16). The weights are
``round(4096 * w(u) * w(v) / 2)`` in mode 0 and ``round(4096 * w(u) *
w(2 (v mod 4)) / 2)`` in mode 1, with the DV weights w(0) = 1, w(1) = CS4 /
(4 CS7 CS2), w(2) = CS4 / (2 CS6), w(3) = 1 / (2 CS5), w(4) = 7/8, w(5) =
CS4 / CS3, w(6) = CS4 / CS2 and w(7) = CS4 / CS1, where CSi = cos(i pi / 16)
(IEC 61834-2, Recording of DV consumer digital VCRs, the weighting of DCT
coefficients). A lies within -454 to 454 in mode 0 and -510 to 510 in
mode 1, because R[y][0] lies within -362 to 359, so it fits ten bits.

4.7 Scan Order
--------------

Position 0 of the scan is the DC coefficient. Positions 1 to 63 follow the
zigzag order in mode 0. In mode 1 they follow the 2-4-8 scan of IEC
61834-2 (the scan of the 2-4-8 DCT mode): each place of a scan over the
4 x 8 half block (v mod 4, u) gives its sum coefficient (row v mod 4) and
then its difference coefficient (row 4 + v mod 4), so that positions 0 to
5 hold raster indices 0, 32, 1, 33, 8 and 40. Both orders are listed in
section 16.

4.8 Coefficient Buffer Format
-----------------------------

Block k of a segment occupies words 16k to 16k + 10 of a coefficient buffer.
The coefficient at scan position i is stored in word ``16k + i div 6``,
bits ``10 (i mod 6) + 9`` to ``10 (i mod 6)``, as a 10-bit two's-complement
number (the DC value is sign-extended). Word 16k also holds the side data of
the block in bits 63:60:

.. list-table:: Side data in bits 63:60 of word 16k
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:61
     - class (section 5)
   * - 60
     - DCT mode (1 = 2-4-8)

Bits 63:60 of the other words and bits 59:40 of word 16k + 10 are written
as zero.

5 Classification
================

The activity of a block is the sum of the magnitudes of its 63 weighted AC
coefficients (at most 32,193). The class is 0 when the activity is below
``CLASS_THRESHOLD_1``, 1 when below ``CLASS_THRESHOLD_2``, 2 when below
``CLASS_THRESHOLD_3`` and 3 otherwise, comparing in that order whatever
the values. A block with any ``|A|`` above 255 is
class 3 whatever the thresholds, because the codes carry amplitudes of at
most 255 and class 3 halves every amplitude.

6 Quantization and Codes
========================

6.1 Quantization
----------------

Under quantization number q (0 coarsest, 15 finest) the AC coefficient at
scan position i (1 to 63) of a block of class c is coded with the amplitude::

   a = |A| >> (QUANT_SHIFT[q + OFFSET[c]][area(i)] + (1 if c = 3 else 0))

and the sign of A. ``OFFSET`` = {6, 3, 0, 1} for classes 0 to 3. The area
is 0 for positions 1 to 5, 1 for 6 to 20, 2 for 21 to 42 and 3 for 43 to 63.
``QUANT_SHIFT`` is typed in from IEC 61834-2 (the quantization step table)
and listed in section 16. The DC coefficient is not quantized.

6.2 Codes
---------

The quantized AC coefficients of a block are coded in scan order as pairs
of a zero run (0 to 62 zeros before a non-zero amplitude) and an amplitude
(1 to 255). A pair is coded as:

1. the code of (run, amplitude) from the run and amplitude table, then its
   sign bit, when the table holds the pair,
2. else, for run 0, ``1111111``, the amplitude in eight bits and the sign
   bit (16 bits),
3. else the zero-run code for run zeros, followed by the code of
   (0, amplitude) by rule 1 or 2.

The sign bit is 1 for a negative coefficient. Zeros after the last non-zero
amplitude are not coded. Every block ends with the end-of-block code
``0110``. The code tables are typed in from IEC 61834-2 (the variable length
code table) and listed in section 16. Codes are written most significant bit
first. A pair takes 3 to 29 bits.

6.3 Code Length
---------------

``len(block, q)`` is the sum of the lengths of the pair codes of the block
under q, plus 4 for the end-of-block code. The length function of the trial
lanes and the coder of the packer are one definition (``dve_vlc``).

7 Trial and Bit-Count File
==========================

7.1 Lanes
---------

The trial reads the coefficient buffer of a segment P times in block order
and broadcasts one coefficient per cycle, scan positions 0 to 63 of blocks
0 to 29, to every lane. Lane l in pass p measures QNO ``q = p * LANES + l``
when q is below 16 and is idle otherwise.

7.2 Bit-Count File
------------------

The file holds ``count[m][q]`` for macroblocks m = 0 to 4 and q = 0 to 15,
12 bits each. After the trial of a segment::

   count[m][q] = min(4095, sum over b = 0..5 of len(block 6m+b, q))

Each lane adds the length of every pair it codes and the 4 bits of every
end-of-block code to the count of its macroblock and QNO, with a
single-cycle read-modify-write that saturates at 4,095. The first write of
a count in a segment, made in block 6m, replaces the old value instead of
adding to it. Every block ends with an end-of-block code, so every count is
written in every segment.

8 Selection
===========

After the last pass the selector reads ``count[0..4][q]`` through five read
ports in one cycle for q = 15 down to 0, and takes the first q whose five
counts sum to at most 2,680 bits (5 x 536 AC bits). Each macroblock m then
starts at that q. For m = 0 to 4 in order, when ``qno[m]`` is below 15 and
the running sum (with the steps already taken by earlier macroblocks) with
``count[m][qno[m] + 1]`` in place of ``count[m][qno[m]]`` is still at most
2,680, ``qno[m]`` rises by one. Each macroblock rises at most
one step.

When no q fits, every macroblock gets QNO 0, the segment counts as
overflowed (section 11), and the packer drops the bits that find no room
(section 9.5).

9 Packing
=========

9.1 Payload Layout
------------------

The payload of macroblock m is 77 bytes (616 bits), sent most significant
bit first. Bit j of the payload is bit 7 - (j mod 8) of byte j div 8.

.. list-table:: Payload of one macroblock
   :header-rows: 1

   * - Bits
     - Content
   * - 0 to 3
     - STA, always 0000
   * - 4 to 7
     - QNO of the macroblock
   * - 8 to 119
     - block Y0 area, 112 bits
   * - 120 to 231
     - block Y1 area
   * - 232 to 343
     - block Y2 area
   * - 344 to 455
     - block Y3 area
   * - 456 to 535
     - block Cr area, 80 bits
   * - 536 to 615
     - block Cb area

Each block area starts with the DC value in 9 bits (two's complement), the
DCT mode in 1 bit and the class in 2 bits. Every field is written most
significant bit first. The remaining 100 bits of a Y area and 68 bits of a
C area are the AC space of the block.

9.2 Code Streams
----------------

The code stream of a block is the concatenation of its pair codes and its
end-of-block code under the QNO of its macroblock. Its length is
``len(block, qno)``.

9.3 Pass 1
----------

Each block's code stream is written from the start of its AC space. When
the stream is shorter than the space, the rest of the space is free and is
written with zeros. When it is longer, the bits beyond the space are its
overflow, appended in block order 0 to 29 to the overflow store. Bits 616
to 639 of each payload image (the pad of its last word) are zero.

9.4 Passes 2 and 3
------------------

Pass 2 works on each macroblock m in turn. The overflow of its blocks, in
block order, is written into the free space of its own blocks, block by
block in order and from the start of each free space. Overflow that finds
no free space in its macroblock is left for pass 3.

Pass 3 writes the overflow left by pass 2, macroblocks 0 to 4 in order,
into the free space still left in the whole segment, macroblocks 0 to 4 and
blocks in order.

Free space that receives no overflow keeps its zeros. When the selection
found a fit, every bit finds room, because the total of the code streams is
at most the total AC space of 2,680 bits.

9.5 Overflow Store and Dropped Bits
-----------------------------------

The overflow store holds 4,992 bits (words 100 to 255 of a segment buffer).
Overflow bits beyond its end are dropped, so the store keeps the first
4,992 overflow bits of the segment in block order. Bits of the store that
pass 3 cannot place are dropped as well. Bits are dropped only when the
selection found no fit.

9.6 Segment Buffer Format
-------------------------

The payload of macroblock m is held in words 20m to 20m + 19 of a segment
buffer, payload bit j in word ``20m + j div 32``, bit ``31 - (j mod 32)``.
Pass 1 writes every bit of these 20 words exactly once, so no payload bit
depends on earlier contents of the buffer. Passes 2 and 3 change only bits
of free space. Words 100 to 255 hold the overflow store.

10 Output Stream
================

The output sends the payloads of macroblocks 0 to 4 in order, each as 20
beats on ``dif_data``. A beat is transferred in a cycle in which
``dif_valid`` and ``dif_ready`` are both high. Beat w (1 to 20) of a payload carries
word 20m + w - 1 of the segment buffer, so byte 0 is in bits 31:24. Beat 20
holds byte 76 in bits 31:24 and zeros below, and ``dif_last`` is high with
it. ``dif_valid`` can be low between two beats of a payload, and the
formatter must not depend on consecutive beats. ``dif_data`` and
``dif_last`` hold while ``dif_valid`` is high and ``dif_ready`` low.

11 Configuration and Status
===========================

11.1 Registers
--------------

The APB slave has 12 address bits. Every transfer has exactly one wait
state: ``apb_ready`` is low in the first cycle of the access phase and high
in the second, together with ``apb_rdata`` and ``apb_slverr``.

The registers, their offsets and reset values are listed in the interface
document, section 6.1.

Registers 0x004 to 0x014 are staging registers. Reads of them return the
staging value, and bits not listed read as zero. An access to any other
offset, and a write to a read-only register, completes with ``apb_slverr``
high and changes nothing. Reads of COMMIT return zero.

11.2 Commit and Transfer to the Core
------------------------------------

A write of 1 to COMMIT while no transfer is open copies the staging
registers into the held set, raises the configuration request and sets
BUSY. A commit while BUSY is set completes at once with ``apb_slverr`` high
and changes neither the held set nor the request, so that software can poll
BUSY and retry.

The core synchronizes the request. On its rising edge the core copies the
held set into a capture register. Four core cycles later it checks the
synchronized request again. If the request is still high, it copies the
capture register into its shadow set and raises its acknowledge; otherwise
it discards the capture and keeps its shadow. The core drops its
acknowledge when it sees the synchronized request low. The APB side drops the
request on the synchronized acknowledge and clears BUSY when the
synchronized acknowledge has fallen again. The held set never changes while
the request is high, except by an APB reset, which drops the request too.

11.3 When the Settings Apply
----------------------------

The transform loads the shadow set into its active set when it starts a
segment, and keeps it until the segment ends. Segments that wait in an
input buffer at the time of a commit therefore use the new settings if the
shadow has changed before the transform starts them.

11.4 Status Events
------------------

The core counts three kinds of events in its own accumulators of four bits
each: segments coded (the last beat of a segment's last payload sent),
segments dropped (section 3.2) and segments overflowed (section 8). While
no status transfer is open and any accumulator is non-zero, the core copies
the three accumulators into a held status word, clears them (events of the
same cycle are kept) and raises the status request. The APB side adds the
three amounts to SEGMENTS_CODED, SEGMENTS_DROPPED and SEGMENTS_OVERFLOWED,
sets FRAMING when the dropped amount is non-zero and OVERFLOW when the
overflowed amount is non-zero, and acknowledges. No dropped event is lost,
because ``mb_ready`` is held low while the dropped accumulator is at 15.
The coded and overflowed accumulators saturate at 15, which they reach
only while ``presetn`` is held low or ``pclk`` is stopped. Later events of
those kinds are lost.

12 Resets, Clocks and Modes
===========================

12.1 Resets
-----------

Each domain has its own reset, asserted asynchronously and released through
a two-stage reset synchronizer in its own clock.

A core reset alone (``rst_n``) empties the pipeline and loses the segments
in flight and the unreported status events. It holds ``mb_ready`` and
``dif_valid`` low, returns the shadow set to the reset values of the
interface document, section 6.1, and leaves the APB registers as they are.
After the reset ends the core
raises a synchronized configuration pull. The APB side answers it like a
commit with the held set as it stands, unless a transfer is already open.
The core raises ``mb_ready`` only after it has taken a configuration. A
payload cut by a core reset cannot be finished, so the formatter must be
reset with ``rst_n``.

An APB reset alone (``presetn``) returns the staging registers, the held
set, the counts and the flags to their reset values, drops any open
request, and holds ``apb_ready`` low. The core keeps its shadow set and
discards a capture in progress (section 11.2).

12.2 Clocks and Modes
---------------------

The block has the two modes below. In ``func`` the period of ``clk`` is
that of the speed grade (section 1).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 7.407 ns at 135 MHz, 8.695 ns at 115 MHz
     - 20 ns, asynchronous
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1

A block built at 7.407 ns also meets every timing target of the 115 MHz
grade, because the port budgets are given in ns and hold does not depend
on the period.

In ``test_mode`` the reset synchronizers are bypassed so that ``rst_n`` and
``presetn`` act directly. Every register bank with an enable is clocked
through ``dve_clock_gate``, whose test enable is ``scan_en``. All flip-flops
are scanned, on 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), chains
0 to 14 on ``clk`` and chain 15 on ``pclk``. The chains
never mix clock domains, never end on the first stage of a synchronizer and
hold at most 800 flip-flops each.

13 Memories
===========

Six single-port SRAMs of the kit are used behind wrappers. Every read lands
in a register at the macro's pins, so a read issued in cycle c returns its
word in cycle c + 2. ``A_DLY`` is tied to 1 and the BIST inputs are tied
inactive.

.. list-table:: SRAM instances
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_in_buf0``, ``u_in_buf1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 480 words of samples, block k at word 16k
   * - ``u_coef_buf0``, ``u_coef_buf1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - coefficients (section 4.8)
   * - ``u_seg_buf0``, ``u_seg_buf1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - payload images and overflow store (section 9.6)

14 Ports
========

The ports are listed in the interface document. Every port drive is
modelled as ``sg13g2_buf_2`` and every output load as 20 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Group
     - Clock
     - Edge
     - Input and output delay
   * - ``mb_``
     - ``clk``
     - west
     - 3.9 ns
   * - ``dif_``
     - ``clk``
     - east
     - 3.5 ns
   * - ``apb_``
     - ``pclk``
     - south
     - 10 ns
   * - clocks, resets, test and scan
     - 
     - south
     - 10 ns in ``shift``, at most 40% of the period in ``func``

The budgets are derived at the 135 MHz grade. In ``func`` the test and scan
ports on ``clk`` get 0.4 x 7.407 = 2.963 ns and chain 15 on ``pclk``
0.4 x 20 = 8 ns. Both resets and every path between the two clock domains
are bounded by one core period, 7.407 ns.

15 Physical Design
==================

15.1 Outline
------------

The block is built with ``LANES`` = 16, so the trial takes one pass
(P = 1). The core is sized for 53% utilization after scan replacement and
before placement, at an aspect ratio of 1.6. Utilization counts the
standard cells and the six SRAMs at their outlines, as the flow and the
floorplan check count them. The halos around the SRAMs are taken from the
rows instead (section 15.3).

The table below derives the outline from the netlist for which it was set
(run record 003, First Placement and Core Size) and gives the same figures
for run 016, the first layout of release 1.3's RTL at 135 MHz, whose
figures run 017, the release run, repeated. ABC's area
script does not use the clock period, so both grades synthesize to the
same netlist. Run 016 is laid out on the floorplan of sections 15.2 to
15.5.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Sizing netlist
     - Run 016
   * - Standard cells before scan
     -
     - 546,143 um2
   * - Standard cells after scan
     - 641,673 um2
     - 632,785 um2 (35,707 cells, 5,969 scan flops)
   * - SRAMs at their outlines
     - 558,622 um2
     - 558,622 um2
   * - Cells and SRAMs
     - 1,200,295 um2
     - 1,191,406 um2
   * - Core area at 53%
     - 1,200,295 / 0.53 = 2,264,708 um2
     -
   * - Core at aspect 1.6
     - 1,903.56 x 1,189.73 um
     -
   * - Core on the site and row grid
     - 3,966 sites x 315 rows, 1,903.68 x 1,190.70 um (2,266,712 um2)
     - same
   * - Utilization
     - 52.95%
     - 52.56%
   * - Die
     - 1,913.28 x 1,198.26 um (2,292,607 um2)
     - same

The width is rounded up to whole sites of 0.48 um (3,965.75 to 3,966) and
the height to whole rows of 3.78 um (314.74 to 315), so the utilization
stays below 53% and the aspect ratio becomes 1.599. The die adds ten sites
(4.80 um) at the west and east and one row (3.78 um) at the south and
north, so the core corner lies on the site and row grid counted from the
die origin. That gives 1,903.68 + 2 x 4.80 = 1,913.28 um by 1,190.70 + 2 x
3.78 = 1,198.26 um. The floorplan check reads 53.7% after global
placement in run 016, which adds the port buffers and the placer's timing
repair. After the clock tree, hold repair, routing and the ECO, run 016
holds 1,305,280 um2 of cells and SRAMs, 57.6% of the core, against
1,328,455 um2 (58.6%) in run 011, because its hold repair placed far fewer
delay cells (section 15.8).

15.2 Macro Placement
--------------------

The SRAMs stand in the order of the data flow, from west to east: the
input buffers, the coefficient buffers and the segment buffers. Copy 0 (A)
of each pair is placed along the north edge of the core in orientation R0,
and copy 1 (B) along the south edge mirrored (MX). The pin edge of every
macro therefore faces the logic band between the two rows. The input
buffers are flush with the west edge of the core, the segment buffers with
the east edge, and every macro is fixed.

The SRAM placement of run 016 is given below.

.. list-table:: SRAM placement
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left (um)
   * - ``u_in_buf0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R0
     - 4.80, 1,003.14
   * - ``u_in_buf1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - MX
     - 4.80, 3.78
   * - ``u_coef_buf0.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - R0
     - 557.76, 1,003.14
   * - ``u_coef_buf1.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - MX
     - 557.76, 3.78
   * - ``u_seg_buf0.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - R0
     - 1,491.84, 1,075.70
   * - ``u_seg_buf1.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - 1,491.84, 3.78

The three macros of a row leave 1,903.68 - 416.64 - 784.48 - 416.64 =
285.92 um for two channels. The channel east of the south coefficient
buffer is the pin window of the south edge. It is given at most 150 um,
and the west channel keeps at least 40 um. With the coefficient buffers
rounded up to a site, the window is 149.60 um and the west channel
136.32 um. The logic band is 808.02 um high between the input and
coefficient buffers and 953.14 um between the segment buffers.

The channels are listed below.

.. list-table:: Channels between the SRAMs
   :header-rows: 1

   * - Channel
     - Between
     - Width
   * - West, north and south rows
     - input and coefficient buffers
     - 136.32 um
   * - East, north row
     - coefficient and segment buffers
     - 149.60 um
   * - East, south row (pin window)
     - coefficient and segment buffers
     - 149.60 um

Soft placement blockages fill the four channels, so that global placement
leaves their mouths free for routing. Repair and clock buffers may still be
placed there.

15.3 Halos and Row Cuts
-----------------------

The rows are cut around every SRAM with a halo of 2 um at the sides and
2.5 um above and below. Each SRAM carries an NWell strip along its pin
edge that reaches 0.225 um beyond its outline, and the NWell of a standard
cell reaches 0.39 um beyond its row. The kit's rule NW.b1 keeps NWells of
different nets 1.8 um apart, so a row may end no nearer than 0.225 + 1.8 +
0.39 = 2.415 um to the top or bottom edge of a macro. The stock halo of
2 um left a row 2.18 um under ``u_seg_buf0`` in run 007, which broke
NW.b1. At the sides the 2 um halo is kept, and a cell's NWell then ends at
least 2.16 um from the macro.

Rows lie on a 3.78 um grid, so the nearest rows of run 016 end 5.22 um from
the input and coefficient buffers and 5.96 um from the segment buffers, on
the pin edge of each. At the sides the nearest rows end 2.24 um from the
east side of the coefficient buffers and 2.40 um from every other side. The
cuts turn 315 rows into 419 and leave 929,904 of 1,249,290 sites (run 016).
The 319,386 sites removed (579,494 um2) exceed the SRAM outlines by 20,872
um2. The standard cells fill 37.5% of the remaining 1,687,218 um2 of rows
at the floorplan and 44.3% after the ECO in run 016 (45.6% in run 011).
The floorplan check fails
on any row within 2.415 um of the top or bottom edge of a macro.

15.4 Pin Windows
----------------

Signal pins sit on three edges, each group centred in its gap between the
macro rows and placed on the tracks of its layer. The north edge carries
only the supply stripes (section 15.5). Every pin is 1.0 um deep from the
die edge and 0.2 um wide.

The pin windows are given below, with the pin spans read from the routed
database of run 016.

.. list-table:: Pin windows
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Window (um)
     - Pitch
     - Pins (um)
   * - West
     - ``mb_``, 35 pins
     - Metal3
     - y = 195.12 to 1,003.14, between the two input buffers
     - about 8 um
     - y = 463.26 to 735.42
   * - East
     - ``dif_``, 35 pins
     - Metal3
     - y = 122.56 to 1,075.70, between the two segment buffers
     - about 8 um
     - y = 463.26 to 735.42
   * - South
     - ``apb_``, clocks, resets, test and scan, 119 pins
     - Metal2
     - x = 1,347.24 to 1,486.84, the pin window less 5 um at each end
     - 0.96 um
     - x = 1,360.32 to 1,473.60

The south pitch follows from the window. Its 139.60 um over 120 gaps give
1.16 um, rounded down to whole Metal2 tracks of 0.48 um. The west and east
groups take the largest pitch of 8 um, which the 0.42 um Metal3 tracks
turn into steps of 7.98 and 8.40 um. The ``clk`` pin lies at x = 1,440.00
um, below the start of the clock trunk.

15.5 Power Grid
---------------

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V. The SRAM
supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to
``VSS``.

The grid is built from the three layers in the table below.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Grid
     - Width
     - Pitch
     - Connects
   * - Metal1
     - rails along the rows, ``VDD`` and ``VSS`` alternating
     - 0.44 um
     - 3.78 um (one row)
     - standard cells
   * - Metal5
     - horizontal stripes over each SRAM, ``VDD`` and ``VSS`` 2.0 um apart
     - 2.0 um
     - 16.0 um per net, offset 4.0 um
     - the upright Metal4 supply pins of the SRAM
   * - TopMetal1
     - vertical stripes over the whole die, ``VDD`` and ``VSS`` alternating
       every 37.8 um
     - 2.20 um
     - 75.6 um per net
     - the Metal1 rails and the Metal5 stripes

Some ``VDD!`` pins end within 38.8 um of the lower edge of an SRAM. The
first Metal5 pitch falls inside that band, and the last inside the same band
at the upper edge, so every pin is crossed in either orientation. In run 016
the 26 ``VSS`` stripes of TopMetal1 stand at x = 18.4 to 1,908.4 um and the
25 ``VDD`` stripes at x = 56.2 to 1,870.6 um (centres), over the full height
of the die. They are the block's supply pins. TopMetal2 is left to the chip.

The power in the workload at the typical corner is limited to 52.4 mW at
the 135 MHz grade. That is the energy per segment of release 1.1 (42.5 mW
at 115 MHz, run 011) at 135 MHz, plus 5%. Run 016 draws 50.48 mW (8.66 mW
of it in the SRAMs and 21.26 mW in the clock network), with ``clk`` at
7.408 ns in the workload simulation.

The grid is judged by its static drop, at most 3% of each rail, which is
36 mV at 1.2 V. The 50.48 mW of run 016 draw 42.1 mA per rail. A ``VDD``
stripe serves 75.6 um of the core width and carries 42.1 x 75.6 /
1,903.68 = 1.67 mA. The kit gives TopMetal1 a sheet resistance of 0.021 ohm
per square (the kit's technology LEF), so a stripe of 2.20 um over the die
height of 1,198.26 um has 0.021 x 1,198.26 / 2.20 = 11.4 ohm. Under a load
spread evenly along its length, a stripe fed at both ends drops I R / 8 =
2.4 mV at its middle, and a stripe fed at one end drops I R / 2 = 9.6 mV.
The Metal1 rails between two stripes add about 0.017 mV (0.31 ohm per um
of rail and 0.078 uA per um of load from the standard cells).

The estimate and the measurement are compared with the limit below.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Case
     - Drop
     - Share of 1.2 V
   * - Stripe fed at both ends, estimate
     - 2.4 mV
     - 0.20%
   * - Stripe fed at one end, estimate
     - 9.6 mV
     - 0.80%
   * - Every stripe fed along its length, run 016 after the ECO, ``VDD`` and
       ``VSS``
     - 0.90 mV and 0.92 mV
     - 0.075% and 0.077%
   * - Limit
     - 36 mV
     - 3%

Fed at both ends, the stripe drop grows with the ratio of pitch to width
and would reach the limit at a ratio of 518 (129 fed at one end). The grid
uses 75.6 / 2.20 = 34.4, so it leaves most of the 3% to the chip whichever
way the chip feeds it. The measured figure feeds every stripe along its
full length, so the stripe resistance drops out and what remains lies in
the rails, the via stacks and the SRAM grid. A stripe carries 1.7 mA, far
below the 33 mA that the kit's average current density of 15 mA per um
allows on 2.20 um of TopMetal1.

15.6 Clock Tree
---------------

A trunk of ``sg13g2_buf_16`` runs from the ``clk`` pin north up the pin
window to the middle of the logic band, then west along the band to the
core's centre line. It rises 595.35 um to y = 599.13 um and runs 483.36 um
to x = 956.64 um, 1,079 um in all. A buffer stands at the pin and then at
equal steps near 300 um, so round(1,079 / 300) = 4 steps of 270 um give
five buffers. The trunk nets are routed at double width and double spacing
on Metal2 to Metal5. Below the trunk the tree builder makes clusters of 8
sinks within 150 um and places buffers at most 300 um apart, all of them
``sg13g2_buf_16``.

Four steps around the tree builder keep the insertion delay and skew
down and set the clock of the SRAMs:

* Before the tree is built, every clock gate (``sg13g2_slgcp_1``) that
  clocks more than 32 pins is copied, and its pins are shared out by
  location. Every gate then moves to the middle of its own pins. In run
  016, 34 gates were copied, giving 219 gates in all.
* The SRAM clock pins are taken off the net before the tree is built,
  because the tree builder would balance them as macros and clock them far
  earlier. Afterwards each gets a copy of the leaf buffer that clocks the
  macro's read registers, on the same parent net, placed just outside the
  macro's pin edge.
* The delay chain that the tree builder puts ahead of the ungated flops is
  shortened while the latest arrival falls and the skew stays under
  0.5 ns. Any clock buffer left over a fanout of 8 is split on its own
  input net.
* Each SRAM is then clocked ahead of its read registers by the SRAM clock
  lead below.

The 512 x 64 coefficient buffers take 6.78 ns from clock to data at the
slow corner with the 5% derate. A read register at the macro's pins is
reached through a buffer and its wire, with no logic, so the read path
depends on the clock alone. Run 012 timed the routed block of release 1.1
at 7.407 ns and found these paths failing by up to 0.301 ns, with the
macro clocked 0.25 ns after its read registers. The SRAM inputs, on the
other hand, have nanoseconds of setup slack, and the earliest output change
of a macro comes 2.3 ns after its clock at the fast corner. Each macro is
therefore clocked early, and read registers that stay too close behind it
are clocked later.

The lead is set in two steps on the built tree:

1. The macro's leaf copy climbs the tree one level at a time. At each
   level it moves onto the net that drives its present parent, passing
   over any net that already has 8 loads, and stands beside that net's
   driver, so that the long wire to the macro hangs on the copy and not on
   the tree. The copy stops once the macro is clocked ``DVE_SRAM_LEAD``
   (0.6 ns) ahead of its earliest read register. A macro is never clocked
   more than ``DVE_SRAM_SKEW`` (0.45 ns) ahead of the latest sink of the
   tree, and a step that lands earlier than that is taken back.
2. Read registers still less than 0.6 ns after their macro get a
   ``sg13g2_buf_4`` of their own on their leaf net, one for the registers
   of each leaf, as long as the buffer keeps them no later than the latest
   sink. This is repeated at most three times.

The arrivals are the mean arrivals of the clock script at the slow corner,
on placement parasitics with the resistance and capacitance of Metal4 for
the clock nets, which are routed on the upper metals. Against sign-off's
extraction of the routed block of run 013, the platform's clock wire
estimate of 2.5 ohm/um put the arrivals 0.141 ns late on average and the
SRAM clock pins 0.12 to 0.22 ns late. Metal4's values put them 0.015 ns
late on average (standard deviation 0.016 ns) and the SRAM clock pins 0.02
to 0.13 ns late. ``DVE_SRAM_SKEW`` is therefore the skew limit of 0.6 ns less
0.15 ns for the estimate's error at the macro pins.

The lead of run 016, as the flow set it on the estimate after the clock
tree, is given below in mean arrivals at the slow corner. The latest sink
was estimated at 2.160 ns, which puts the floor at 1.710 ns.

.. list-table:: SRAM clock lead of run 016, estimate (ns)
   :header-rows: 1

   * - SRAM
     - Macro clock
     - Earliest read register
     - Lead
   * - ``u_in_buf0``
     - 1.771
     - 2.010
     - 0.239
   * - ``u_in_buf1``
     - 1.808
     - 2.036
     - 0.228
   * - ``u_coef_buf0``
     - 1.763
     - 2.012
     - 0.249
   * - ``u_coef_buf1``
     - 1.731
     - 2.010
     - 0.279
   * - ``u_seg_buf0``
     - 1.820
     - 2.016
     - 0.196
   * - ``u_seg_buf1``
     - 1.809
     - 2.031
     - 0.222

Every macro ended within 0.11 ns of the floor, and none reached the lead
of 0.6 ns. The flow inserted 19 ``sg13g2_buf_4`` read-register buffers.
The estimated skew after the tree was 0.429 ns, and sign-off's extraction
of the routed block gives 0.560 ns.

The insertion delay is the latest ``clk`` arrival at any flip-flop or SRAM
clock pin at the slow corner, each taken as the midpoint of its early and
late arrival from the port with its modelled driver. The skew is the spread
of those arrivals. A ``sg13g2_buf_16`` stage costs 0.11 to 0.19 ns at the
slow corner and a clock gate 0.22 to 0.23 ns. The latest sink of run 016
is a flip-flop of the motion detector (``u_transform.u_motion.field[13]``),
at 2.145 ns at the midpoint and 2.252 ns late with the 5% derate. The
limit of 2.7 ns leaves 0.555 ns, about four buffer stages. The earliest
sink is the clock pin of ``u_coef_buf1`` at 1.585 ns, clocked early by the
SRAM lead, so the skew is 0.560 ns against the limit of 0.6 ns (7.6% of
the 7.407 ns period).

The clock figures of run 016 after the ECO are given below, on sign-off's
slow and fast extractions. The limits apply to ``clk`` at the slow corner.

.. list-table:: Clock tree of run 016 (ns)
   :header-rows: 1

   * - Figure
     - Limit
     - ``clk`` slow
     - ``clk`` fast
     - ``pclk`` slow
     - ``pclk`` fast
   * - Sinks
     -
     - 5,757
     - 5,757
     - 224
     - 224
   * - Insertion delay
     - 2.7
     - 2.145
     - 0.943
     - 1.072
     - 0.457
   * - Earliest arrival
     -
     - 1.585
     - 0.704
     - 1.014
     - 0.431
   * - Mean arrival
     -
     - 1.989
     - 0.882
     - 1.047
     - 0.446
   * - Skew
     - 0.6
     - 0.560
     - 0.238
     - 0.058
     - 0.025

15.7 Routing Layers
-------------------

The use of each metal layer is given below.

.. list-table:: Routing layers
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - cell pins and the supply rails
   * - Metal2 to Metal5
     - signals and clocks, the south pins on Metal2 and the west and east
       pins on Metal3, the SRAM supply stripes on Metal5
   * - TopMetal1
     - supply stripes only, which are the block's supply pins
   * - TopMetal2
     - not used, left to the chip

Global routing of run 016 used 44.7% of Metal2, 44.2% of Metal3, 13.0% of
Metal4 and 7.7% of Metal5, with no overflow.

15.8 Hold at the SRAM Inputs
----------------------------

The SRAMs need a long hold time at their data, mask and address pins
(0.31 ns at ``A_BM`` at the fast corner). A macro clocked from a copy of
its read registers' leaf can be clocked later than the registers that
drive its inputs. With a hold margin of 0.05 ns, the routed block of run
005 missed hold at the input buffers' ``A_DIN`` by up to 0.121 ns, and
the flow of release 1.1 repaired hold with a margin of 0.15 ns. Run 011
held 1,719 delay cells, of which 1,116 stood on scan data inputs and 239
on SRAM inputs.

The SRAM clock lead of section 15.6 clocks each macro ahead of the logic
around it, so its inputs gain the lead as hold slack. The flow repairs hold
with a margin of 0.05 ns, once after the clock tree and once after global
routing. The ECO stage then reads sign-off's extraction at the slow and
fast corners and repairs any hold endpoint with less than 0.01 ns of
slack. That margin covers the up to 8 ps by which the ECO stage's
reference register for the port budgets can differ from sign-off's.

The repair inserts ``sg13g2_dlygate4sd3_1`` cells on the path from the
driving register. Run 016 holds 281 delay cells, against 1,719 in run 011
and 198 in run 013, the first flow at 135 MHz. Before the ECO stage its
worst hold slack on sign-off's extraction was -0.048 ns, at ``A_DIN[15]``
of ``u_in_buf1`` at the fast corner, and the ECO stage repaired 17 hold
endpoints with 14 delay cells.

The worst hold endpoint of run 016 at the fast corner, in both modes, is
``A_DIN[7]`` of ``u_in_buf1``, driven by ``u_in.write_data[7]``, at
+0.011 ns. At the slow corner it is ``A_DIN[26]`` of ``u_in_buf1``,
driven by ``u_in.write_data[26]``, at +0.094 ns, and ``shift`` mode has
the same worst slack.
Section 15.9 gives the worst slack of every check.

15.9 Setup Repair and Timing
----------------------------

The flow times the block with ``scan_en`` and ``test_mode`` free, so that
the shift paths get hold repair, and repairs setup with no margin after the
clock tree and after global routing. In this scan-free view ``scan_en``
reaches the test inputs of the clock gates at the functional period, a path
that neither sign-off mode has. In run 016 the view met at 7.407 ns after
routing, and its worst path was an SRAM read path (+0.124 ns), so that
path from ``scan_en`` meets the functional period as well.

The ECO stage repairs setup on sign-off's extraction with a margin of
0.01 ns, before it repairs hold. It holds ``scan_en`` and ``test_mode`` low
for this step, as ``func`` mode does. Left free, the two pins would add
paths from ``scan_en`` into every scan enable at the core period, which no
sign-off mode times.

On sign-off's extraction of the routed block of run 016, before the ECO
stage, ``func`` setup had +0.124 ns at the slow corner, on the read path of
``u_coef_buf0`` (``read_register[0]``), so the ECO stage found no setup
endpoint to repair. It repaired 17 hold endpoints, six slews and one fanout,
added five port buffers and rerouted 197 nets.
The worst slack of every check after the ECO stage is given below, with
``clk`` at 7.407 ns in ``func`` and 40 ns in ``shift``.

.. list-table:: Sign-off timing of run 016 (ns)
   :header-rows: 1

   * - Check
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - Setup
     - +0.124
     - +2.159
     - +6.378
     - +7.019
   * - Hold
     - +0.094
     - +0.011
     - +0.094
     - +0.011
   * - Recovery
     - +4.124
     - +5.963
     - +26.192
     - +28.333
   * - Removal
     - +0.885
     - +0.308
     - +0.285
     - +0.063

The worst setup path is a read path of ``u_coef_buf0``, from
``A_DOUT[0]`` to ``read_register[0]``. The outputs keep at least
+0.744 ns of setup (``mb_ready`` from ``u_ctrl.fill_pointer``) and
+0.283 ns of hold (``dif_data[17]``) in ``func`` at the slow corner. The
worst removal is ``presetn`` into ``u_apb_reset_sync.first_stage`` in
``shift`` mode at the fast corner. At the typical corner ``func`` has
+1.611 ns of setup and +0.039 ns of hold.

16 Tables
=========

.. include:: spec_tables.rst
