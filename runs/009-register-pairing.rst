Run 009: Registers in Step with the RTL
=======================================

Run 009 is ``make signoff`` from a clean checkout of commit 8bdc375. It
differs from run 008 in synthesis, which now keeps every register where the
RTL has it, and in a final-report hook that times the routed block on
sign-off's corner scaling. It stopped in the ECO stage on a shift-mode
removal miss that no repair had seen. This record also holds the analysis
of the sign-off's register comparison (``rtl``) and of the flow's timing
against sign-off's, both made on run 008's databases.

Register comparison
-------------------

Run 008's ``rtl`` check left 194 RTL registers and 161 netlist registers
without a partner. ``points.txt`` lists registers of the same name on both
sides, for example (lines 1006 and 920)::

    only in the RTL: u_trial.lanes[0].u_lane.length[0]
    only in the final netlist: u_trial.lanes[0].u_lane.length[0]

The check does not print which reader it used. The order of the 194 lines
follows the cell order of its ``read_verilog-written`` design with no step
out of order, against 22 to 77 for the other three reads, and the check's
timestamps agree, so the comparison used ``read_verilog``. Both readers
give the same set of register names.

The two sides are made up as follows.

.. list-table:: Unpaired registers of run 008
   :header-rows: 1

   * - Group
     - RTL
     - Netlist
     - What synthesis did
   * - Lane ``length[0..4]``, 16 lanes
     - 80
     - 80
     - kept under the same name, but fed from flops that the RTL lacks
   * - DCT ``product_*``, both passes
     - 64
     -
     - merged with equal ``u_multiples.times_*`` bits
   * - DCT ``sums[k].choice``
     - 36
     -
     - merged with equal ``choice`` or ``negative`` flops
   * - DCT ``sums[0]`` and ``sums[4]`` ``choice[0]``, both passes
     - 4
     -
     - replaced by the constant 1
   * - ``apb_rdata[18,20,22,26,30]``
     - 5
     -
     - merged with ``apb_rdata[17]``
   * - ``u_out.active`` and four output flags
     - 5
     - 4
     - merged with ``u_ctrl.out_busy``, and the flags that follow it
   * - Unnamed flops ``_63423_`` to ``_63498_``
     -
     - 76
     - added: 4 in each lane and 12 in the coder
   * - ``u_pack.u_coder.slot_area[2]``
     -
     - 1
     - added by recoding the state register

Synthesis duplicated no register. The cause lies in synthesis, in two
stock steps. ``memory_dff`` logged ``merged address FF to cell`` for the
code table of every lane and of the coder, so the amplitude registers
moved behind the tables and ``memory_map`` rebuilt them as unnamed flops
on the length field. Their cone reaches ``length``, ``write_amount`` and
the coder's codes. ``fsm`` recoded the coder's ``slot_area`` one-hot. With
these two undone, every merged register pairs as well, so the merges were
no fault of their own.

``flow/synth.tcl`` now runs ``synth -nordff -nofsm``. On the synthesized
netlist, used on both sides of the check, the figures changed as below.

.. list-table:: Register comparison on the synthesized netlist
   :header-rows: 1

   * - Synthesis
     - RTL only
     - Netlist only
     - Next states differing
     - Outputs, SRAM inputs
     - Flops
     - Cells
   * - Run 008 (final netlist)
     - 194
     - 161
     - 830 of 6,067
     - 5, 2
     - 6,054
     - 38,460
   * - ``-nordff -nofsm``
     - 4
     - 0
     - 120 of 6,217
     - 0, 0
     - 5,969
     - 37,798
   * - the same and ``opt -keepdc`` throughout
     - 0
     - 0
     - 0
     - 0, 0
     - 6,172
     - 40,177

The four left are ``choice[0]`` of ``sums[0]`` and ``sums[4]`` in both DCT
passes. They have no reset and take 1 on every clock, so synthesis ties
them to 1. The check then finds them only in the RTL and leaves the 120
sum and bank bits that they feed unproved, although an unknown of the RTL
matches either value. A ``keep`` attribute on the flops does not hold them
(the constant is set by ``opt_expr`` regardless). Only ``-keepdc`` on every
``opt`` does, which adds about 200 flops and 2,100 cells to the design to
serve the check, so it was not taken. The ``rtl`` row stays in
``signoff/pending`` as a fault of the check, narrowed to these registers.

The lockstep comparison that stands in for the row now also holds the
netlist to the register-map checks of the bench's ``commits`` run
(identity, parameters, reset values, read-back patterns, read-only and
unmapped offsets), besides comparing it with the RTL at every output each
cycle. Its self-test adds a netlist with one staging register bit held,
which the register-map check catches (``register 0x00c reads 0000ffdf,
expected 0000ffff``).

Flow against sign-off
---------------------

The flow repairs hold with 0.15 ns in hand, yet sign-off read +0.042 ns in
func at fast and +0.021 ns of ``rst_n`` removal in shift. The worst slack
of run 008 at each stage is given below (ns). The stage figures other than
the logs' were timed again in OpenROAD on each stage's database.

