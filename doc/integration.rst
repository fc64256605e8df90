==========================================
Turnstone-DVE Integration Notes
==========================================

1 Design
========

The encoder ``dve`` is delivered to the chip as a flat hard block on IHP
SG13G2. Its outline is 1,913.28 x 1,198.26 um. It holds six SRAMs and runs
``clk`` at 135 MHz (7.407 ns) and ``pclk`` at 50 MHz (20 ns), asynchronous
to each other. A 115 MHz grade (8.695 ns) is built from the same sources
with ``make GRADE=115``, and a block built at 135 MHz also meets its timing
targets, because the port budgets are given in ns and hold does not depend
on the period. Every output is driven from a register. Signals are routed
on Metal2 to Metal5, the supply stripes are on TopMetal1, and TopMetal2 is
left to the chip. The floorplan, power grid and clock tree are derived in
the Turnstone-DVE specification, section 15.

Every measured figure in this document names the run it comes from. The
views delivered are those of release 1.3, run 017: the ECO database that
``make eco`` built from a clean checkout at 135 MHz, which gave SIGNOFF
PASS under sign-off's release bars, passed the kit's extra DRC rules in a
run of their own, and whose views check passed. Run 016 built the same
RTL from the same flow inputs, and run 017 repeated each of its figures
that sign-off records, with the same clock, scan and floorplan figures. The
timing, clock, power, supply and register-file figures of the 135 MHz
block are given for run 016 or run 017. Run 011 is release 1.1 at
115 MHz, the ECO database of commit dced443. Both grades synthesize to
the same netlist and share the floorplan. The model check tables of
section 2 are those of run 017. Section 12 lists what the checks leave
open.

2 Views
=======

2.1 Building the Views
----------------------

``make views`` writes the views of the ECO database (``6_final.odb``) into
``build/views/``, and ``make signoff`` builds and checks them after the
sign-off. Every view except the copied layout and extractions is written in
an OpenROAD session of its own.

The views are listed below.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
   * - ``dve.gds``
     - layout of the routed block after the ECO with the six SRAMs merged,
       a copy of the ECO stage's GDS
   * - ``dve.lef``
     - abstract (section 2.2)
   * - ``dve_func_slow.lib``, ``dve_func_fast.lib``
     - late timing models in ``func`` mode at the slow corner (1.08 V,
       125 C) and the fast corner (1.32 V, -40 C)
   * - ``dve_func_slow_early.lib``, ``dve_func_fast_early.lib``
     - early timing models in ``func`` mode at the slow and fast corners
   * - ``dve_shift_slow.lib``, ``dve_shift_fast.lib``
     - late timing models in ``shift`` mode at the slow and fast corners
   * - ``dve_shift_slow_early.lib``, ``dve_shift_fast_early.lib``
     - early timing models in ``shift`` mode at the slow and fast corners
   * - ``dve.v``
     - netlist of the routed block without supply pins
   * - ``dve_pwr.v``
     - netlist with ``VDD`` and ``VSS``, for the chip's LVS
   * - ``dve_slow.spef``, ``dve_fast.spef``
     - sign-off's extraction at the slow and fast corners, copied unchanged
   * - ``dve_func.sdc``
     - constraints in functional mode, resolved on the database
   * - ``dve_shift.sdc``
     - constraints in scan shift mode, resolved on the database

The extractions are not made again for the views. They are the files that
sign-off wrote for the same database, so the chip's flat timing sees the
parasitics of the block's sign-off. As in sign-off, the fast corner takes
the kit's SRAM models at -55 C, the only fast models the kit has for them.

2.2 Abstract
------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Every signal pin lies on the block's edge, on its layer in the database
(section 3.1). The supply pins ``VDD`` and ``VSS`` are the TopMetal1
stripes of section 3.2. Metal1 to Metal5 and TopMetal1 are obstructed over
the whole outline, so the chip routes across the block on TopMetal2 only.
The chip's grid crosses the block on TopMetal2 and joins the stripes
through TopVia2.

The abstract carries no antenna figures. The chip's nets that end on the
block's pins must therefore be checked for antenna rules on the chip's
layout.

2.3 Timing Models
-----------------

Each mode and corner has a late and an early model. The chip reads both
into the same corner, the late model for its max paths and the early model
for its min paths:

.. code-block:: tcl

   read_liberty -corner slow -max dve_func_slow.lib
   read_liberty -corner slow -min dve_func_slow_early.lib
   read_liberty -corner fast -max dve_func_fast.lib
   read_liberty -corner fast -min dve_func_fast_early.lib

The models serve the chip's checks as the table below shows.

.. list-table:: Models by check
   :header-rows: 1

   * - Chip's check
     - Mode
     - Slow corner
     - Fast corner
   * - setup
     - ``func``
     - ``dve_func_slow.lib``
     - ``dve_func_fast.lib``
   * - hold
     - ``func``
     - ``dve_func_slow_early.lib``
     - ``dve_func_fast_early.lib``
   * - setup
     - ``shift``
     - ``dve_shift_slow.lib``
     - ``dve_shift_fast.lib``
   * - hold
     - ``shift``
     - ``dve_shift_slow_early.lib``
     - ``dve_shift_fast_early.lib``

The late model is written by ``write_timing_model`` with only its own
corner's Liberty (standard cells and SRAMs) and sign-off's extraction
loaded, so that no delay of the other corner enters it. The constraints are
those of the mode, except that the clock ports ``clk`` and ``pclk`` get no
driving cell. A driver on a clock port would be counted into every arc and
again by the chip's own clock driver. The data inputs keep the
``sg13g2_buf_2`` driving cell of the constraints, so the input arcs contain
the delay of that driver into the pin.

