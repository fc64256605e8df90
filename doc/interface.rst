==========================================
Turnstone-DVE Interface
==========================================

1 Design
========

The encoder ``dve`` has two clock domains. The core runs on ``clk`` at
135 MHz, or at 115 MHz in the slower speed grade. It takes shuffled
macroblocks from the frame-memory controller on the ``mb_`` stream and
sends five 77-byte payloads per video segment to the tape formatter on the
``dif_`` stream. The APB slave runs on ``pclk`` (50 MHz, asynchronous to
``clk``) and holds the configuration, the status flags and the event
counters. The two domains exchange only a configuration handshake and a
status handshake.

All outputs are driven directly from registers, and no output depends
combinationally on an input. A port budget is therefore spent on one side of
the boundary only. The content of the payloads is defined bit for bit by the
Turnstone-DVE specification, sections 4 to 9, and by the reference model.

2 Ports
=======

The ports of ``dve`` are listed below. The edge is the side of the block
outline on which the pin is placed. The reset value is the value while the
reset of the port's domain is asserted and in the first cycle after it
ends.

=====================  ===  =====  ==========  =====  =====  =============================================
Port                   Dir  Width  Clock       Edge   Reset  Meaning
=====================  ===  =====  ==========  =====  =====  =============================================
``clk``                in   1                  south         core clock, 7.407 ns (8.695 ns at 115 MHz)
``rst_n``              in   1      ``clk``     south         core reset, active low, asserted asynchronously
``pclk``               in   1                  south         APB clock, 20 ns, asynchronous to ``clk``
``presetn``            in   1      ``pclk``    south         APB reset, active low, asserted asynchronously
``mb_data[31:0]``      in   32     ``clk``     west          four samples, sample 0 in bits 7:0
``mb_valid``           in   1      ``clk``     west          a beat is offered
``mb_last``            in   1      ``clk``     west          the beat is beat 480 of a segment
``mb_ready``           out  1      ``clk``     west   0      the input can accept a beat
``dif_data[31:0]``     out  32     ``clk``     east          four payload bytes, first byte in bits 31:24
``dif_valid``          out  1      ``clk``     east   0      a beat is offered
``dif_last``           out  1      ``clk``     east   0      the beat is beat 20 of a payload
``dif_ready``          in   1      ``clk``     east          the formatter can accept a beat
``apb_sel``            in   1      ``pclk``    south         the slave is selected
``apb_enable``         in   1      ``pclk``    south         access phase
``apb_write``          in   1      ``pclk``    south         1 for a write, 0 for a read
``apb_addr[11:0]``     in   12     ``pclk``    south         byte offset of the register
``apb_wdata[31:0]``    in   32     ``pclk``    south         write data
``apb_rdata[31:0]``    out  32     ``pclk``    south         read data
``apb_ready``          out  1      ``pclk``    south  0      the transfer completes in this cycle
``apb_slverr``         out  1      ``pclk``    south  0      the transfer completes with an error
``test_mode``          in   1      static      south         1 in scan modes, bypasses the reset synchronizers
``scan_en``            in   1      static      south         1 shifts the scan chains and enables the clock gates
``scan_in[15:0]``      in   16     see 9       south         scan chain inputs
``scan_out[15:0]``     out  16     see 9       south  chain  scan chain outputs
=====================  ===  =====  ==========  =====  =====  =============================================

3 Macroblock Input
==================

3.1 Transfers
-------------

A beat is transferred at a rising edge of ``clk`` at which ``mb_valid`` and
``mb_ready`` are both high. ``mb_data`` and ``mb_last`` are sampled only at
such an edge. The input does not require ``mb_valid`` to stay high until a
beat is transferred, and ``mb_ready`` can be high while ``mb_valid`` is low.

A segment is 480 beats. Each beat holds four 8-bit samples, sample 0 in bits
7:0 and sample 3 in bits 31:24. The segment carries macroblocks 0 to 4 in
order, each as blocks Y0, Y1, Y2, Y3, Cr and Cb, and each block as 64
samples in raster order. Block k = 6m + b (macroblock m, block b) occupies
beats 16k + 1 to 16k + 16, counting beats from 1.

3.2 Framing
-----------

The input counts transferred beats from 1 at the start of each segment. The
segment is coded only when ``mb_last`` comes with beat 480. The framing
outcomes are given in the following table.

=================================  ==================================================================
Case                               Outcome
=================================  ==================================================================
``mb_last`` with beat 480          The segment is coded.
``mb_last`` with beat 1 to 479     The beats so far are discarded, and the next beat is beat 1.
Beat 480 without ``mb_last``       The beats so far are discarded, and so are all beats up to and
                                   including the next beat with ``mb_last``. The beat after that is
                                   beat 1.