.. list-table:: Worst slack of run 008 by stage (ns)
   :header-rows: 1

   * - Mode, corner, check
     - Tree repair
     - Global route repair
     - Final report
     - ECO check
     - Sign-off
   * - func slow setup
     - +0.18
     - +0.067
     - +0.475 (flow constraints)
     - +0.858
     - +0.858
   * - func slow hold
     - +0.15 (both corners)
     - +0.150 (both corners)
     - +0.149
     - +0.18
     - +0.176
   * - func fast hold
     - +0.150
     - +0.150
     - +0.048
     - +0.042
     - +0.042
   * - func fast removal
     - +0.244
     -
     - +0.256
     - +0.25
     - +0.252
   * - shift fast hold
     - not timed
     - not timed
     - +0.048 (timed again)
     - +0.04
     - +0.042
   * - shift fast removal
     - not timed
     - not timed
     - +0.020 (timed again)
     - +0.024
     - +0.021

The flow's final report already predicted sign-off's hold at fast within
6 ps. Derates (5%), hold uncertainty and clock propagation are the same in
both, neither mode has a generated clock, and the ECO database timed with
both corners loaded or with the fast corner alone gives +0.042315 ns, as
sign-off does. Two modelling differences remain:

- The stock final report reads its nominal extraction into both corners,
  while sign-off scales capacitance by 1.12 at slow and 0.88 at fast. That
  costs 4.9 ps of hold at fast on ``A_BM[25]`` and makes slow hold 27 ps
  pessimistic. ``flow/final_corners.tcl`` times the block again on the
  scaled extraction.
- Port budgets count from the register nearest the mean clock arrival,
  which each session picks from its own parasitics. The choice moves port
  paths by 5 to 8 ps (ECO check +0.024 ns, sign-off +0.021 ns on ``rst_n``
  removal).

The 0.11 ns lies inside the flow, between the repair's estimate and the
routed extraction. On ``u_pack.port_mask[25]`` into ``A_BM[25]`` of
``u_seg_buf0`` the global-route estimate reads +0.164 ns and the routed
extraction +0.048 ns. The estimate loads the net with 0.1106 pF against
0.0572 pF extracted, and the SRAM's hold time falls steeply with input
slew (0.358 ns at 4 ps, 0.265 ns at 112 ps), so the lighter net costs hold
twice: 49 ps of wire and cell delay and 51 ps more hold requirement. Over
all fast endpoints the SRAM pins lost a median 0.088 ns from estimate to
extraction and the register pins 0.027 ns. The margin is what routing
left, and the design was left as it was for it.

The shift removal was never in the flow's view. The flow's constraints
leave ``test_mode`` free, and they carried func mode's false hold path
from both resets, so no repair saw the bypass that shift mode times. On run
008 it happened to stand at +0.021 ns.

With the hook, run 008's routed block reads as follows::

    [INFO FLW-0951] Final slow min slack 0.176 ns at u_seg_buf0.u_macro/A_BM[25] (hold)
    [INFO FLW-0951] Final fast min slack 0.041 ns at u_coef_buf0.u_macro/A_ADDR[1] (hold)

Sign-off read +0.176 and +0.042 ns after the ECO, so the flow's final
report predicts sign-off's hold within 1 ps. The shift mode stays outside
the final report, since one session can't swap constraints, and the ECO
stage's mode checks give it within 3 ps of sign-off.

Run 008 again
-------------

The flow of commit 2c57ce8 (run 008's flow with the hook) ran from a clean
checkout to the final report and was stopped there. All 74 figures of its
final report equal run 008's, so the flow on eight pinned threads repeats
exactly.

Flow of run 009
---------------

The stages of run 009 on eight threads are given below.

.. list-table:: Stages of run 009
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 0.8 min
     - 37,798 cells
   * - Floorplan and placement
     - 3.2 min
     - no overflow
   * - Clock tree
     - 1.6 min
     - setup +0.22 ns, hold +0.15 ns after 1,621 hold buffers
   * - Global route and repair
     - 8.4 min
     - no overflow, 288 hold buffers
   * - Detailed route
     - 16.2 min
     - 0 violations
   * - Fill, report, GDS
     - 3.0 min
     - 1,334,630 um2 of cells and macros, 58.9% utilization

The final report read::

    [INFO FLW-0951] Final slow min slack 0.146 ns at u_in_buf0.u_macro/A_DIN[21] (hold)
    [INFO FLW-0951] Final fast min slack -0.001 ns at u_in_buf0.u_macro/A_DIN[21] (hold)

The ECO stage buffered two port nets and two nets over the fanout limit,
repaired the one hold endpoint and rerouted 180 nets. Its check of the
result then failed::

    CHECK func setup 0.562 hold 0.010 slew_violations 0
    CHECK shift setup 7.760 hold -0.004 slew_violations 0
    Error: eco_check.tcl, 27 mode shift still misses after the ECO

The miss was ``rst_n`` removal at ``u_core_reset_sync.first_stage`` and
``second_stage`` at fast, after the ECO had routed the port nets again.

Fix
---

Commit 15c957b gives both resets a clocked input delay in the flow's
scan-free constraints, in place of func mode's false hold path, so that
the repairs after placement, after the tree and after global routing hold
the bypass as shift mode times it. The func mode of sign-off keeps the
false path. On run 009's routed block the flow's view then shows the two
removal paths at 0.000 ns, and one ``repair_timing -hold`` puts them at
+0.27 ns. The ECO stage repairs hold with 10 ps in hand, which covers the
choice of reference register for port budgets. Run 010 is the run with
these changes.

Not checked
-----------

Run 009 did not reach sign-off. The synthesis change was checked by
``rtl`` on the synthesized netlist only, and the ``-keepdc`` variant was not
taken through the flow.