Note that the extraction is read a second time after the constraints. The
timer keeps the reduced nets that the clock arrivals of the constraints
ask for, and a later ``set_load`` does not reach them. Without the second
read the clock-to-output arcs at the slow corner came out 90 ps late
(run 008).

``write_timing_model`` builds each clock-to-output table (``cell_rise``
and ``cell_fall`` of the ``rising_edge`` arcs) from the table of the
output's driver and leaves out the port net, and it takes every arc from
the latest path. Its own tables came out up to 29 ps earlier than flat
timing at the largest load index (600 fF on ``scan_out``, database of run
011). Both kinds of table are therefore set again from flat timing of the
routed block, in the same session. Each output is timed with ``set_load``
at every load index of its tables, midway between every two index loads
and at the 20 fF port load of the constraints, and the extraction is read
again after every ``set_load``. The timer reads a table at the external
load plus the model pin's capacitance, so each index load is put on the pin
through the external load that gives that total. An index load at or below
the pin's capacitance can never be reached. The table then meets the
arrival of no external load at the pin's capacitance.

Each late entry is raised to the latest flat arrival at its index load
where ``write_timing_model`` put it lower, and each early entry is the
earliest flat arrival. Late entries are rounded up and early entries down
to the file's resolution of 10 fs and moved one step further, so that they
stay on their own side of flat timing through the reader's single-precision
rounding. Between two index loads the table is a straight line, while flat
timing bends. Where the line would cross flat timing midway between the two
loads or at the port load, both entries of that span are moved by the same
amount, up in the late model and down in the early model. The largest such
move on the database of run 011 is 10.8 ps, on ``scan_out`` between 360 fF
and 600 fF. The early model is otherwise a copy of the late model, with the
setup, hold, clock tree and transition tables of ``write_timing_model``.
The early library's name ends in ``_early``, and the comment of each model
names ``flow/views.tcl`` as its source.

``make views-check`` (section 2.5) holds every model to the bounds below
at every load index of its tables and midway between every two index
loads, for every output, edge, mode and corner:

.. list-table:: Clock-to-output bounds of the timing models
   :header-rows: 1

   * - Model
     - Bound against flat timing
   * - late
     - never earlier than the latest flat arrival, and at most 20 ps
       later
   * - early
     - never later than the earliest flat arrival, and at most 20 ps
       earlier

Loads beyond the largest index (300 fF, and 600 fF on ``scan_out``) are
extrapolated by the timer and are not covered.

Liberty has no separate minimum clock-to-output arc that OpenSTA reads, so
the early arcs stand in libraries of their own. OpenSTA takes only the
first of two ``rising_edge`` timing groups between the same pins, and it
ignores ``min_delay_flag``.

Each model contains the arcs below.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Arc
     - Content
   * - setup and hold
     - from each data input to the rising edge of each clock whose
       registers it reaches, at the worst bit of each edge
   * - clock to output
     - from the rising edge to each output, as a table over the load on the
       output, set from the latest flat path in the late model and the
       earliest flat path in the early model
   * - clock tree path
     - the insertion delay of the clock at the registers, earliest and
       latest

Every arc counts from the clock port. The chip must time the block with
propagated clocks, because with an ideal clock OpenSTA takes the clock
tree path off every arc. The SRAMs are timed inside the block like any
other cell, and the model has no SRAM pin. ``VDD`` and ``VSS`` are supply
pins (``pg_pin``, ``primary_power`` and ``primary_ground``), with a
``voltage_map`` of 1.08 V at the slow corner and 1.32 V at the fast corner
for ``VDD`` and 0 V for ``VSS``.

The models hold no derate and no clock uncertainty, since
``write_timing_model`` sets both aside. The chip must apply the 5% derates
of the block's sign-off to the arcs of the model.

``scan_en`` and ``test_mode`` are held at 0 in ``func`` mode, so they have
no arcs in the ``func`` models. The resets ``rst_n`` and ``presetn`` have a
setup arc from their maximum delay (section 5) and no hold arc in ``func``
mode.

The ``shift`` models are written at the 40 ns shift period with the
constraints of ``shift`` mode, except that the two ``set_case_analysis``
commands on ``scan_en`` and ``test_mode`` are left out. Case analysis would
leave both pins without arcs, so the models leave them free, as the flow's
scan-free timing does. Both pins therefore have setup and hold arcs to
``clk`` and to ``pclk``. The resets ``rst_n`` and ``presetn`` carry the
input delays of ``shift`` mode and have setup and hold arcs to their own
clocks. Since ``test_mode`` is free, these arcs cover the paths through the
synchronizers and through their bypass alike. The chip's flat timing in
``shift`` mode still holds both pins at 1 with ``dve_shift.sdc``.

2.4 Resolved Constraints
------------------------

``dve_func.sdc`` and ``dve_shift.sdc`` are the block's constraints as
``write_sdc`` writes them after the database is read with both corners
loaded. Unlike the block's own SDC files, they need none of sign-off's
SDC procedures. Every port delay is a plain number, counted from a
``-reference_pin`` register whose clock arrival is nearest the mean at
both corners. A header names the commit, the database and the extraction
folder from which the files were resolved, with paths relative to the
repository root. Tracked files changed since the commit are listed after
it, except the run records under ``runs/``, which a release run rewrites
before the views are written. The comment of each timing model names the
commit in the same way.

2.5 Model Check
---------------

