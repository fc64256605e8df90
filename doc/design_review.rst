==========================================
Turnstone-DVE Design Review
==========================================

1 Findings
==========

The plan of the encoder was reviewed before design work by working concrete
cases through it. Each fault in the table below is shown by its failing
case, and the plan and the specification were changed as its fix states.
Rows R1 to R10 come from that review, and rows C1 to C5 are further cases
found in the plan. The last column names the bench run, script or flow
report that covers the row.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Segments back to back. The lanes of segment n+1 overwrite the counts
       of macroblock 0 a few cycles into the selection of segment n. A busy
       segment whose finest fit is QNO 6 is read as fitting at QNO 7, and
       the packer drops about 220 bits.
     - high
     - The trial of segment n+1 starts only after the selector has
       registered the QNOs of segment n. The trial stage takes about 4,000
       cycles a segment at P = 2.
     - Bench run workload, eight busy segments at QNO 7 or below against
       the model. The extra bench runs workload with
       ``tb/dve_bitcount_check.sv`` bound into ``dve_trial``, which fails on
       any lane write to the bit-count file between the selector's start
       and done.
     - passes on the RTL; the check runs in the coverage and mutant runs only, not in the main bench, and not on the netlists
   * - R2
     - ``dif_ready`` held low while the input runs ahead. The selection of
       segment n+1 ends while segment n is packed at macroblock 2, so
       macroblocks 2 to 4 are coded under numbers that their headers do not
       carry.
     - medium
     - Two selector result entries, one for each coefficient buffer. The
       packer latches its entry when pass 1 starts, and the selector holds a
       result until it is taken.
     - Bench run stall, ``dif_ready`` low for longer than one segment time
       with the input at full rate.
     - passes on the RTL (c05b992)
   * - R3
     - A flat grey segment first after reset. Only 104 of the 640 bits of
       each payload image are written, and the rest come from power-up
       contents or from the codes of segment n-2.
     - medium
     - Pack pass 1 writes each bit of the 20 words of a payload image once,
       with free space and pad bytes as zeros.
     - Bench run flat_first, all 20 beats of each payload, on RTL and on
       the netlists.
     - passes on the RTL and on both netlists of runs 007, 008 and 010 (sign-off ``gatesim``)
   * - R4
     - A caption edge (16 against 235) gives a weighted AC coefficient near
       389. With thresholds that place the block in class 2 and QNO 15
       fitting, no code carries the amplitude.
     - medium
     - A block with a weighted AC magnitude above 255 is class 3 whatever
       the thresholds.
     - Bench run caption, such an edge under thresholds that would give
       class 0.
     - passes on the RTL (c05b992)
   * - R5
     - A second APB write falls in the capture window of the core, which
       takes a word that was never written. An APB reset alone resets the
       transfer toggle, so the core adopts the defaults only after an odd
       number of writes. After a core reset alone nothing keeps out a
       concurrent write.
     - high
     - Staging registers, a commit into a held set and a four-phase
       request. The core loads its shadow set on the synchronized request
       and applies it at a segment boundary. Flags and counts are kept on
       ``pclk``, and the core pulls the held set after ``rst_n``.
     - Bench runs commits, apb_reset and core_reset, each with a commit in
       the first cycle after the reset ends.
     - passes on the RTL (c05b992)
   * - R6
     - ``rst_n`` pulses after input beat 200. The source goes on at beat
       201, which is counted as beat 1, so all later segments are out of
       phase. A payload cut after output beat 7 runs into the next one.
     - high
     - A segment is coded only when ``mb_last`` comes with beat 480. An
       early ``mb_last`` discards the beats so far, and beat 480 without
       ``mb_last`` discards up to the next ``mb_last``. Both set FRAMING
       and count a dropped segment. The formatter is reset with ``rst_n``
       (Turnstone-DVE interface, section 11).
     - Bench run core_reset with ``rst_n`` at input beat 200 and at output
       beat 7, bench run framing with ``mb_last`` early, late and missing,
       and ``tests/run_xcheck.sh``.
     - passes on the RTL (c05b992)
   * - R7
     - A flat segment fits at QNO 15. Refinement adds one to macroblock 0,
       the 4-bit number wraps to 0, which fits, and all macroblocks end at
       the coarsest number.
     - medium
     - Only macroblocks below QNO 15 are refined.
     - Bench run flat_first, all five macroblocks expected at QNO 15.
     - passes on the RTL (c05b992)
   * - R8
     - QNO 0 does not fit. Counts of 1,700 bits a macroblock give 5,820
       bits of overflow (182 words), and the 8-bit address wraps onto
       payloads 0 and 1.
     - medium
     - The overflow store ends at word 255, and codes that find no room
       are dropped in the order of the Turnstone-DVE specification, section
       9.5.
     - Bench run noise, a segment where QNO 0 does not fit, bit for bit
       against the model.
     - passes on the RTL (c05b992), with the store case
   * - R9
     - The south macro row needs 416.64 + 40 + 784.48 + 150 + 416.64 =
       1,807.76 um against a core 1,800 um wide. Scan adds about 58,000 um2,
       so a core sized before scan starts at 56% instead of 53%.
     - high
     - Utilization is measured after scan and before the clock tree, which
       gives about 2.13 mm2 (1,850 x 1,155 um). The pin window is 110 to
       150 um, and a narrower core moves the aspect ratio toward 1.7:1.
     - ``scripts/check_floorplan`` in CI on the first placed database
       (utilization, pin sides, macro legality).
     - passes in CI on the placed database (53.0%)
   * - R10
     - The clock pin is about 400 um off centre and the farthest sinks
       2.2 mm away. A tool-built tree at 0.74 to 0.88 ns/mm with its gate
       and leaf stages gives 2.45 to 2.78 ns with derate, against the
       2.7 ns limit.
     - medium
     - A placed trunk of ``sg13g2_buf_16`` about every 300 um on a
       double-width rule from the pin to the centre of the band, clusters of
       at most 8 below it, and small gated banks.
     - Trial clock tree on the first placed database and the clock script
       on the routed database, insertion delay and skew at the slow corner.
     - passes on the routed database of run 016 after the ECO: 2.145 ns and 0.560 ns with sign-off's slow extraction, the SRAMs clocked ahead of their read registers (run 011 at 115 MHz: 2.088 ns and 0.253 ns)
   * - C1
     - Bit counts leave out the end-of-block codes. A macroblock that codes
       no pair under a QNO keeps the count of the previous segment, so a
       flat macroblock is selected from stale counts.
     - high
     - Each block adds its 4-bit end-of-block code. All counts are then
       written in each segment, and the first write of a count replaces its
       old value.
     - Bench run flat_first, case flatmix.
     - passes on the RTL (c05b992)
   * - C2
     - An APB reset during a commit returns the held set to its defaults
       while the core is taking it, and the core loads the defaults.
     - high
     - The core copies the held set into a capture register and loads its
       shadow only when the request is still high four core cycles later.
     - Bench run apb_reset.
     - passes on the RTL (c05b992)
   * - C3
     - A commit while a transfer was open got wait states. During a core
       reset the open transfer cannot finish, so a second commit holds the
       APB bus until the core leaves reset.
     - high
     - A commit while a transfer is open completes at once with
       ``apb_slverr``, and BUSY in STATUS shows the open transfer.
     - Bench run core_reset.
     - passes on the RTL (c05b992)
   * - C4
     - The segment at which new thresholds apply was not defined, so a
       commit during traffic could not be checked against the model.
     - medium
     - The transform loads its active set from the shadow set when it
       starts a segment.
     - Bench run commits, with a commit while idle and commits while
       segments 1 and 2 of case ``commit_wait`` wait in an input buffer.
     - passes on the RTL
   * - C5
     - An ``mb_last`` on every beat drops a segment per beat, faster than
       the status handshake can report, so dropped segments go uncounted.
     - medium
     - Four-bit event accumulators in the core, with ``mb_ready`` held low
       while the dropped accumulator stands at 15.
     - Bench run framing.
     - passes on the RTL (c05b992)

A row is closed when the check in its covering column passes on the current
design. Later changes to the architecture are reviewed in the same way and
added to the table.
