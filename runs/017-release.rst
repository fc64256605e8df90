Run 017: Release 1.3, repeat of run 016 with the release bars
==============================================================

Run 017 builds the RTL of release 1.3 again from a clean checkout, with
the flow inputs of run 016, and judges it with the release bars of
sign-off, which compare every main figure with the record of run 016 and
allow nothing to be open. It was run because run 016 stopped at the
lockstep comparison, so its views were never written. The lockstep script
of commit 29a7236 gives a part 1,800 s in place of 570 s and prints each
part's time (run 016's record says what is known of its time-out). Nothing
that the flow reads changed between run 016 and this run::

    git clone ... repo && cd repo
    make eco GRADE=135 CPUS=0-7 NUM_CORES=8
    signoff run signoff/dve.toml --release -j 13
    scripts/scan_shift_sim.sh build/flow/results/ihp-sg13g2/dve/eco/6_final.odb
    bash tests/run_xcheck.sh
    make check-floorplan clock-report bitcount-report rtl-lockstep views views-check

These are the steps of ``make signoff``, with ``--release`` in place of
``--record``: sign-off refuses to record in a release run, and the record
of run 016 (``runs/signoff.csv``) is the one that the release compares
with. The flow and ECO stage ran from commit 4ad2910, whose flow inputs
are those of 29a7236, and everything after them from 29a7236. The project
checks ran beside sign-off, on its extraction, once that was written.

Flow and ECO stage
------------------

Every step gave run 016's figures. Synthesis gave 37,662 cells, and
sign-off's extraction of the routed block gave +0.124 ns of setup and
-0.048 ns of hold before the ECO stage. The stage added five port
buffers, seven slew and fanout buffers and 14 hold buffers, rerouted 197
nets, and closed::

    CHECK func setup 0.124 hold 0.011 slew_violations 0
    CHECK shift setup 6.378 hold 0.011 slew_violations 0

The routed area after the ECO is 1,305,280 um2, as in run 016.

Verdict
-------

Sign-off took 832 s, since a release leaves out the kit's extra DRC
rules above 10,000 cells::

    PASS  slack        42 of 42 items passed, 140 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 662 s
    PASS  lvs          12 of 12 items passed, 820 s
    PASS  drc          3 of 3 items passed, 832 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       1 of 1 items passed, 73 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_segment_cycles=2907 bench_latency_cycles=6291 synth_cells=37656
             power_mw=50.481 setup_slack_ns=0.12396 hold_slack_ns=0.010887
    SIGNOFF PASS dve: 32 passed; not applicable: rebuilt, levels

Every figure equals run 016's record. The mutant survivors are the seven
of runs 015 and 016. The worst setup path is the read path of
``u_coef_buf0`` (``A_DOUT[0]`` to ``read_register[0]``), and the worst
hold endpoint is ``u_in_buf1`` data input 7 in both modes. Removal has
+0.308 ns in ``func`` and +0.063 ns in ``shift`` (``presetn`` into the APB
reset synchronizer), and the static drop is 0.07% on ``VDD`` and 0.08% on
``VSS``.

A release leaves out the kit's extra DRC rules above 10,000 cells, so
they were run on the same database by ``signoff run signoff/dve.toml
--only drc --out build/signoff/drc-extra -j 8``, beside the other
checks::

    PASS  drc          3 of 3 items passed, 4787 s
            note: density was not checked

Project checks
--------------

All passed on the ECO database::

    SCAN PASS  16 chains, 5969 flops
    XCHECK PASS 317 samples
    PASS  utilization 53.7% within 53 +/- 2 points (cells 657684 um2, macros 558622 um2)
    check_floorplan: all passed
    insertion delay (ns)      2.145  limit 2.700  u_transform.u_motion.field[13]$_DFF_P_/CLK
    skew (ns)                 0.560  limit 0.600
    clock_report: PASS
    storage clock sinks           960
    skew (ns)                   0.200
    part 11 ran 269 s of 1800 s
    Simulate  269 s, 344877 cycles compared
    LOCKSTEP PASS
    VIEWS PASS

The views check found every setup and hold figure of the models within
1 ps of flat timing at the 20 fF port load, and the clock-to-output
tables at most 10.64 ps off flat timing between their load indices, on
``scan_out``.

The lockstep parts ran while sign-off's checks used most of the cores.
The longest, parts 0, 8 and 11, took 201 to 269 s.

The lockstep bench then took the main bench's ``status_saturation`` run
as a part 12 of its own and the 2-4-8 segment at the end of part 7, with
``pclk`` stopped as in the main bench and the segment's payload words
checked under a mask. On run 017's synthesized netlist, with all 13 parts
on cores that the kit's extra DRC rules partly shared::

    part 7: 5 segments, 237 register rounds, 35450 cycles compared, 0 with a mismatch
    part 12: 34 segments, 3 register rounds, 113048 cycles compared, 0 with a mismatch
    part 12 ran 618 s of 1800 s
    Simulate  618 s, 464823 cycles compared
    LOCKSTEP PASS

The self-test on the same netlist (``scripts/rtl_lockstep.sh --break``)
caught both damaged copies, exit status 1::

    Self-test: the damaged packer mismatched in 13 of 13 parts
    BENCH ERROR netlist register 0x00c reads 0000ffdf, expected 0000ffff (cycle 223, staging read-back)
    Self-test: the damaged register bit failed the register map checks in part 8

The ``status_saturation`` run then got a last step, 17 segments coded
with ``pclk`` stopped before the first of them, after which 15 coded and
16 overflowed segments are expected. On the same netlist part 12 passed
again, with part 7 beside it; parts 0 to 11 do not run that step and were
not repeated::

    part 12: 51 segments, 3 register rounds, 167991 cycles compared, 0 with a mismatch
    part 12 ran 851 s of 1800 s
    LOCKSTEP PASS

The same routed database timed at 8.695 ns with the 115 MHz constraints,
by the ECO stage's own check script on sign-off's extraction, has
+1.412 ns of setup at the slow corner (run 015: +1.324 ns).

Not run
-------

The 115 MHz grade was not taken through the flow.
