Run 011: Release 1.1
====================

Run 011 is ``make signoff`` from a clean checkout of commit dced443::

    git clone ... repo && cd repo && make signoff

It differs from run 010 in the RTL and in the hand-off views. The flow, the
constraints, the ECO stage and the sign-off configuration are those of run
010.

RTL change
----------

Run 010's ``rtl`` check listed four registers as only in the RTL, in its
``points.txt`` and in its notes::

    note: 4 registers of the RTL have no partner: u_transform.u_dct.u_column.sums[0].choice[0],
          u_transform.u_dct.u_column.sums[4].choice[0], u_transform.u_dct.u_row.sums[0].choice[0],
          u_transform.u_dct.u_row.sums[4].choice[0]

Their input is 1 for every position and mode of those frequencies and they
have no reset, so synthesis replaces each by its constant, and no netlist
of the design has held them. Under the RTL freeze this report is the reason
for the change. In ``rtl/dve_dct_pass.v`` every sign or product-choice bit
of the decode that takes one value for every position and mode of its
frequency is now that constant (64 bits over the two passes); the bits
that vary stay registers in the same stage. The datapath and its pipeline
are unchanged, and the RTL holds 64 fewer register bits (5,530 plain
flip-flop bits after ``proc``, from 5,594).

Before any flow run, the check ran with the changed RTL against run 010's
ECO database (``signoff run signoff/dve.toml --only rtl --out
build/signoff/rtl-1.1``)::

    PASS  rtl          7 of 7 items passed, 247 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 3 of 19567 compare points rest on 20000 random cycles
                  (u_pack.u_spill.block_end[0], u_pack.u_spill.block_end[1], u_pack.u_spill.block_end[2])
            note: nothing fails under the pending row dve:rtl:* in signoff 1.6d: remove the row if its fault is mended

Its ``points.txt`` holds only the three undecided ``block_end`` registers.
Every register pairs, 6,145 of 6,148 next states are proved and the other
three pass 64 random runs of 20,000 cycles. The pending row was removed.

The bench, coverage and mutants ran on the changed RTL (``signoff run
--only lock,design,bench,coverage,mutants``) and passed: 15 bench runs,
99.7% of lines and 99.6% of branches, 90.0% of all and 80.0% of control
mutants. The scores did not move. The draw changed by one mutant, since its
text moved: run 010's mutant 1 (``'magnitude == 12'd1138' inverted`` in the
column pass's ``sums[4].choice``, caught) left it and mutant 13
(``u_row.sums[0].next[5]`` stuck at 0, caught by ``test=flat_first``) came
in. The survivors are those of run 010.

Flow
----

The table below gives each stage of the base run on eight threads.

.. list-table:: Stages of run 011
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 0.8 min
     - 37,794 cells, 5,969 flops
   * - Floorplan and placement
     - 3.1 min
     - utilization after scan 53.7% on the placed database; no overflow
   * - Clock tree
     - 1.6 min
     - setup +0.46 ns, hold +0.15 ns after 1,569 hold buffers
   * - Global route and repair
     - 10.1 min
     - no overflow (Metal2 44.7%, Metal3 44.3%, Metal4 12.9%, Metal5
       7.8%); 71 buffers for slew, fanout and capacitance, 147 for hold
   * - Detailed route
     - 13.9 min
     - 0 violations
   * - Fill, report, GDS
     - 2.5 min
     - 1,328,377 um2 of cells and macros, 58.6% utilization

The synthesized netlist has the same 5,969 flops as run 010's and four
cells fewer, but a different structure: ABC maps the changed input
otherwise (for example 2,174 ``a21oi_1`` against 2,082, 958 ``buf_2``
against 850). Placement, the tree and routing follow from it.

The final report, on sign-off's corner scaling, read::

    [INFO FLW-0951] Final slow max slack -0.042 ns at u_transform.u_motion.u_motion_gate.u_cell_copy5/SCE (setup)
    [INFO FLW-0951] Final slow min slack 0.051 ns at u_seg_buf0.u_macro/A_BM[15] (hold)
    [INFO FLW-0951] Final fast min slack -0.010 ns at u_seg_buf0.u_macro/A_BM[15] (hold)

The setup figure is the flow's scan-free view, which times ``scan_en``
into the clock gates' test inputs at the functional period (run 010:
+0.410 ns at another gate). Neither sign-off mode has that path: ``func``
holds ``scan_en`` at 0 and ``shift`` runs at 40 ns.

