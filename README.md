# Turnstone-DVE

Turnstone-DVE is the DV video-segment encoder of a camcorder and
tape-recorder codec chip, hardened as one flat block (`dve`) on IHP SG13G2
at 135 MHz, with a 115 MHz grade built from the same sources. It takes
shuffled 4:1:1 macroblocks on a 32-bit stream, transforms each segment of
five macroblocks, measures its code size under all 16 quantization numbers
in 16 trial lanes, and codes it into five 77-byte payloads with the finest
numbers that fit. The block holds six SRAM macros and about 30,000
standard cells.

![Routed layout](doc/layout.png)

The picture shows the routed GDS of run 017 after the ECO stage
(`runs/017-release.rst`), drawn by `scripts/layout_picture.py`. The input
buffers stand at the west end, the coefficient buffers in the middle and
the segment buffers at the east end, A buffers along the north edge and B
buffers along the south.

## Speed grades

One variable selects the grade. `scripts/grade.py` writes the core period
into `design.json` and both SDC files, and synthesis, the flow, sign-off
and the views check read it from there.

| Grade | Core period | Selected by |
|---|---|---|
| 135 MHz | 7.407 ns | the committed files, or `make GRADE=135` |
| 115 MHz | 8.695 ns | `make GRADE=115` (rewrites the three lines) |

`make GRADE=N ...` rewrites the files before any stage; without `GRADE`
the files keep their grade, and `make grade-check` reports it. Only the
core period differs between the grades. The port budgets are in ns, the
test ports take 40% of their clock's period, and both resets and every
crossing are bounded by one core period. The sign-off limits name the
115 MHz period as the longest allowed, so sign-off judges each grade's
constraints as written. A block signed off at 7.407 ns also meets every
115 MHz target.

## Targets and results

The table below compares the targets of both grades with run 017, release
1.3: the databases that `make eco` built from a clean checkout at the
135 MHz grade, judged by `signoff run --release` and the project's own
checks (`runs/017-release.rst`). Every figure comes from that run, except
the 115 MHz setup slack, which is run 017's routed database timed in
OpenSTA with the 115 MHz constraints on sign-off's slow extraction.

| Target | 135 MHz grade | 115 MHz grade | Measured in run 017 | Source |
|---|---|---|---|---|
| Segment period, sustained eight-segment run | at most 7,100 cycles | the same | 2,907 cycles on the RTL and on the final netlist | sign-off `bench` and `gatesim`, run `workload` |
| Latency, last input beat to first output word | at most 9,000 cycles at 8 lanes, 1,920 more per further trial pass | the same | 6,291 cycles at 16 lanes (one trial pass) | sign-off `bench` and `goals` |
| Die area | at most 2,292,607 um2 | the same | 2,292,607 um2 (1,913.28 x 1,198.26 um) | sign-off `goals` |
| Synthesized cells | about 31,000 | the same | 37,656 (29,634 without buffers and ties) | sign-off `size` |
| Utilization after scan, before the clock tree | 53 +/- 2% | the same | 53.7% (cells 657,684 um2, SRAMs 558,622 um2) | floorplan check on the placed database |
| Setup slack, 5% OCV, 0.26 ns uncertainty | at least 0 at 7.407 ns | at least 0 at 8.695 ns | +0.124 ns at 7.407 ns (func, slow); shift +6.378 ns; +1.412 ns at 8.695 ns | sign-off `slack`; OpenSTA for 8.695 ns |
| Hold slack, every mode and corner | at least 0 | the same | +0.011 ns (func and shift, fast); removal +0.308 ns (func, fast), +0.063 ns (shift, fast) | sign-off `slack` |
| Clock insertion delay at slow | at most 2.7 ns | the same | 2.145 ns | clock script |
| Clock skew at slow | at most 0.6 ns | the same | 0.560 ns, the SRAMs clocked ahead of their read registers | clock script |
| Static IR drop per rail | at most 3% | the same | 0.07% VDD (0.90 mV), 0.08% VSS (0.92 mV), fed over every TopMetal1 pin | sign-off `ir` |
| Power in the workload | at most 52.4 mW | none | 50.48 mW at 7.407 ns | sign-off `power` |
| DRC, LVS | clean | the same | DRC clean, with the kit's extra rules in a run of their own, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Scan | every flop on a chain | the same | 16 chains, 5,969 flops, all flushed | scan shift simulation |