``make views-check`` reads the views back in OpenROAD and OpenSTA. It fails
on any disagreement, on a missing file, on a missing figure, on a record
that it cannot parse, and on any error or warning of a reading session. It
checks the following:

* ``dve.gds`` and the extractions are copies of their sources, and
  ``dve.gds`` holds every SRAM of the netlist.
* Every pin of ``dve.lef`` has the name, direction, layer and edge of the
  pin in the database. ``VDD`` and ``VSS`` are on TopMetal1 alone, and the
  obstructions are Metal1 to Metal5 and TopMetal1.
* All eight models, ``dve.v`` and ``dve_pwr.v`` have the ports, directions
  and bus widths of the abstract. Every model carries ``VDD`` and ``VSS``
  as supply pins, and ``dve_pwr.v`` adds them as ports.
* Each mode's four models read in OpenROAD after the abstract, as the chip
  reads them, and OpenROAD sees ``VDD`` as a power pin and ``VSS`` as a
  ground pin.
* Both resolved SDC files read on ``dve.v`` and create the clocks ``clk``
  and ``pclk``.
* In both modes and at both corners, every setup, hold and latest
  clock-to-output figure of the late model is within 20 ps of flat timing
  of the ECO database with the same corner's extraction, at the port load.
* Every earliest clock-to-output figure of the early model, for each
  output and for a rise and a fall, is never later than the earliest flat
  arrival and at most 20 ps before it, at the port load.
* Every clock-to-output table of all eight models meets the same bound as
  its figure at the port load, read at each load index of the table and
  midway between every two index loads. Each load is set on the port as
  the external load that puts it on the model pin, in the flat timing and
  in the model alike. The loads are taken from the model files, so a table
  with other indices is checked at those.

Flat timing uses the constraints of the model in its mode, with the
derates and the clock uncertainty set aside, and measures each figure as
the model does. Every port is timed against both clocks, so an arc to the
other clock (``scan_en`` and ``test_mode`` in ``shift`` mode) is compared
as well. The late and early models of a corner are read together into a
netlist of their own, with propagated clocks and the 20 fF port load of
section 6 on every output, and then with each table load in turn. The
tolerance of 20 ps is less than half the 50 ps hold uncertainty of the
constraints, so a model error that could use up the chip's hold margin
fails the check. An early arc later than flat timing would make the chip's
hold check optimistic, so it fails at any amount.

``make views-check-bad`` checks three damaged copies of the views. In the
first the abstract lacks the pin ``mb_valid``. In the second the early
``func`` model at the slow corner gives ``mb_ready`` 100 ps after flat
timing. In the third the late ``func`` model at the fast corner gives
``dif_valid`` 50 ps before flat timing at its largest load index alone,
which the port load does not reach. The target passes only when the check
rejects each copy and every failure that it reports names the damage of
that copy.

The check writes its table to ``build/views/model_table.txt``. Besides the
figures below, it gives the flat figures with the 5% derates, the
``shift`` figures of every port, and each output group's lowest and
highest difference over the table loads.

.. BEGIN views-check table: generated by scripts/model_table_rst.py from build/views/model_table.txt

The model check on the ECO database of run 017 is given below. Each figure
is that of the worst bit of the group in ns, counted from the clock port.
For an input the late figure is the setup time and the early figure the
hold time. For an output the late figure is the latest clock to output,
read from the late model, and the early figure the earliest clock to
output, read from the early model. In both modes every setup and hold time
of the models is within 1 ps of flat timing. At the 20 fF port load every
latest clock to output lies 0 to 1 ps after the latest flat arrival, and
every earliest clock to output 0 to 1 ps before the earliest flat arrival.
In ``func`` mode ``rst_n`` and ``presetn`` have no hold arc. ``scan_en``
and ``test_mode`` have no arc in ``func`` mode and are left out of the
table.

