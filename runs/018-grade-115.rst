Run 018: 115 MHz grade of release 1.3
======================================

Run 018 takes the RTL of release 1.3 through the flow and sign-off at the
115 MHz grade (8.695 ns), which no release since 1.1 had been built at.
The grade changes the core period in ``design.json`` and both SDC files,
and nothing else::

    git clone ... repo && cd repo        # commit e9773d9
    make eco GRADE=115 CPUS=0-7 NUM_CORES=8
    signoff run signoff/dve.toml --only <every check but record> -j 13
    scripts/scan_shift_sim.sh build/flow/results/ihp-sg13g2/dve/eco/6_final.odb
    make check-floorplan clock-report bitcount-report GRADE=115 CPUS=0-7

The ``record`` check was left out, because ``runs/signoff.csv`` holds the
figures of the 135 MHz grade, and ``rebuilt`` and ``levels`` have nothing
to judge. The lockstep comparison and the views were not run on this
database, and the four-state check, which reads the RTL, was not repeated.
Synthesis gave the netlist of run 017, equal to
it but for the source paths in its attributes, so the lockstep result of
run 017 applies to it.

Flow and ECO stage
------------------

Synthesis gave 37,662 cells, as at 135 MHz. Before the ECO stage, sign-off's
extraction of the routed block gave +0.629 ns of setup, -0.008 ns of hold
and two slew misses. The stage added four port buffers, ten slew and
fanout buffers and one hold buffer, rerouted 187 nets, and closed::

    CHECK func setup 0.634 hold 0.012 slew_violations 0
    CHECK shift setup 7.716 hold 0.012 slew_violations 0

The routed area after the ECO is 1,305,499 um2.

Verdict
-------

Sign-off, with the kit's extra DRC rules::

    PASS  slack        42 of 42 items passed, 149 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  lvs          12 of 12 items passed, 675 s
    PASS  drc          3 of 3 items passed, 4690 s
            note: density was not checked
    PASS  faults       1 of 1 items passed, 65 s
    figures: bench_segment_cycles=2907 bench_latency_cycles=6291 synth_cells=37656
             power_mw=43.018 period_ns=8.695 setup_slack_ns=0.63378 hold_slack_ns=0.012298
    SIGNOFF PARTIAL dve (not signed off): 31 passed; not run: rebuilt, levels, record

Every check that ran passed. The verdict is PARTIAL only because the
three checks named were left out, as above.

The worst setup path at 8.695 ns runs from ``u_pack.u_stream.space_left``
to ``u_pack.u_coder.coef_word`` (+0.634 ns). The worst hold endpoint is
``u_in_buf0`` data input 23 (+0.012 ns), and removal has +0.286 ns in
``func`` and +0.053 ns in ``shift``. The static drop is 0.07% on each
rail.

Project checks
--------------

All passed on the ECO database::

    SCAN PASS  16 chains, 5969 flops
    PASS  utilization 53.7% within 53 +/- 2 points (cells 657656 um2, macros 558622 um2)
    check_floorplan: all passed
    insertion delay (ns)      2.169  limit 2.700  u_transform.u_dct.u_row.u_multiples.times_181[1]$_DFF_P_/CLK
    skew (ns)                 0.494  limit 0.600
    clock_report: PASS
    storage clock sinks           960
    skew (ns)                   0.233

Against run 017
---------------

.. list-table:: Run 018 (115 MHz) against run 017 (135 MHz)
   :header-rows: 1

   * - Figure
     - Run 017, 7.407 ns
     - Run 018, 8.695 ns
   * - Setup, func slow
     - +0.124 ns
     - +0.634 ns
   * - Hold, fast
     - +0.011 ns
     - +0.012 ns
   * - Insertion delay, slow
     - 2.145 ns
     - 2.169 ns
   * - Skew, slow
     - 0.560 ns
     - 0.494 ns
   * - Routed area
     - 1,305,280 um2
     - 1,305,499 um2
   * - Power in the workload
     - 50.48 mW
     - 43.02 mW

The 115 MHz grade has no power target. Release 1.1 drew 42.5 mW at this
period (run 011).

At 8.695 ns the flow repairs less, so the setup margin is 0.634 ns, not
the 1.412 ns that run 017's database shows when timed at 8.695 ns.

Not run
-------

The lockstep comparison and the views, as above.
Release 1.3 stays run 017's database at 135 MHz, which also meets every
115 MHz target; run 018 shows that the grade itself builds and signs off.