=================================  ==================================================================

Each discard sets FRAMING and adds one to SEGMENTS_DROPPED (section 6.4).
A discard is counted at the beat that begins it: the beat with ``mb_last``
in the second case, beat 480 in the third.
Beats of a discard are accepted at the normal rate and dropped.

3.3 Ready
---------

``mb_ready`` is high only when all of these conditions hold:

* the core is out of reset and has taken a configuration since its reset
  ended (section 8.2),
* an input buffer is assigned to the input, or a discard is in progress,
* the core's dropped accumulator (section 6.4) is below 15. Drops in an
  open status transfer are not counted.

An input buffer is assigned when the buffer next in turn has been read by
the transform. Within a segment ``mb_ready`` falls only through the third
condition or a core reset.

4 DIF Output
============

A beat is transferred at a rising edge of ``clk`` at which ``dif_valid`` and
``dif_ready`` are both high. Once ``dif_valid`` is high it stays high, with
``dif_data`` and ``dif_last`` unchanged, until the beat is transferred.
``dif_valid`` can be low between two beats of a payload, and the formatter
must not depend on consecutive beats. ``dif_data`` is not reset and is
valid only while ``dif_valid`` is high.

Segments leave in arrival order. Each segment is sent as the payloads of
macroblocks 0 to 4 in order, each payload as beats 1 to 20. Beat w carries
payload bytes 4(w - 1) to 4(w - 1) + 3, the first of them in bits 31:24, so
payload bit j is bit 31 - (j mod 32) of beat j div 32 + 1. Beat 20 holds
byte 76 in bits 31:24 and zeros in bits 23:0, and ``dif_last`` is high with
beat 20 only. A low ``dif_ready`` stalls the output, then the packer, and in
the end the input through ``mb_ready``. No beat is lost or reordered by a
stall.

5 APB Transfers
===============

The slave follows the usual APB setup and access phases. A transfer starts
with one cycle in which ``apb_sel`` is high and ``apb_enable`` low, and
continues with an access phase in which both are high. ``apb_addr``,
``apb_write`` and ``apb_wdata`` hold for the whole transfer.

Every transfer has exactly one wait state. ``apb_ready`` is low in the first
cycle of the access phase and high in the second, and ``apb_rdata`` and
``apb_slverr`` are valid in that second cycle. In all other cycles
``apb_slverr`` is low, and ``apb_rdata`` is valid only in the cycle in which
a read completes. A write takes effect at the
``pclk`` edge that ends the second access cycle. A read returns the register
as it stood at the edge that ends the first access cycle.

6 Registers
===========

6.1 Register Map
----------------

The registers are listed below. Offsets are byte addresses on ``apb_addr``,
and the registers are 32 bits wide. Registers 0x004 to 0x014 are the
staging registers.

======  ===================  =======  ==========  =====================================================
Offset  Name                 Access   Reset       Content
======  ===================  =======  ==========  =====================================================
0x000   ID                   RO       0x44564531  block identifier
0x004   CONTROL              RW       0x00000000  DCT mode override
0x008   CLASS_THRESHOLD_1    RW       0x00000100  activity bound of class 0
0x00C   CLASS_THRESHOLD_2    RW       0x00000400  activity bound of class 1
0x010   CLASS_THRESHOLD_3    RW       0x00001000  activity bound of class 2
0x014   MOTION_THRESHOLD     RW       0x00000100  margin of frame over field sum
0x018   COMMIT               WO       0x00000000  commit of the staging registers
0x01C   STATUS               RO, W1C  0x00000000  busy and sticky flags
0x020   SEGMENTS_CODED       RO       0x00000000  segments sent
0x024   SEGMENTS_DROPPED     RO       0x00000000  segments discarded by framing
0x028   SEGMENTS_OVERFLOWED  RO       0x00000000  segments that fit at no QNO, counted at the selection
0x02C   PARAMETERS           RO       0x00000030  build parameters
======  ===================  =======  ==========  =====================================================

PARAMETERS holds the parameters the block is built with. At ``LANES`` = 16
it reads 0x00000030, with 16 in bits 4:0 and P = 1 in bits 9:5. The
thresholds are used as the Turnstone-DVE specification, sections 4.3 and 5,
define. The fields of the registers are given in the next table.

===================  =====  ===============  =======  ==========================================
Register             Bits   Field            Access   Meaning
===================  =====  ===============  =======  ==========================================
CONTROL              1:0    ``DCT_FORCE``    RW       0 or 3 automatic, 1 forces 8-8,
                                                      2 forces 2-4-8