ECO stage
---------

On sign-off's extraction of the base database the ECO stage's view
read::

    CHECK func setup 0.815 hold -0.010 slew_violations 0
    CHECK shift setup 7.726 hold -0.010 slew_violations 0

It buffered two nets over the slew limit and two over the fanout limit,
added three hold buffers, and rerouted 184 nets. Its check of the result
passed::

    CHECK func setup 0.814 hold 0.031 slew_violations 0
    CHECK shift setup 7.734 hold 0.031 slew_violations 0

The ECO database equals that of a rehearsal of the same flow inputs from
commit 03d87ab, byte for byte.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dve.toml -j 15 --record`` on the
ECO database::

    PASS  rtl          7 of 7 items passed, 586 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 3 of 19567 compare points rest on 20000 random cycles
                  (u_pack.u_spill.block_end[0], u_pack.u_spill.block_end[1], u_pack.u_spill.block_end[2])
    PASS  lvs          12 of 12 items passed, 699 s
    PASS  drc          3 of 3 items passed, 3947 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dve: 30 passed; not applicable: lock, rebuilt, levels, record

Every check passed, among them ``rtl`` (7 items, as in the check before
the flow), ``slack`` (42 items), ``clocks``, ``electrical``, ``lvs``,
``ir``, ``power``, ``gatesim`` (22 items), ``coverage`` (99.7% of lines and
99.6% of branches by the design's own bench) and ``mutants`` (90.0% of all
and 80.0% of control mutants killed). The three goals passed: a segment
every 2,906 cycles (at most 7,100), latency 6,292 cycles (at most 9,000)
and a die of 2,292,607 um2 (at most 2,292,607). In the clean checkout
``lock`` had no lock to compare with; ``signoff run --only lock`` in the
working repository passes. The figures stand in ``runs/signoff.csv``. The
whole ``make signoff`` took 2 hours and 14 minutes (8,030 s), 66 of them in DRC.

The table below compares run 011 with run 010 (ns unless noted).

.. list-table:: Run 010 and run 011 after the ECO
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Setup, func, slow
     - +0.593
     - +0.814
   * - Hold, func and shift, fast
     - +0.035
     - +0.031
   * - Hold, func, slow
     - +0.157
     - +0.153
   * - Removal, func, fast
     - +0.260
     - +0.237
   * - Removal, shift, fast
     - +0.238
     - +0.267
   * - Synthesized cells (flow), flops
     - 37,798, 5,969
     - 37,794, 5,969
   * - Utilization after scan, before the tree
     - 53.8%
     - 53.7%
   * - Cells and macros after the ECO
     - 1,334,751 um2
     - 1,328,455 um2
   * - Delay cells for hold
     - 1,912
     - 1,719
   * - Clock insertion and skew at slow
     - 2.108, 0.321
     - 2.088, 0.253
   * - Static drop, VDD and VSS
     - 0.06% and 0.07%
     - 0.07% and 0.07%
   * - Power in the workload
     - 43.0 mW
     - 42.5 mW
   * - DRC
     - 0 markers
     - 0 markers (862 rules)
   * - ``rtl`` unpaired registers, RTL and netlist
     - 4, 0
     - 0, 0
   * - ``rtl`` next states
     - 120 of 6,217 differing
     - 6,145 of 6,148 proved, 3 on random cycles

Every move comes from the netlist that ABC maps from the changed input; the
logic is that of run 010. Setup gained 0.221 ns: run 010's worst path, from
``u_transform.count[0]`` to ``u_transform.u_dct.u_weight.operand_weight[8]``,
now has +1.219 ns, and the worst path ends at the enable of the packer's
port clock gate (``u_pack.u_port_gate.u_cell_copy2/GATE``), which had
+0.764 ns in run 010. The worst hold endpoint moved from ``A_DIN[14]`` to
``A_BM[23]`` of ``u_seg_buf0``, driven by ``u_pack.port_mask[23]``; the ECO
stage repairs hold with 10 ps in hand in both runs. The tree's latest sink
is now in the packer (``u_pack.u_coder.slot_area[0]``, 2.088 ns) and its
earliest arrives 0.049 ns later than in run 010, so the skew fell by
0.068 ns. The clock tree's hold repair inserted 1,569 delay cells instead of
1,623 and global routing's 147 instead of 288, which gives the smaller area
and power.