The power target of the 135 MHz grade is release 1.1's energy per segment
(42.5 mW at 115 MHz) scaled to 135 MHz, plus 5%. The block is flat, so
flat timing across a hierarchy does not apply.

## Status

Release 1.3 is run 017 (`runs/017-release.rst`). It built the RTL of
commit 3409024 from a clean checkout with the flow inputs of run 016, and
`signoff run --release` gave SIGNOFF PASS: 32 checks pass, and `rebuilt`
and `levels` have nothing to judge. The release bars compared every main
figure with the record of run 016, and nothing was open. A release leaves
out the kit's extra DRC rules, which passed on the same database in a run
of their own (`--only drc`). The scan shift simulation, the four-state
check, the floorplan check, the clock script, the register file's report
and the views check passed on its ECO database. The lockstep comparison,
which takes every run of the main bench, passed on its netlist with no
mismatch (the run record gives the cycles of each part). The last step of
the bench's `status_saturation` run (commit 216f041) came after run 017's
sign-off, so sign-off's `bench` and `gatesim` did not run it; it passes on
the RTL (`make test`) and in the lockstep comparison on run 017's netlist.
`signoff/pending` is empty.

The register-by-register RTL comparison (`rtl`) passes: every register of
the RTL pairs with one of the netlist, and all next states but three
(`u_pack.u_spill.block_end[2:0]`) are proved, those three on 20,000 random
cycles, as the check's own note says. `scripts/rtl_lockstep.sh` (`make
rtl-lockstep`) runs beside it as an extra check: the RTL and the
synthesized netlist side by side under every run of the main bench, every
output port compared each cycle, and the netlist held to the register-map
checks of the bench's `commits` run.

RTL freeze is declared: `rtl/` was frozen at commit c5a8f7d. Two changes
were made after it. For release 1.1, the DCT decode bits that take one
value for every position and mode became constants, because run 010's
`rtl` check listed four registers that no netlist had ever held. For
release 1.3, the 2-4-8 scan and the two status accumulators were mended
(section Release 1.3). The 135 MHz grade itself needed no RTL change: the
packer and weighting paths that failed when release 1.1 was timed at
7.407 ns (run 012) were closed by the flow's own repair once it had misses
to work on (run 013).

## Release 1.3

Release 1.3 is run 017's database (`runs/017-release.rst`), from commit
29a7236 at the 135 MHz grade in the same outline. It mends two faults of
release 1.2 in the RTL and lays the block out again by a new run of the
flow. No ECO patch or metal change was made, so none stays in the tree.

- Blocks coded in the 2-4-8 mode left in the 8-8 zigzag over the
  interleaved rows, which differs from the 2-4-8 scan of IEC 61834-2 in 56
  of 64 places, so a DV player decoded them to the wrong picture and 14
  coefficients took the step of another area. The transform's write side,
  the model and specification 4.7 now carry the standard's scan.
- The coded and overflowed status accumulators wrapped from 15 to 0, so a
  sixteenth event that waited during an APB reset or a stopped `pclk` lost
  fifteen. Both now saturate at 15, as specification 11.4 says.
- The ECO stage repairs slew with 15% in hand, since its closing check
  reads its own extraction, which put one SRAM data input 0.07 ns above
  sign-off's extraction.

The main testbench checks both: the `modes` run ends with a segment of
2-4-8 blocks whose payload words are typed in from the standard, and the
`status_saturation` run codes 17 segments while `presetn` is held low, 16
more while `pclk` is stopped behind one counted overflow, and 17 more with
`pclk` stopped before the first of them (15 coded and 16 overflowed). On
the RTL of release 1.2 the run fails at its first count, and the last step
run alone fails too (`SEGMENTS_CODED` reads 1).

Release 1.2 was run 015's database, from commit 8c7e751, at 135 MHz.
Release 1.1 was run 011's database, from commit dced443, at 115 MHz.
Release 1.0 was run 010's database, from commit 44e5798, at 115 MHz.

`make views` writes the hand-off views of the final ECO database into
`build/views/`, one session for each timing model with only its own
corner loaded, and `make views-check` reads them back and compares every
model with flat timing of the routed block (`make signoff` runs both).
Each clock-to-output table is set from flat timing at every load index, so
at each index and midway between them the late model is never earlier and
the early model never later than flat timing, and neither is off by more
than 20 ps (at most 10.64 ps on run 017's database):

| View | Content |
|---|---|
| `dve.gds` | merged layout with the six SRAMs |
| `dve.lef` | abstract: signal pins on their edges, supply pins on TopMetal1, Metal1 to Metal5 and TopMetal1 obstructed, TopMetal2 free |
| `dve_func_slow.lib`, `dve_func_fast.lib` | late timing models in `func` mode at the slow and fast corners, clock to output from the latest flat path at every load index, for the chip's setup checks |
| `dve_func_slow_early.lib`, `dve_func_fast_early.lib` | early timing models in `func` mode, clock to output from the earliest flat path at every load index, for the chip's hold checks |
| `dve_shift_slow.lib`, `dve_shift_fast.lib` | late timing models in `shift` mode (40 ns), with `scan_en` and `test_mode` free |
| `dve_shift_slow_early.lib`, `dve_shift_fast_early.lib` | early timing models in `shift` mode |
| `dve.v`, `dve_pwr.v` | final netlist, and the same with supply connections for the chip's LVS |
| `dve_slow.spef`, `dve_fast.spef` | sign-off's extraction at the slow and fast corners |
| `dve_func.sdc`, `dve_shift.sdc` | constraints with port delays resolved to numbers, the header naming the commit and any changed source |

`doc/integration.rst` is written for the chip integrator: views, pins,
clocks, resets, port budgets, supply, scan, fill and the open items.

## Using the repository

The project needs these tools, installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.

The test command, which CI runs on every landing:

    make test

It runs `signoff run signoff/dve.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) also checks the grade of the committed files, the model and
the generated cases, runs the four-state reset check, takes the flow
through global placement, and runs `signoff run --early` and the floorplan
check on the placed database.