CLASS_THRESHOLD_1    15:0   value            RW       class 0 below it
CLASS_THRESHOLD_2    15:0   value            RW       class 1 below it, if not class 0
CLASS_THRESHOLD_3    15:0   value            RW       class 2 below it, if not class 0 or 1
MOTION_THRESHOLD     15:0   value            RW       2-4-8 when frame > field + threshold
COMMIT               0      commit           WO       1 commits the staging registers
STATUS               0      ``BUSY``         RO       a configuration transfer is open
STATUS               1      ``FRAMING``      W1C      a segment was dropped by framing
STATUS               2      ``OVERFLOW``     W1C      a segment did not fit at QNO 0
SEGMENTS_CODED       15:0   value            RO       wraps from 65,535 to 0
SEGMENTS_DROPPED     15:0   value            RO       wraps from 65,535 to 0
SEGMENTS_OVERFLOWED  15:0   value            RO       wraps from 65,535 to 0
PARAMETERS           4:0    ``LANES``        RO       number of trial lanes, 16 as built
PARAMETERS           9:5    ``P``            RO       P = ceil(16 / ``LANES``), 1 as built
===================  =====  ===============  =======  ==========================================

6.2 Access Rules
----------------

Bits that are not listed read as zero, and writes to them are ignored. A
read of a staging register returns the staging value, not the value in use
by the core. A read of COMMIT returns zero without an error. A write to
STATUS clears FRAMING and OVERFLOW where the written bit is 1 and ignores
bit 0. A write of 0 to bit 0 of COMMIT has no effect.

The following accesses complete with ``apb_slverr`` high and change
nothing:

* an access to an offset not in the map, including an offset whose bits 1:0
  are not zero,
* a write to ID, SEGMENTS_CODED, SEGMENTS_DROPPED, SEGMENTS_OVERFLOWED or
  PARAMETERS,
* a write of 1 to COMMIT while BUSY is set (section 6.3).

6.3 Commit
----------

Staging writes alone do not reach the core. A write of 1 to COMMIT while BUSY
is clear copies the staging registers into the held set, raises the
configuration request and sets BUSY. The core captures the held set,
confirms the request four core cycles later, loads the capture into its
shadow set and acknowledges (Turnstone-DVE specification, section 11.2).
BUSY clears when the handshake has returned to idle. While BUSY is set the
held set does not change, and software can poll BUSY before it commits
again.

The transform loads the shadow set into its active set when it starts a
segment and keeps it for that segment. New settings therefore apply from the
first segment whose transform starts after the shadow set was loaded.
Segments that are already being transformed, or further on, keep the
settings they started with.

6.4 Status and Counters
-----------------------

The core counts coded, dropped and overflowed segments in accumulators of
four bits each. While no status transfer is open and any accumulator is
non-zero, the core copies all three into a status word, clears them and
raises the status request. At one ``pclk`` edge the APB side adds the three
amounts to SEGMENTS_CODED, SEGMENTS_DROPPED and SEGMENTS_OVERFLOWED, sets
FRAMING when the dropped amount is non-zero and sets OVERFLOW when the
overflowed amount is non-zero. A segment counts as coded when the last beat
of its last payload is transferred. SEGMENTS_OVERFLOWED counts segments that
fit at no QNO, counted at the selection.

An event waits for at most one open transfer and then its own. With
two-flop synchronizers in each direction it reaches the counters within
about 15 ``pclk`` cycles at the functional clock rates, and a testbench
waits 20 ``pclk`` cycles after the last event before it compares the
counters.

7 Concurrent Requests
=====================

7.1 Core Resources
------------------

Each SRAM and each entry of the bit-count file has one owner at a time, so
no two units access one of them in the same cycle. The outcomes where two
requests in the core meet on one resource are listed below.

