Run 010: Release
================

Run 010 is ``make signoff`` from a clean checkout of commit 44e5798::

    git clone ... repo && cd repo && make signoff

It differs from run 008 in three ways. Synthesis keeps every register where
the RTL has it (``synth -nordff -nofsm``), the flow's scan-free constraints
time the resets' release as shift mode does, and the ECO stage repairs hold
with 10 ps in hand. The final report also times the routed block on
sign-off's corner scaling. Run 009 (``runs/009-register-pairing.rst``)
gives the causes.

Flow
----

The table below gives each stage of the base run on eight threads.

.. list-table:: Stages of run 010
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 0.8 min
     - 37,798 cells, 5,969 flops
   * - Floorplan and placement
     - 3.5 min
     - utilization after scan 53.8% on the placed database; no overflow
   * - Clock tree
     - 1.5 min
     - setup +0.22 ns, hold +0.15 ns after 1,623 hold buffers
   * - Global route and repair
     - 8.6 min
     - no overflow (Metal2 45.0%, Metal3 44.3%, Metal4 13.3%, Metal5
       7.8%); 69 buffers for slew, fanout and capacitance, 288 for hold
   * - Detailed route
     - 20.4 min
     - 0 violations, 17 diodes
   * - Fill, report, GDS
     - 2.8 min
     - 1,334,670 um2 of cells and macros, 58.9% utilization

The final report, on sign-off's corner scaling, read::

    [INFO FLW-0951] Final slow min slack 0.134 ns at u_in_buf0.u_macro/A_DIN[21] (hold)
    [INFO FLW-0951] Final fast min slack -0.008 ns at u_in_buf0.u_macro/A_DIN[21] (hold)

ECO stage
---------

On sign-off's extraction of the base database the ECO stage's view read
the same fast hold::

    CHECK func setup 0.753 hold -0.008 slew_violations 0
    CHECK shift setup 7.760 hold -0.008 slew_violations 0

It buffered two port nets and two nets over the fanout limit, added one
hold buffer, and rerouted 180 nets. Its check of the result passed::

    CHECK func setup 0.593 hold 0.035 slew_violations 0
    CHECK shift setup 7.760 hold 0.035 slew_violations 0

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dve.toml -j 15 --record`` on the
ECO database::

    OPEN  rtl          5 of 6 items passed, 861 s
    PASS  drc          3 of 3 items passed, 4391 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN dve (not signed off): 29 passed; open: rtl; not applicable: lock, rebuilt, levels, record

Every other check passed, among them ``slack`` (42 items), ``clocks``,
``electrical``, ``lvs``, ``ir``, ``power``, ``gatesim`` (22 items),
``coverage`` (99.7% of lines and 99.6% of branches by the design's own
bench) and ``mutants`` (90.0% of all and 80.0% of control mutants killed).
The three goals passed: a segment every 2,906 cycles (at most 7,100),
latency 6,292 cycles (at most 9,000) and a die of 2,292,607 um2 (at most
2,292,607). In the clean checkout ``lock`` had no lock to compare with;
``signoff run --only lock`` in the working repository passes. The figures
stand in ``runs/signoff.csv``. The whole ``make signoff`` took 2 hours and
20 minutes, 73 of them in DRC.

The ``rtl`` check fails only on its pending row. Every register pairs but
the four that synthesis ties to 1, and the 120 next states that it lists
come through them::

    fail registers: 120 of 6217 registers' next states differ from the RTL
    note: 4 registers of the RTL have no partner: u_transform.u_dct.u_column.sums[0].choice[0],
          u_transform.u_dct.u_column.sums[4].choice[0], u_transform.u_dct.u_row.sums[0].choice[0],
          u_transform.u_dct.u_row.sums[4].choice[0]
    note: every difference comes through those registers

The table below compares run 010 with run 008 (ns unless noted).

.. list-table:: Run 008 and run 010 after the ECO
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Setup, func, slow
     - +0.858
     - +0.593
   * - Hold, func and shift, fast
     - +0.042
     - +0.035
   * - Removal, func, fast
     - +0.252
     - +0.260
   * - Removal, shift, fast
     - +0.021
     - +0.238
   * - Hold, func and shift, slow
     - +0.176
     - +0.157
   * - Flow's final fast hold against sign-off
     - +0.048 against +0.042 (stock report)
     - -0.008 against -0.008 on the base database, +0.035 after the ECO
   * - Synthesized cells, flops
     - 38,460, 6,054
     - 37,798, 5,969
   * - Utilization after scan, before the tree
     - 53.0% (run 003's figure)
     - 53.8% (floorplan check)
   * - Cells and macros after the ECO
     - 1,338,491 um2
     - 1,334,751 um2
   * - Clock insertion and skew at slow
     - 2.094, 0.329
     - 2.108, 0.321
   * - Static drop, VDD and VSS
     - 0.07%
     - 0.06% and 0.07%
   * - Power in the workload
     - 42.8 mW
     - 43.0 mW
   * - DRC
     - 0 markers
     - 0 markers
   * - ``rtl`` unpaired registers, RTL and netlist
     - 194, 161
     - 4, 0
   * - ``rtl`` next states differing
     - 830 of 6,067
     - 120 of 6,217

Setup lost 0.265 ns, since the lanes' and the coder's code tables now
follow their amplitude registers as in the RTL, instead of ahead of them.
The worst setup path ends at ``u_transform.u_dct.u_weight.operand_weight[8]``.
The worst hold endpoint is ``A_DIN[14]`` of ``u_seg_buf0`` from
``u_pack.port_data[14]`` in both modes. The shift removal at
``u_core_reset_sync`` rose from +0.021 to +0.238 ns, since the flow now
repairs it.

Project scripts
---------------

``make signoff`` then ran the project's scripts on the ECO database, each
of which passed::

    SCAN PASS  16 chains, 5969 flops
    XCHECK PASS 317 samples
    check_floorplan: all passed
    clock_report: PASS
    bitcount_report: wrote build/bitcount_report.txt
    Simulate  214 s, 345019 cycles compared
    LOCKSTEP PASS
    VIEWS PASS

The floorplan check on the placed database read::

    PASS  utilization 53.8% within 53 +/- 2 points (cells 660578 um2, macros 558622 um2)

The clock script read 2.108 ns of insertion delay and 0.321 ns of skew for
``clk`` at slow (0.925 and 0.132 ns at fast). The register file's worst
lane setup and its storage flops' skew are given in the integration notes.
The views check found every model figure within 2 ps of flat timing. After
the run, ``make views-check-bad`` rejected the abstract without
``mb_valid``, and ``scripts/rtl_lockstep.sh --break --part 8`` caught both
damaged copies of run 010's netlist, once its packer damage no longer
depended on the gate that synthesis maps (commit df00ec4); before that fix
it stopped without a verdict, since the gate is now an ``a21o``.

Not checked
-----------

DRC and LVS take the kit's SRAMs as black boxes, and DRC did not check
density. The lockstep comparison and the scan shift simulation leave out
what the README's open items list. The timing models cover the func mode
only.
