Run 016: Release 1.3, 2-4-8 scan and saturating accumulators
============================================================

Run 016 lays out the RTL of commit 3409024, in which the 2-4-8 scan of
the transform's write side follows IEC 61834-2 and the coded and
overflowed status accumulators saturate at 15. Constraints, floorplan,
power grid and clock-tree hook are those of run 015. The block was laid
out by a new run of the flow from the changed RTL, not by an ECO on run
015's database::

    git clone ... repo && cd repo && make signoff GRADE=135 CPUS=0-7

The first attempt, from commit 25b7400, stopped at the closing check of
the ECO stage. The second, from commit 6be02b8 in the same checkout, kept
the flow's databases, whose inputs had not changed, and redid the
extraction, the ECO stage and everything after it.

First attempt: slew after the ECO stage
---------------------------------------

Synthesis gave 37,662 cells (run 015: 37,788). The clock-tree step gave
19 read registers their own clock buffer and placed 245 hold buffers,
global routing 22 more, and detailed routing ended with no violation.
Sign-off's extraction of the routed block gave +0.124 ns of setup and
-0.048 ns of hold (``u_in_buf1`` data input 15). The ECO stage added five
port buffers, one fanout buffer and 14 hold buffers, and its closing check
on its own extraction stopped the make::

    max slew
    u_coef_buf1.u_macro/A_DIN[16]           0.60    0.62   -0.02 (VIOLATED)
    CHECK func setup 0.124 hold 0.011 slew_violations 1
    Error: eco_check.tcl, 27 mode func still misses after the ECO

The net ``transform_coef_data[16]``, an ``sg13g2_o21ai_1`` driving the
SRAM pin, a buffer and an antenna diode, was not rerouted by the stage:
its wire has the same length and segment count before and after. Its
rising slew is 0.55 ns on sign-off's extraction and 0.62 ns on the
stage's own, so the stage's slew repair, with 5% in hand, did not see it.
The stage now repairs slew with 15% in hand (commit 6be02b8), which covers
that difference.

Second attempt
--------------

The ECO stage then repaired six slews and one fanout with seven buffers,
added five port buffers and 14 hold buffers, rerouted 197 nets, and its
closing check passed in both modes::

    CHECK func setup 0.124 hold 0.011 slew_violations 0
    CHECK shift setup 6.378 hold 0.011 slew_violations 0

Verdict
-------

Sign-off gave its verdict 10,313 s after it began, nearly all of it DRC::

    PASS  slack        42 of 42 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 482 s
    PASS  power        4 of 4 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  rtl          7 of 7 items passed, 1380 s
    PASS  lvs          12 of 12 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 10313 s
    SIGNOFF PASS dve: 30 passed; not applicable: lock, rebuilt, levels, record

    figures: bench_segment_cycles=2907 bench_latency_cycles=6291 synth_cells=37656
             power_mw=50.481 setup_slack_ns=0.12396 hold_slack_ns=0.010887

The mutant survivors are the seven of run 015. The project's checks after
it passed up to the lockstep comparison, which failed::

    SCAN PASS  16 chains, 5969 flops
    XCHECK PASS 317 samples
    PASS  utilization 53.7% within 53 +/- 2 points (cells 657684 um2, macros 558622 um2)
    check_floorplan: all passed
    insertion delay (ns)      2.145  limit 2.700  u_transform.u_motion.field[13]$_DFF_P_/CLK
    skew (ns)                 0.560  limit 0.600
    clock_report: PASS
    bitcount_report: wrote build/bitcount_report.txt
    part 10: 5 segments, 180 register rounds, 28025 cycles compared, 0 with a mismatch
     part 11 stopped with status 124, see build/lockstep/base
    LOCKSTEP FAIL

Parts 0 to 10 compared 305,750 cycles without a mismatch. Part 11 takes
the noise run of the bench (a noise segment, a store segment and seven
noise segments while the APB side is in reset) and ran into the script's
limit of 570 s for one part. So ``make signoff`` stopped with exit status
2, and ``make views`` and ``make views-check`` did not run on this
database.

Correction: an earlier text of this record gave part 11 as the new
``status_saturation`` run. The lockstep bench holds no such run, nor the
2-4-8 scan segment that now ends the bench's ``modes`` run. On run 017's
netlist, synthesized from the same inputs (37,662 cells), part 11 passed
beside part 10 on otherwise idle cores in 176 to 203 s, with 39,127 cycles
compared. Why it took
over 570 s in run 016 was not found: the load on the cores of the
comparison at that time was not recorded. Run 017 gives the script a
limit of 1,800 s a part and prints each part's time.

Against run 015
---------------

.. list-table:: Run 016 against run 015
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Setup, func slow
     - +0.036 ns
     - +0.124 ns (``u_coef_buf0.read_register[0]``)
   * - Hold, fast
     - +0.012 ns
     - +0.011 ns (``u_in_buf1`` data input)
   * - Insertion delay, slow
     - 2.118 ns
     - 2.145 ns
   * - Skew, slow
     - 0.540 ns
     - 0.560 ns
   * - Utilization after scan
     - 53.8%
     - 53.7%
   * - Segment period
     - 2,906 cycles
     - 2,907 cycles
   * - Latency
     - 6,292 cycles
     - 6,291 cycles
   * - Power in the workload
     - 50.67 mW
     - 50.48 mW
   * - Routed area
     - 1,308,014 um2
     - 1,305,280 um2
   * - Static drop, VDD and VSS
     - 0.09%, 0.08%
     - 0.07%, 0.08%

The segment period and latency move by one cycle because the cases were
regenerated with the standard's scan.

Not run
-------

The views and their check, ``signoff run --release``, the 115 MHz grade
and part 11 of the lockstep comparison to its end.