.. list-table:: Requests that meet in the core
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Input buffer
     - Input writes, transform reads
     - One owner at a time, the input until beat 480 and then the transform
       until it has read its last word.
   * - Coefficient buffer
     - Transform writes, trial reads P times, pack pass 1 reads
     - One owner at a time, in that order. The buffer is free again when
       pack pass 1 has read its last word.
   * - Bit-count file
     - Lane accumulates, selector reads
     - They do not overlap. The trial of segment n+1 starts only after the
       selector has registered the QNOs of segment n.
   * - One count of the bit-count file
     - Accumulates of one lane in consecutive cycles
     - Each accumulate is a read-modify-write within one cycle, so the next
       cycle reads the written value. Two lanes do not share a count,
       because the lanes of a pass measure different QNOs.
   * - Selector result entry
     - Selector writes, packer latches
     - The entry of coefficient buffer k is latched when pack pass 1 starts
       and is written again only by the trial of the next segment in buffer
       k, which starts after the buffer is free.
   * - One word of a segment buffer
     - Packer reads and writes
     - The packer updates a word by a registered read, a merge and a write.
       A write to the word read in the previous cycle is bypassed into the
       merge, so both updates land.
   * - Segment buffer
     - Packer, output reads
     - One owner at a time, the packer until pass 3 ends and then the output
       until it has read its last word.
   * - Shadow set
     - Load from the capture, transform start
     - When both fall on one ``clk`` edge, the segment that starts uses the
       previous shadow set and the new one applies from the next segment.
   * - Status accumulators
     - Event, copy into the status word
     - An event in the cycle of the copy stays in the accumulator for the
       next transfer.

7.2 Configuration and Status
----------------------------

APB transfers are served one at a time, so two transfers cannot meet. The
outcomes where a transfer meets a handshake are listed below.

.. list-table:: Requests that meet in the APB domain
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Commit while a configuration transfer is open
     - The commit completes at once, with its one wait state and
       ``apb_slverr`` high. The held set and the request do not change,
       and STATUS reads BUSY as 1.
   * - Staging write while a transfer is open
     - The staging register changes and the held set does not. The value
       reaches the core with the next commit.
   * - Configuration pull of the core against a staging write
     - The pull is answered with the held set as it stands, because a
       staging write does not change the held set.
   * - Configuration pull against a commit
     - The pull is answered like a commit with the held set as it stands,
       unless a transfer is already open, which then serves it. A commit
       that takes effect on the edge at which the pull would be answered
       is accepted, and its transfer serves the pull.
   * - W1C write to STATUS and a status transfer that sets the same flag
       on one ``pclk`` edge
     - The set wins, and the flag reads 1.
   * - Counter read and a status transfer
     - The read returns the value before or after the addition, never a
       mixture, because all three counters and both flags change on one
       ``pclk`` edge. Two reads can fall on either side of one transfer.

8 Resets
========

8.1 Assertion and Release
-------------------------

Each domain has a reset of its own. It is asserted asynchronously, and the
outputs of the domain take their reset values (section 2) without a running
clock. ``dif_data`` and ``apb_rdata`` have none. It
is released through a two-stage synchronizer in the domain's clock, so the
reset of the domain ends at the second rising edge of its clock after the
reset pin rises. In ``test_mode`` the synchronizers are bypassed and the
pins act directly. No port accepts a transfer while the logic behind it is
in reset.

8.2 Core Reset Alone
--------------------

While ``rst_n`` is low, ``mb_ready`` and ``dif_valid`` are held low. The
pipeline is emptied and the segments in flight are lost, including a payload
cut in the middle on ``dif_``. Status events that have not reached the
counters can be lost. The shadow set returns to the reset values of
section 6.1. The APB registers, the held set, the counters and the flags keep
their values, and the APB slave keeps serving transfers. A commit during
the core reset is accepted when BUSY is clear and keeps BUSY set until the
core has left reset and answered it.

When the core reset ends, the core raises a synchronized configuration
pull. The APB side answers it like a commit with the held set as it stands
(BUSY is set meanwhile), or lets an open transfer serve it. The core raises
``mb_ready`` only after it has loaded that configuration. The first beat
transferred after the reset is beat 1 of a segment. A source that carries on
in the middle of a segment is brought back in step by the framing rules of
section 3.2, at the cost of one dropped segment.

8.3 APB Reset Alone
-------------------

While ``presetn`` is low, ``apb_ready`` and ``apb_slverr`` are low, so a
transfer waits. The staging registers, the held
set, the counters and the flags return to their reset values, an open
configuration request is dropped and BUSY is clear. The core keeps its
shadow set and discards a capture in progress, so the defaults cannot reach
the core through a cut commit. The core keeps coding. Up to 15 events of each
kind wait in the accumulators, besides those of an open status transfer,
and are counted after the reset ends. Later coded and overflowed events are
lost, and the input stops through ``mb_ready`` once 15 dropped segments are
waiting. The amounts of a status transfer that is open when ``presetn``
falls may be counted again after the reset ends.

8.4 First Cycle after a Reset
-----------------------------

The behaviour in the first cycle after each reset ends is given below.