| Command | What it does |
|---|---|
| `make test` | bench, coverage and mutants on the RTL |
| `make grade GRADE=N`, `make grade-check`, `make grade-check-bad` | the core period of grade N (115 or 135) into `design.json` and both SDC files, the check that the files hold one grade, and the same check against the other grade, which must fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, into `build/flow/results/ihp-sg13g2/dve/base` |
| `make eco` | sign-off's extraction of the routed block, then the ECO stage (`flow/eco.sh`) into flow variant `eco` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan targets on the placed database, and the same on a damaged copy, which must fail |
| `make scan-shift` | the scan shift simulation of every chain on the ECO database |
| `make clock-report`, `make bitcount-report` | insertion delay and skew of both clocks at slow and fast, and the register file's slack by port group, on sign-off's extraction |
| `make rtl-lockstep`, `make rtl-lockstep-bad` | the RTL and the synthesized netlist compared cycle by cycle with the register-map checks, and the same on two damaged netlists, which must fail |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views, their read-back check, and the check on three damaged copies (an abstract without one pin, an early model with one arc 0.1 ns late, a late model with one arc 50 ps early at its largest load), each of which must fail |
| `python3 scripts/model_table_rst.py RUN` | the model check tables of `doc/integration.rst`, section 2, generated from `build/views/model_table.txt` of run RUN |
| `make signoff` | every stage to GDS and the ECO, then the whole sign-off, the project's own checks and the views |