Project scripts
---------------

``make signoff`` then ran the project's scripts on the ECO database, each
of which passed::

    SCAN PASS  16 chains, 5969 flops
    XCHECK PASS 317 samples
    check_floorplan: all passed
    clock_report: PASS
    bitcount_report: wrote build/bitcount_report.txt
    Simulate  405 s, 345019 cycles compared
    LOCKSTEP PASS
    VIEWS PASS

The floorplan check on the placed database read::

    PASS  utilization 53.7% within 53 +/- 2 points (cells 658137 um2, macros 558622 um2)

The clock script read 2.088 ns of insertion delay and 0.253 ns of skew for
``clk`` at slow (0.922 and 0.109 ns at fast). After the run,
``make rtl-lockstep-bad`` caught both damaged copies of run 011's
netlist (the packer in 12 of 12 parts, the register bit in part 8), and
``make views-check-bad`` rejected both damaged views, each for its own
damage::

    FAIL func slow mb_ready rise_min clk: early model 3.4220 is later than flat 3.3220
    FAIL func slow mb_ready fall_min clk: early model 3.3248 is later than flat 3.2249
    check_views rejected an abstract without mb_valid as it should
    check_views rejected an early model with mb_ready 100 ps late as it should

Views
-----

``make views`` wrote the eight timing models, one OpenROAD session each,
and ``make views-check`` passed on them (``VIEWS PASS``, 5 minutes). Every
late figure lies within 2 ps of flat timing, and every early clock to
output 10 to 20 fs before the flat earliest output, in both modes and at
both corners. The table below gives the clock-to-output figures of the
``func`` models, the worst bit of each group, from ``model_table.txt``
(ns). The ``shift`` models give the same figures.

.. list-table:: Clock to output in the func models of run 011 (ns)
   :header-rows: 1

   * - Outputs
     - Clock
     - Slow, late model
     - Slow, early model and flat earliest
     - Fast, late model
     - Fast, early model and flat earliest
   * - ``mb_ready``
     - ``clk``
     - 4.630
     - 3.225
     - 1.909
     - 1.370
   * - ``dif_data``
     - ``clk``
     - 2.950
     - 2.289
     - 1.287
     - 0.998
   * - ``dif_valid``
     - ``clk``
     - 2.662
     - 2.561
     - 1.174
     - 1.120
   * - ``dif_last``
     - ``clk``
     - 2.459
     - 2.382
     - 1.071
     - 1.027
   * - ``scan_out[14:0]``
     - ``clk``
     - 3.757
     - 2.437
     - 1.515
     - 1.056
   * - ``apb_rdata``
     - ``pclk``
     - 1.660
     - 1.334
     - 0.693
     - 0.568
   * - ``apb_ready``
     - ``pclk``
     - 1.503
     - 1.455
     - 0.639
     - 0.617
   * - ``apb_slverr``
     - ``pclk``
     - 1.399
     - 1.366
     - 0.603
     - 0.588
   * - ``scan_out[15]``
     - ``pclk``
     - 1.602
     - 1.518
     - 0.672
     - 0.634

Release 1.0 gave the chip only the late arc, so its hold checks on
``mb_ready`` would have been 1.405 ns optimistic at slow and 0.539 ns at
fast on this database. The resolved SDC files now name the database and
the extraction relative to the repository, but their header reads "at
commit dced443 (with uncommitted changes)": ``--record`` rewrites
``runs/signoff.csv`` before ``make views`` runs, so the checkout is no
longer clean at that point.

Release bars
------------

After the run, ``signoff run signoff/dve.toml --release`` ran in the
working repository on run 011's databases (``-D base=... -D results=...``,
``--out build/signoff/release-1.1``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1216 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dve: 32 passed; not applicable: rebuilt, levels

Here ``lock`` compared the limits with the locked copy and ``record`` the
figures with ``runs/signoff.csv``. At the release bars the DRC leaves out
the kit's extra rules for a design of this size; the ``make signoff`` run
above ran them and found no marker.

Not checked
-----------

DRC and LVS take the kit's SRAMs as black boxes, and DRC did not check
density. The register comparison and the lockstep comparison hold
``scan_en`` and ``test_mode`` at 0. The timing models are held to flat
timing at the constraints' 20 fF port load only; the README's open items
give what a measurement on run 010's database found at other loads.