.. list-table:: Timing models against flat timing in func mode, run 017 database (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Corner
     - Late model
     - Late flat
     - Early model
     - Early flat
   * - ``mb_data[31:0]``
     - ``clk``
     - slow
     - -0.644
     - -0.644
     - 1.408
     - 1.408
   * - ``mb_data[31:0]``
     - ``clk``
     - fast
     - -0.351
     - -0.351
     - 0.656
     - 0.656
   * - ``mb_valid``
     - ``clk``
     - slow
     - 0.476
     - 0.476
     - 1.057
     - 1.057
   * - ``mb_valid``
     - ``clk``
     - fast
     - 0.158
     - 0.158
     - 0.521
     - 0.522
   * - ``mb_last``
     - ``clk``
     - slow
     - 0.083
     - 0.083
     - 1.260
     - 1.260
   * - ``mb_last``
     - ``clk``
     - fast
     - -0.008
     - -0.008
     - 0.610
     - 0.610
   * - ``mb_ready``
     - ``clk``
     - slow
     - 4.351
     - 4.351
     - 3.159
     - 3.159
   * - ``mb_ready``
     - ``clk``
     - fast
     - 1.895
     - 1.895
     - 1.385
     - 1.385
   * - ``dif_data[31:0]``
     - ``clk``
     - slow
     - 2.581
     - 2.581
     - 2.229
     - 2.229
   * - ``dif_data[31:0]``
     - ``clk``
     - fast
     - 1.123
     - 1.123
     - 0.973
     - 0.973
   * - ``dif_valid``
     - ``clk``
     - slow
     - 2.591
     - 2.591
     - 2.511
     - 2.511
   * - ``dif_valid``
     - ``clk``
     - fast
     - 1.135
     - 1.135
     - 1.091
     - 1.091
   * - ``dif_last``
     - ``clk``
     - slow
     - 2.536
     - 2.536
     - 2.464
     - 2.464
   * - ``dif_last``
     - ``clk``
     - fast
     - 1.112
     - 1.112
     - 1.069
     - 1.069
   * - ``dif_ready``
     - ``clk``
     - slow
     - 0.304
     - 0.304
     - 1.192
     - 1.192
   * - ``dif_ready``
     - ``clk``
     - fast
     - -0.014
     - -0.014
     - 0.586
     - 0.586
   * - ``apb_sel``
     - ``pclk``
     - slow
     - 3.195
     - 3.195
     - 0.207
     - 0.207
   * - ``apb_sel``
     - ``pclk``
     - fast
     - 1.102
     - 1.102
     - 0.137
     - 0.137
   * - ``apb_enable``
     - ``pclk``
     - slow
     - 3.206
     - 3.206
     - 0.198
     - 0.198
   * - ``apb_enable``
     - ``pclk``
     - fast
     - 1.106
     - 1.106
     - 0.133
     - 0.133
   * - ``apb_write``
     - ``pclk``
     - slow
     - 2.843
     - 2.843
     - -0.022
     - -0.022
   * - ``apb_write``
     - ``pclk``
     - fast
     - 0.952
     - 0.952
     - 0.054
     - 0.054
   * - ``apb_addr[11:0]``
     - ``pclk``
     - slow
     - 3.677
     - 3.677
     - -0.056
     - -0.056
   * - ``apb_addr[11:0]``
     - ``pclk``
     - fast
     - 1.283
     - 1.283
     - 0.039
     - 0.039
   * - ``apb_wdata[31:0]``
     - ``pclk``
     - slow
     - 2.491
     - 2.491
     - 0.385
     - 0.385
   * - ``apb_wdata[31:0]``
     - ``pclk``
     - fast
     - 0.817
     - 0.817
     - 0.202
     - 0.202
   * - ``apb_rdata[31:0]``
     - ``pclk``
     - slow
     - 1.604
     - 1.604
     - 1.356
     - 1.356
   * - ``apb_rdata[31:0]``
     - ``pclk``
     - fast
     - 0.680
     - 0.680
     - 0.578
     - 0.578
   * - ``apb_ready``
     - ``pclk``
     - slow
     - 1.546
     - 1.546
     - 1.493
     - 1.493
   * - ``apb_ready``
     - ``pclk``
     - fast
     - 0.654
     - 0.654
     - 0.630
     - 0.630
   * - ``apb_slverr``
     - ``pclk``
     - slow
     - 1.520
     - 1.520
     - 1.469
     - 1.469
   * - ``apb_slverr``
     - ``pclk``
     - fast
     - 0.644
     - 0.644
     - 0.621
     - 0.621
   * - ``rst_n``
     - ``clk``
     - slow
     - -0.800
     - -0.800
     - \-
     - \-
   * - ``rst_n``
     - ``clk``
     - fast
     - -0.402
     - -0.402
     - \-
     - \-
   * - ``presetn``
     - ``pclk``
     - slow
     - -0.314
     - -0.314
     - \-
     - \-
   * - ``presetn``
     - ``pclk``
     - fast
     - -0.179
     - -0.179
     - \-
     - \-
   * - ``scan_in[14:0]``
     - ``clk``
     - slow
     - -0.220
     - -0.220
     - 1.052
     - 1.052
   * - ``scan_in[14:0]``
     - ``clk``
     - fast
     - -0.226
     - -0.226
     - 0.545
     - 0.545
   * - ``scan_in[15]``
     - ``pclk``
     - slow
     - 0.314
     - 0.314
     - -0.160
     - -0.160
   * - ``scan_in[15]``
     - ``pclk``
     - fast
     - 0.082
     - 0.082
     - -0.021
     - -0.021
   * - ``scan_out[14:0]``
     - ``clk``
     - slow
     - 3.662
     - 3.662
     - 2.472
     - 2.473
   * - ``scan_out[14:0]``
     - ``clk``
     - fast
     - 1.477
     - 1.476
     - 1.070
     - 1.070
   * - ``scan_out[15]``
     - ``pclk``
     - slow
     - 1.582
     - 1.582
     - 1.498
     - 1.498
   * - ``scan_out[15]``
     - ``pclk``
     - fast
     - 0.667
     - 0.667
     - 0.627
     - 0.627

The scan connections, the test pins and the resets in ``shift`` mode are
given below in the same way. The figures of the other ports lie within 1 ps
of those in ``func`` mode.

.. list-table:: Timing models against flat timing in shift mode, run 017 database (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Corner
     - Late model
     - Late flat
     - Early model
     - Early flat
   * - ``scan_in[14:0]``
     - ``clk``
     - slow
     - -0.220
     - -0.220
     - 1.052
     - 1.052
   * - ``scan_in[14:0]``
     - ``clk``
     - fast
     - -0.226
     - -0.226
     - 0.545
     - 0.545
   * - ``scan_in[15]``
     - ``pclk``
     - slow
     - 0.314
     - 0.314
     - -0.160
     - -0.160
   * - ``scan_in[15]``
     - ``pclk``
     - fast
     - 0.082
     - 0.082
     - -0.021
     - -0.021
   * - ``scan_out[14:0]``
     - ``clk``
     - slow
     - 3.662
     - 3.662
     - 2.472
     - 2.473
   * - ``scan_out[14:0]``
     - ``clk``
     - fast
     - 1.477
     - 1.476
     - 1.070
     - 1.070
   * - ``scan_out[15]``
     - ``pclk``
     - slow
     - 1.582
     - 1.582
     - 1.498
     - 1.498
   * - ``scan_out[15]``
     - ``pclk``
     - fast
     - 0.667
     - 0.667
     - 0.627
     - 0.627
   * - ``scan_en``
     - ``clk``
     - slow
     - 1.874
     - 1.874
     - 1.166
     - 1.166
   * - ``scan_en``
     - ``clk``
     - fast
     - 0.620
     - 0.620
     - 0.564
     - 0.564
   * - ``scan_en``
     - ``pclk``
     - slow
     - 3.840
     - 3.840
     - -0.560
     - -0.560
   * - ``scan_en``
     - ``pclk``
     - fast
     - 1.478
     - 1.478
     - -0.153
     - -0.153
   * - ``test_mode``
     - ``clk``
     - slow
     - 1.540
     - 1.540
     - 1.102
     - 1.102
   * - ``test_mode``
     - ``clk``
     - fast
     - 0.502
     - 0.502
     - 0.527
     - 0.527
   * - ``test_mode``
     - ``pclk``
     - slow
     - 2.486
     - 2.486
     - -0.126
     - -0.126
   * - ``test_mode``
     - ``pclk``
     - fast
     - 0.885
     - 0.885
     - 0.014
     - 0.014
   * - ``rst_n``
     - ``clk``
     - slow
     - 2.144
     - 2.144
     - 0.883
     - 0.883
   * - ``rst_n``
     - ``clk``
     - fast
     - 0.753
     - 0.753
     - 0.446
     - 0.446
   * - ``presetn``
     - ``pclk``
     - slow
     - 2.485
     - 2.485
     - 0.371
     - 0.371
   * - ``presetn``
     - ``pclk``
     - fast
     - 0.878
     - 0.878
     - 0.206
     - 0.206

The clock-to-output tables of each model are compared below with flat
timing at every load index and midway between two index loads. Each figure
is the model less flat timing over all outputs and edges, so a positive
figure is later than flat timing. The figures above 1 ps come from
``scan_out[14:0]`` and ``dif_data[31:0]``, where flat timing bends between
the index loads.

.. list-table:: Clock-to-output tables against flat timing at the table loads, run 017 database (ps)
   :header-rows: 1

   * - Model
     - Index loads, lowest
     - Index loads, highest
     - Midway, lowest
     - Midway, highest
   * - ``dve_func_slow.lib``
     - 0.01
     - 6.39
     - 0.01
     - 10.63
   * - ``dve_func_slow_early.lib``
     - -10.63
     - -0.01
     - -6.48
     - -0.01
   * - ``dve_func_fast.lib``
     - 0.01
     - 6.28
     - 0.01
     - 10.54
   * - ``dve_func_fast_early.lib``
     - -10.53
     - -0.01
     - -6.28
     - -0.01
   * - ``dve_shift_slow.lib``
     - 0.01
     - 6.39
     - 0.01
     - 10.63
   * - ``dve_shift_slow_early.lib``
     - -10.64
     - -0.01
     - -6.48
     - -0.01
   * - ``dve_shift_fast.lib``
     - 0.01
     - 6.28
     - 0.01
     - 10.54
   * - ``dve_shift_fast_early.lib``
     - -10.54
     - -0.01
     - -6.28
     - -0.01

.. END views-check table

3 Pins
======

3.1 Signal Pins
---------------

Signal pins sit on the west, east and south edges. The north edge has no
signal pin. Every pin is 1.0 um deep from the die edge and 0.2 um wide.
Positions are pin centres in um from the lower left corner of the die, and
bit 0 of a bus has the lowest position.

The pin map of run 016, read from its ECO database, is given below.

.. list-table:: Signal pins of run 016
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``mb_data[31:0]``
     - west
     - Metal3
     - y = 463.26 to 711.06
     - 7.98 or 8.40
   * - ``mb_valid``, ``mb_last``, ``mb_ready``
     - west
     - Metal3
     - y = 719.46, 727.44, 735.42
     -
   * - ``dif_data[31:0]``
     - east
     - Metal3
     - y = 463.26 to 711.06
     - 7.98 or 8.40
   * - ``dif_valid``, ``dif_last``, ``dif_ready``
     - east
     - Metal3
     - y = 719.46, 727.44, 735.42
     -
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - south
     - Metal2
     - x = 1,360.32, 1,361.28, 1,362.24
     - 0.96
   * - ``apb_addr[11:0]``
     - south
     - Metal2
     - x = 1,363.20 to 1,373.76
     - 0.96
   * - ``apb_wdata[31:0]``
     - south
     - Metal2
     - x = 1,374.72 to 1,404.48
     - 0.96
   * - ``apb_rdata[31:0]``
     - south
     - Metal2
     - x = 1,405.44 to 1,435.20
     - 0.96
   * - ``apb_ready``, ``apb_slverr``
     - south
     - Metal2
     - x = 1,436.16, 1,437.12
     - 0.96
   * - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - south
     - Metal2
     - x = 1,438.08, 1,439.04, 1,440.00, 1,440.96
     - 0.96
   * - ``test_mode``, ``scan_en``
     - south
     - Metal2
     - x = 1,441.92, 1,442.88
     - 0.96
   * - ``scan_in[15:0]``
     - south
     - Metal2
     - x = 1,443.84 to 1,458.24
     - 0.96
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - x = 1,459.20 to 1,473.60
     - 0.96

The ``mb_`` and ``dif_`` pins face the frame-memory controller and the tape
formatter across the west and east edges. The south pins lie in the
149.60 um gap between the south coefficient and segment buffers, so the
chip's wires to them should enter from the south.

3.2 Supply Pins
---------------

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V. Its supply
pins are vertical TopMetal1 stripes, 2.20 um wide, over the full height of
the die. VDD and VSS alternate every 37.8 um.

The supply pins of run 016, read from its ECO database, are given
below.

.. list-table:: Supply pins of run 016
   :header-rows: 1

   * - Net
     - Stripes
     - Centres (um)
     - Pitch
   * - ``VDD``
     - 25
     - x = 56.2 to 1,870.6
     - 75.6 um
   * - ``VSS``
     - 26
     - x = 18.4 to 1,908.4
     - 75.6 um

The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and
``VSS!`` to ``VSS`` inside the block.

4 Clocks
========

4.1 Insertion Delay and Skew
----------------------------

Arrivals are counted from each clock pin, driven through the modelled
``sg13g2_buf_2``, to every flip-flop and SRAM clock pin of the clock. Each
arrival is the midpoint of the early and late arrival. The insertion delay
is the latest arrival, the skew the spread, and the mean arrival the
reference of the port budgets (section 6).

The clock figures of run 016 after the ECO, on sign-off's extractions, are
given below.

.. list-table:: Clock arrivals of run 016 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Insertion delay
     - Skew
     - Limit
   * - ``clk``
     - slow
     - 1.585
     - 1.989
     - 2.145
     - 0.560
     - 2.7 and 0.6
   * - ``clk``
     - fast
     - 0.704
     - 0.882
     - 0.943
     - 0.238
     -
   * - ``pclk``
     - slow
     - 1.014
     - 1.047
     - 1.072
     - 0.058
     -
   * - ``pclk``
     - fast
     - 0.431
     - 0.446
     - 0.457
     - 0.025
     -

Each SRAM is clocked ahead of its read registers (Turnstone-DVE
specification, section 15.6), so the earliest ``clk`` sink is an SRAM
clock pin (``u_coef_buf1``). The latest is a register of
``u_transform.u_motion`` in run 016.

4.2 Balancing the Chip's Tree
-----------------------------

``clk`` is shared without deskew with the frame-memory controller and the
tape formatter. The port budgets of section 6 count from the mean arrival
of ``clk`` at the block's registers, not from its pin. The chip's tree must
therefore reach the ``clk`` pin of ``dve`` earlier than the clock pins of
those two neighbours, by the mean arrival of 1.989 ns at the slow corner
and 0.882 ns at the fast corner (run 016). In the chip's clock tree this
is a pin insertion delay on ``clk`` of ``dve``.

A chip tree can match the block at one corner exactly. The remaining
mismatch at the other corner comes out of the port budgets. A neighbour
clocked earlier than the block's mean arrival uses up the hold margin of
the block's inputs, and a neighbour clocked later uses up its own hold
margin on the block's outputs, because the minimum outside delay is zero
for every group. Within the block the ``clk`` sinks of run 016 spread from
0.404 ns before (the SRAM clock pin) to 0.156 ns after the mean at the
slow corner, and that spread is already in the block's own timing.

The APB master sees ``pclk`` the same way, with a mean arrival of
1.047 ns at the slow corner and 0.446 ns at the fast corner (run 016).

5 Resets
========

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer in its own clock (Turnstone-DVE Interface,
section 8). At power-up the chip applies the resets as follows:

1. Assert ``rst_n`` and ``presetn`` together. The outputs other than
   ``dif_data`` and ``apb_rdata`` take their reset values without a running
   clock.
2. Reset the tape formatter with ``rst_n``, because a payload cut by a core
   reset cannot be finished.
3. Hold each reset low for at least two cycles of its clock.
4. Keep ``pclk`` running while the core leaves reset. The core raises a
   configuration pull when ``rst_n`` is released, and ``mb_ready`` rises
   only after the APB side has answered it.
5. Release the resets in either order. The pull waits until ``presetn`` is
   released and the APB side answers it with the held set as it stands.

Each reset ends inside the block at the second rising edge of its clock
after the pin rises. Both reset pins are timed with a maximum delay of one
core period (7.407 ns) from the pin and have no hold requirement. In
``test_mode`` the synchronizers are bypassed, and both resets must be high
while the chains shift.

6 Port Budgets
==============

The port budgets are the delays allowed outside the block, counted from the
mean arrival of the port's clock at the block's registers (section 4). For
an input the budget covers the neighbour's clock to output and its wire to
the pin. For an output it covers the wire from the pin and the neighbour's
setup time. The minimum outside delay is zero for every group.

The budgets at the 135 MHz grade are given below as delays and as
fractions of the period.

.. list-table:: Port budgets at 135 MHz
   :header-rows: 1

   * - Group
     - Clock
     - Period
     - Input delay
     - Output delay
     - Left inside
   * - ``mb_``
     - ``clk``
     - 7.407 ns
     - 3.9 ns, 52.7%
     - 3.9 ns, 52.7%
     - 3.247 ns
   * - ``dif_``
     - ``clk``
     - 7.407 ns
     - 3.5 ns, 47.3%
     - 3.5 ns, 47.3%
     - 3.647 ns
   * - ``apb_``
     - ``pclk``
     - 20 ns
     - 10 ns, 50%
     - 10 ns, 50%
     - 9.74 ns
   * - ``test_mode``, ``scan_en``, chains 0 to 14 in ``func``
     - ``clk``
     - 7.407 ns
     - 2.963 ns, 40%
     - 2.963 ns, 40%
     - 4.184 ns
   * - chain 15 in ``func``
     - ``pclk``
     - 20 ns
     - 8 ns, 40%
     - 8 ns, 40%
     - 11.74 ns
   * - every port in ``shift``
     - port's clock
     - 40 ns
     - 10 ns, 25%
     - 10 ns, 25%
     - 29.74 ns

The time left inside is the period less the 0.26 ns setup uncertainty and
the outside delay. The test ports on ``clk`` get 0.4 x 7.407 = 2.963 ns.
Every input is modelled as driven by ``sg13g2_buf_2`` and every output as
loaded with 20 fF.

At the 115 MHz grade the ``mb_``, ``dif_`` and ``apb_`` budgets keep their
values in ns, and the 8.695 ns period leaves 1.288 ns more inside on
``clk`` (4.535 ns for ``mb_``, 4.935 ns for ``dif_``). The test ports on
``clk`` get 0.4 x 8.695 = 3.478 ns outside and 4.957 ns inside.

7 Supplies and IR Budget
========================

The static drop is limited to 3% of each rail, 36 mV at 1.2 V, from the
chip's supply to every cell. This level's share was measured in run 016
with every TopMetal1 stripe fed along its full length, at 50.48 mW in the
workload at the typical corner (42.1 mA per rail). The power limit of the
135 MHz grade is 52.4 mW.

The measured drop and what it leaves to the chip are given below.

.. list-table:: Static drop of run 016 after the ECO
   :header-rows: 1

   * - Rail
     - Limit
     - Measured in the block
     - Left to the chip
   * - ``VDD``
     - 36 mV (3%)
     - 0.90 mV (0.075%)
     - 35.1 mV
   * - ``VSS``
     - 36 mV (3%)
     - 0.92 mV (0.077%)
     - 35.1 mV

The chip's drop down to the stripes adds to the block's. A stripe fed only
at the north and south edges of the block adds an estimated 2.4 mV at its
middle, and 9.6 mV when fed from one edge (Turnstone-DVE specification,
section 15.5). The chip can reach every stripe from above with TopMetal2
straps across the block.

8 Scan
======

All 5,969 flip-flops of run 016 are on 16 chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its
clock. Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``, because
no chain mixes the two domains. No chain ends on the first stage of a
synchronizer, and no chain holds more than 800 flip-flops.

The chains of run 016 are listed below.

.. list-table:: Scan chains of run 016
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - ``clk``
     - 383
   * - 15
     - ``pclk``
     - 224

The modes are set by two static pins, as the table below shows.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 7.407 ns (8.695 ns at 115 MHz)
     - 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns

In ``shift`` the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` must be held high. ``scan_en`` is also the test enable of every
clock gate, so every gate is open while the chains shift. A full load or
unload takes 383 cycles of ``clk`` and 224 of ``pclk`` (run 016).
``scan_out[i]`` shows the last flip-flop of chain i, and its reset value
when it has one.
The two clocks may be skewed by the tester, because the chains never cross
domains. Only ``shift`` is constrained and simulated at this level. The
scan shift simulation flushed all 16 chains of run 016. A capture mode
(``test_mode`` high and ``scan_en`` low) has no constraints here.

9 Fill and Density
==================

The block holds only the filler cells ``sg13g2_fill_1`` and
``sg13g2_fill_2`` (265,850 cells over 940,560 um2 in run 016). Decap cells
are left out, because they break the kit's rule M1.b beside some cells. The
block has no metal or active fill, and sign-off's DRC did not check
density, so the block's density is not known to meet the kit's rules. The
chip's fill and its density check must cover the block's area. The
TopMetal1 stripes cover 5.9% of the block in run 016, against a minimum
density of 25% for TopMetal1 in the kit's technology LEF, and TopMetal2 is
empty.

10 Register File Timing
=======================

The bit-count file holds 960 storage flip-flops, written by the 16 trial
lanes and read through the selector's five ports. Its routed slack on
sign-off's slow extraction in ``func`` mode at 7.407 ns is given below by
port group (run 016 after the ECO).

.. list-table:: Bit-count file slack of run 016, slow corner (ns)
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst setup
     - Worst hold
   * - lane 0
     - 65
     - 0.851
     - 0.770
   * - lane 1
     - 65
     - 0.614
     - 0.769
   * - lane 2
     - 65
     - 1.087
     - 0.851
   * - lane 3
     - 65
     - 1.191
     - 0.736
   * - lane 4
     - 65
     - 1.703
     - 0.720
   * - lane 5
     - 65
     - 1.083
     - 0.721
   * - lane 6
     - 65
     - 1.531
     - 0.727
   * - lane 7
     - 65
     - 0.949
     - 0.810
   * - lane 8
     - 65
     - 0.948
     - 1.001
   * - lane 9
     - 65
     - 0.726
     - 0.748
   * - lane 10
     - 65
     - 1.067
     - 0.911
   * - lane 11
     - 65
     - 1.626
     - 0.779
   * - lane 12
     - 65
     - 1.122
     - 0.765
   * - lane 13
     - 65
     - 1.375
     - 0.720
   * - lane 14
     - 65
     - 1.900
     - 0.937
   * - lane 15
     - 65
     - 1.594
     - 0.792
   * - read port 0
     - 12
     - 4.185
     - 0.776
   * - read port 1
     - 12
     - 4.085
     - 0.742
   * - read port 2
     - 12
     - 3.961
     - 0.760
   * - read port 3
     - 12
     - 3.624
     - 0.956
   * - read port 4
     - 12
     - 3.508
     - 0.874

The 960 storage flip-flops see ``clk`` from 1.936 to 2.136 ns after the
pin, a skew of 0.200 ns (run 016). The latest of them is 9 ps before the
latest ``clk`` sink of the block, a register of ``u_transform.u_motion`` at
2.145 ns. The lane writes keep at least 0.614 ns of setup (lane 1) at the
shorter period.

11 Throughput and Latency
=========================

The segment rate and the latency are measured by the ``workload`` run of the
main testbench, eight segments in a sustained run with the input at full
rate and ``dif_ready`` held high (Turnstone-DVE specification, section 2.3).
The rate is the mean spacing of segment ends at the output. The latency
limit is 9,000 cycles at two trial passes, with 1,920 more for each further
pass. At 16 lanes the trial takes one pass (P = 1), so the limit stays at
9,000 cycles. Sign-off runs the test on the RTL and on the final
netlist. The netlist runs four times, once with every register starting at
1 and three times from random starting states.

The figures are given below in cycles of ``clk``, for the RTL and the
final netlist of run 016.

.. list-table:: Segment rate and latency (cycles)
   :header-rows: 1

   * - Figure
     - Limit
     - RTL, run 016
     - Final netlist, run 016
   * - Segment spacing
     - 7,100
     - 2,907
     - 2,907
   * - Latency
     - 9,000
     - 6,291
     - 6,291
   * - Trial passes
     -
     - 1
     - 1

All four runs of the final netlist in run 016 gave the figures of the RTL,
as did the four runs of the synthesized netlist. Runs 011 and 015, on the
RTL before the 2-4-8 scan of IEC 61834-2, gave 2,906 and 6,292 cycles. At
135 MHz a segment spacing of 2,907 cycles is 21.5 us and a latency of
6,291 cycles 46.6 us (25.3 us and 54.7 us at 115 MHz).

12 Open Items
=============

The points below are open at the 135 MHz grade or limit what the checks
of runs 011, 016 and 017 show:

* The skew of ``clk`` at the slow corner is 0.560 ns of the 0.6 ns limit
  (run 016), because each SRAM is clocked ahead of its read registers. The
  flow sets the lead on placement parasitics, on which the skew was
  0.429 ns, so the clock script on sign-off's extraction is the judge.
* The worst setup slack at 7.407 ns is +0.124 ns, on a read path of
  ``u_coef_buf0`` (run 016). On the flow's estimate the SRAMs are clocked
  0.20 to 0.28 ns ahead of their earliest read registers, short of the
  0.6 ns that the flow aims for.
* The views delivered are those of the 135 MHz block. Run 018 built the
  115 MHz grade with the present flow and passed every sign-off check but
  ``record`` (setup +0.634 ns, hold +0.012 ns, skew 0.494 ns), but no
  views were written from it. Release 1.1 (run 011) was built at 115 MHz
  with an earlier flow.

* The register-by-register RTL comparison of the sign-off passes, with
  all but three next states proved, but it is not a full proof. Three of
  its 19,567 compare points (``u_pack.u_spill.block_end[0]`` to
  ``block_end[2]``) rest on 20,000 random cycles. It compares only with
  ``scan_en`` and ``test_mode`` at 0, and the ``scan_out`` ports are not
  compared. The cycle-by-cycle comparison of the RTL and the synthesized
  netlist at every output port (``scripts/rtl_lockstep.sh``) runs as an
  extra check. On run 017's netlist it compared 344,877 cycles without a
  mismatch, and 464,823 once it took the bench's ``status_saturation``
  run and 2-4-8 segment as well. Its part 12 compared 167,991 cycles once
  the ``status_saturation`` run had its last step.
* At power-up the classifier's ``exceeded`` and ``activity`` registers,
  which have no reset, resolve to class 3 in the RTL but stay unknown in the
  netlist. A gate-level simulation of the chip will see unknown values on
  ``A_DIN`` and ``A_BM`` of the coefficient buffers for two cycles after
  reset, while those macros are disabled.
* The block's density is not checked (section 9).
* The static drop was measured with every TopMetal1 stripe fed along its
  length (section 7). The chip's drop down to the stripes adds to it.
* The clock-to-output tables are checked at their load indices and
  midway between them, not at every load. Beyond the largest index
  (300 fF, and 600 fF on ``scan_out``) they are extrapolated and not
  checked, and the models set no ``max_capacitance`` on the outputs.
* The tables keep the seven load indices of ``write_timing_model``. Where
  flat timing bends between two of them, the entries are moved off flat
  timing to keep the line on the safe side midway, by up to 10.8 ps on
  ``scan_out`` on run 011's database (section 2.5). On run 017's database
  the tables lie up to 10.64 ps off flat timing, on ``scan_out``.
* The output transition tables are those of ``write_timing_model``. They
  leave out the port net, and the early models keep the transitions of the
  latest path.
* The models carry no derate and no clock uncertainty (section 2.3).
* The ``shift`` models time ``scan_en`` and ``test_mode`` with their case
  values removed, so they include paths that those values close in
  ``shift`` mode, and the arcs of the two pins can be pessimistic. No
  capture mode is modelled.
* The ECO stage reroutes every port net and the whole clock trunk. Sign-off's
  parasitics check is the judge of those nets.
* The packer takes up to about 2,500 cycles for a segment with heavy
  spill. The latency limit of the Turnstone-DVE specification, section 2.3,
  is still met.