.. list-table:: First cycle after a reset ends
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Behaviour
   * - ``rst_n``
     - ``mb_ready`` and ``dif_valid`` are low. ``mb_ready`` rises once the
       pulled configuration is loaded, and ``dif_valid`` once the first
       segment after the reset is coded. A commit that completes in this
       cycle is accepted when BUSY is clear and serves the pull, and
       otherwise completes with ``apb_slverr``.
   * - ``presetn``
     - A transfer whose setup phase falls in this cycle is served with one
       wait state, and reads return the reset values. An access phase held
       through the reset is served as if it started in this cycle, with
       ``apb_ready`` low in it and high in the next. A commit is accepted
       and commits the staging registers as they then stand.
   * - both
     - Both rows above apply, and the pull is answered with the reset
       values of section 6.1.

9 Test and Scan
===============

The two modes are set by ``test_mode`` and ``scan_en``, as the table below
shows. Both pins are static within a mode.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 7.407 ns (8.695 ns at 115 MHz)
     - 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns

All flip-flops are on 16 chains of at most 800 flip-flops. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge
of its clock. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``pclk``, because a chain does not mix clock domains. ``scan_out[i]`` is the
last flip-flop of chain i and shows its reset value, if it has one.
``rst_n`` and ``presetn`` must be high during shift, because in
``test_mode`` they reset the flip-flops directly.

10 Timing Budgets
=================

The port budgets are delays outside the block. They count from the mean
arrival of the port's clock at the registers of the block, so the insertion
delay of the block's clock tree is not part of them. The minimum outside
delay is zero for all groups. The time left inside, given in the table
below at the 135 MHz grade, is the period less the 0.26 ns setup
uncertainty and the outside delay.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 12 12 16 16 18

   * - Group
     - Clock
     - Period
     - Input delay
     - Output delay
     - Left inside
   * - ``mb_``
     - ``clk``
     - 7.407 ns
     - 3.9 ns
     - 3.9 ns
     - 3.247 ns
   * - ``dif_``
     - ``clk``
     - 7.407 ns
     - 3.5 ns
     - 3.5 ns
     - 3.647 ns
   * - ``apb_``
     - ``pclk``
     - 20 ns
     - 10 ns
     - 10 ns
     - 9.74 ns
   * - test ports on ``clk`` in ``func``
     - ``clk``
     - 7.407 ns
     - 2.963 ns, 40%
     - 2.963 ns, 40%
     - 4.184 ns
   * - ``scan_in[15]``, ``scan_out[15]`` in ``func``
     - ``pclk``
     - 20 ns
     - 8 ns, 40%
     - 8 ns, 40%
     - 11.74 ns
   * - all ports in ``shift``
     - port's clock
     - 40 ns
     - 10 ns
     - 10 ns
     - 29.74 ns

The ``mb_`` and ``dif_`` groups leave 3.2 to 3.6 ns inside, so the outputs
leave from registers placed at their pins and the inputs reach their first
registers through a few gate levels. ``rst_n``, ``presetn`` and the paths
that cross between the domains are limited to one core period (7.407 ns).

The budgets of the ``mb_``, ``dif_`` and ``apb_`` groups are the same in ns
at 115 MHz. The 8.695 ns period then leaves 1.288 ns more inside on
``clk``, and the test ports on ``clk`` get 3.478 ns (40%) outside and
4.957 ns inside. A block built at 7.407 ns therefore meets the budgets of
both grades.

Each input is modelled as driven by ``sg13g2_buf_2``, and each output
drives a load of 20 fF.

11 Integration Notes
====================

The Turnstone-DVE Integration Notes give the views, the pin map, the clock
figures and the supply budget of the built block.

The formatter must be reset with ``rst_n``. A payload cut by a core reset
cannot be finished, and a formatter that kept running would join its first
beats to the next payload.

``clk`` is shared without deskew with the frame-memory controller and the
formatter. The insertion delay of the block's clock tree is at most 2.7 ns
and its skew at most 0.6 ns at the slow corner. The port budgets of section
10 count from the clock inside the block, so the neighbours see them
shifted by the insertion delay measured on the hand-off database, and the
chip's clock tree is balanced against that figure.

``pclk`` must run whenever the core is to leave reset, because the core
raises ``mb_ready`` only after the APB side has answered its configuration
pull. It must also run while segments are dropped, because the input stops
once 15 dropped segments wait for the status handshake. Each reset must be
held low for at least two cycles of its clock.

The supply pins of the block are the vertical TopMetal1 stripes of its power
grid. Signals use layers up to Metal5, and the grid uses Metal5 and TopMetal1,
so only TopMetal2 is left to the chip above the block. The static IR drop
within the block is limited to 3% of each supply when fed at the TopMetal1
pins. That is this level's share only. The drop of the chip grid from the
pads to those pins adds to it, so the chip's budget must leave room for
the 3% of this level.