`build/` may be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface document, the integration notes and the review table |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking testbench, the lockstep bench of RTL and netlist, the four-state check and the scan bench |
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and hooks: synthesis, floorplan, pins, power grid, scan, clock tree, routing, final report, the ECO stage and the views |
| `scripts/` | the project's own checks and reports |
| `tests/faults/` | faults planted by sign-off's `faults` check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` is empty: no check of run 017 is open. The surviving
mutants of the default draw, and why no port shows them, are listed in
`tb/mutants.rst`. Further open points:

- The register comparison and the lockstep comparison both hold
  `test_mode` and `scan_en` at 0 and do not compare `scan_out`, so test
  and scan mode rest on the scan shift simulation. The bench's protocol
  monitors (`mb_ready` during reset and configuration, `dif_valid` during
  reset, `dif_` data held while `dif_ready` is low, `apb_ready` during APB
  reset) do not run in the lockstep comparison, the BUSY polls and the
  status checks inside the shared core-reset steps read only the RTL, and
  the workload figures are not checked there.
- At power-up `dve_class` resolves the unknown `exceeded` and `activity`
  registers, which have no reset, to class 3 in the RTL, while the netlist
  keeps them unknown. The lockstep comparison therefore compares the SRAM
  data and mask pins only while the macro writes.
- Only the shift mode of scan is constrained and simulated. A capture mode
  with `test_mode` high and `scan_en` low has no constraints, and it is
  the mode that would time `scan_en` into the scan enables and the clock
  gates' test inputs at speed. The flow's own view, with both test pins
  free, times those paths at the core period, and its final report after
  the ECO of run 017 gives +0.13 ns of setup on its own extraction, so
  they meet at 7.407 ns there. No sign-off mode times them.
- Sign-off's DRC notes that it did not check density. The block holds no
  metal or active fill beyond the flow's filler cells, so its density is
  not known to meet the kit's rules. Fill is the chip's.
- The timing models' clock-to-output tables are checked at their load
  indices and midway between, and loads beyond the largest index (300 fF,
  600 fF on `scan_out`) are extrapolated unchecked. The output transitions
  are `write_timing_model`'s, without the port net and, in the early
  models, of the latest path. The models carry no derate or uncertainty,
  and the `shift` models time `scan_en` and `test_mode` with their case
  values removed.
- The flow repairs hold on estimated parasitics with 0.05 ns in hand, and
  the ECO stage repairs what is left on sign-off's extraction (14 hold
  buffers in run 017). The SRAM inputs, whose estimated nets carry about
  twice their extracted load, no longer set the margin, since the macros
  are clocked ahead of the logic that drives them.
- Setup at 7.407 ns has +0.124 ns, on the read path of `u_coef_buf0`. The
  SRAM clock lead that sets it is bounded by the skew limit, because the
  clock script counts the SRAM pins as sinks, and the placement estimate
  still puts the SRAM clock pins 0.02 to 0.13 ns later than the extraction
  does (run 013), so the routed skew comes out above the estimate (run
  015: 0.540 ns against 0.449 ns; run 017: 0.560 ns routed).
- The 115 MHz grade was taken through the flow and every sign-off check
  but `record` in run 018 (`runs/018-grade-115.rst`): all passed, with
  +0.634 ns of setup and 43.02 mW. The lockstep comparison and the views
  were not run on that database, and the table above gives the 115 MHz
  setup of run 017's database, the release.
- The ECO stage reroutes every port net and the whole clock trunk, since
  the router broke those nets when it reworked their neighbourhood. Its own
  open-net check reads its nominal extraction, so sign-off's `parasitics`
  check remains the judge.
- The bit-count interlock check binds into `dve_trial`, which the main bench
  may not reach, so it runs as an extra bench in the coverage and mutant
  runs only, and never on the netlists.
- The quantizer of the lanes and the packer's coder is written twice; only
  `dve_vlc` is shared.
- Synthesis names most flops after their RTL register, but a register that
  drives a single-bit port directly (such as a lane's `write_entry` bit into
  a count's clock gate) still takes the port's name.
- The static drop is fed over every TopMetal1 pin, as the plan defines. The
  chip's own drop down to those pins adds to it.
- The packer takes up to about 2,500 cycles with heavy spill, above the
  plan's 2,300; the latency limit is still met.
