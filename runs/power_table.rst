Hand-off power table
====================

The power table for the DPU's top-level owner was run on the routed
netlists and parasitics of the full pass at 6dad04d (``6_final.v`` and
``6_final.spef`` of both levels, linked into the build folder), with the IR
reports of the same pass::

   make power-table POWER_IR_TOP=PASS/signoff/kantele_acl/report.json \
     POWER_IR_SLICE=PASS/signoff/acl_slice/report.json \
     POWER_IR_MARGIN=PASS/reports/ir_margin.log

``PASS`` stands for the pass's own build folder. In a build folder that
holds its own sign-off and reports, as after ``make signoff``, you can leave
the three paths out. The target writes ``build/power/power_table.rst`` (the
list-tables below, ready to paste) and ``build/power/power_table.csv``.

Method
------

scripts/power_table.py simulates the bench (tb/tb_kantele_acl.sv,
unchanged) in Verilator on both netlists, with the slice netlist in all four
slice instances and the kit's cell models. Every cell is wrapped in a module
of its own whose ports are traced, so the activity file holds every cell
pin. Flops drive their outputs 20 ps after the clock, as in the project's
other netlist simulations. scripts/power_table.sv opens the activity window
and counts the words taken and the verdicts sent inside it.

scripts/power_table.tcl then links each level in OpenSTA with the kit's TT
Liberty and the SRAMs' typical views, reads the routed parasitics (one copy
of the slice's under each instance at the block), reads the constraints of
the mode, and reads the window's activity with ``read_vcd -scope``. It
prints ``report_activity_annotation``, ``report_power`` and the power of the
SRAM and slice instances. The block is linked from both netlists. The slice
is linked alone and takes the activity of ``u_slice0``. In ``func_off`` the
top is linked with the slices as their typical Liberty view, which carries
no power, so the row holds the top alone with the clamps on its side.

A row fails when less than 95% of its pins are annotated from the
simulation. The run also fails on a missing file or tool, an unparsed line
of a report, a bench run that does not end in ``BENCH PASS``, a window
shorter than asked, a wrong SRAM or slice count, or a time-out (4 hours
for the build, 3 for a simulation, 2 for an OpenSTA run).

Workloads
---------

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window
   * - peak
     - ``+test=workload +seed=1``: eight-SID packets, a full beat every
       cycle, so every slice takes one element a cycle
     - the first 1,000 cycles of the bench's 4,000-cycle measuring window
   * - typical
     - ``+test=short_packets +seed=2``: random packets of 0 to 3 SIDs, one
       packet a beat
     - the first 1,000 cycles of the bench's 3,000-cycle measuring window
   * - off period
     - ``+test=power +seed=8``: the first off period under one-beat
       traffic, with table commands while off
     - from ``pwr_slice_en`` falling to its next rise, 1,668 cycles

The typical workload is the short-packet run because short segment lists
are the common case of SRv6 traffic, and it loads the block differently
from the peak. The slices take 2.48 elements a cycle against 4.00, while
the dispatcher, merge and reorder buffer carry a verdict every cycle
against 0.45. The bench has no plusarg for a lower offered rate of the
peak traffic, and the bench is not changed for the table.

Results
-------

Power at TT. The SRAM column is the SRAMs' Liberty power, which rests on
their typical-only views and is an estimate. The planned column is the
specification's SRAM power for IR (1.5 mW per 256x32 and 64x64, 2.5 mW per
256x64, 4 mW per 256x128), given beside it and not added to the total.

.. list-table:: Power of each level at TT, ``make power-table`` on the netlists of 6dad04d
   :header-rows: 1

   * - Level
     - Mode
     - Workload
     - Window (cycles)
     - Elements a cycle
     - Verdicts a cycle
     - Cells (mW)
     - SRAMs by Liberty (mW, estimate)
     - Total (mW)
     - SRAMs for IR, planned (mW)
     - Annotated pins
   * - ``kantele_acl``
     - ``func``
     - peak (``test=workload``)
     - 1,000
     - 4.00
     - 0.45
     - 68.29
     - 58.39
     - 126.67
     - 37.5
     - 100.00% of 673,154
   * - ``kantele_acl``
     - ``func``
     - typical (``test=short_packets``)
     - 1,000
     - 2.48
     - 1.00
     - 67.26
     - 58.48
     - 125.73
     - 37.5
     - 100.00% of 673,154
   * - ``kantele_acl``
     - ``func_off``
     - off period (``test=power``)
     - 1,668
     - 1.55
     - 0.62
     - 14.06
     - 11.58
     - 25.64
     - 9.5
     - 99.99% of 102,610
   * - ``acl_slice``
     - ``func``
     - peak (``test=workload``)
     - 1,000
     - 4.00
     - 0.45
     - 12.74
     - 11.72
     - 24.47
     - 7.0
     - 100.00% of 143,426
   * - ``acl_slice``
     - ``func``
     - typical (``test=short_packets``)
     - 1,000
     - 2.48
     - 1.00
     - 12.02
     - 11.74
     - 23.77
     - 7.0
     - 100.00% of 143,426

.. list-table:: Parts of the block in ``func`` at TT (mW)
   :header-rows: 1

   * - Part
     - Peak
     - Typical
   * - top cells
     - 17.33
     - 19.14
   * - top SRAMs (estimate)
     - 11.58
     - 11.60
   * - ``u_slice0``
     - 24.43
     - 23.73
   * - ``u_slice1``
     - 24.44
     - 23.76
   * - ``u_slice2``
     - 24.43
     - 23.71
   * - ``u_slice3``
     - 24.45
     - 23.79

The static drop is collected from sign-off's ``ir`` check of each level at
6dad04d (at peak, on its own power check's workload) and from the IR margin
report of ``make reports`` (1.25 times peak, both levels added on
``VDD_SLICE`` and ``VSS``). This run measured no drop of its own.

.. list-table:: Static drop, ``make signoff`` at 6dad04d
   :header-rows: 1

   * - Level
     - Rail
     - At peak (%)
     - Level's share (%)
     - Worst instance
     - 1.25 x peak (%)
   * - ``kantele_acl``
     - ``VDD_SLICE``
     - 2.07
     - 2.10
     - ``u_slice1``
     - 2.59
   * - ``kantele_acl``
     - ``VSS``
     - 3.39
     - 2.10
     - ``u_slice0``
     - 4.23
   * - ``kantele_acl``
     - ``VDD``
     - 2.71
     - 2.10
     - ``clkbuf_4_6__f_clk_regs``
     - 3.38
   * - ``acl_slice``
     - ``VDD``
     - 0.23
     - 0.30
     - ``clkbuf_leaf_27_core_clk``
     - 0.28
   * - ``acl_slice``
     - ``VSS``
     - 0.17
     - 0.30
     - ``clkbuf_leaf_27_core_clk``
     - 0.22

.. list-table:: Static drop of each rail at 1.25 times peak, both levels added
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Limit (%)
     - Result
   * - ``VDD``
     - 3.38
     - 3.00
     - fail
   * - ``VDD_SLICE``
     - 2.87
     - 3.00
     - pass
   * - ``VSS``
     - 4.45
     - 3.00
     - fail

Reading the table
-----------------

The levels agree. The slice alone reads 24.47 mW at peak, and the four
slice instances in the block read 24.43 to 24.45 mW, so the block's 126.67
mW is 97.75 mW of slices, 17.33 mW of top cells and 11.58 mW of top SRAMs.

Peak and typical differ by less than 1% at the block, because most of the
power does not follow the traffic. The SRAMs' Liberty views charge 1.345 pJ
on every clock edge whatever the access (2.8 mW for each 256x32 and 256x64 at
the simulated clock), so the SRAM column is the same in every ``func`` row and
is 46% of the block. The clock tree is another fifth. The cells that follow
the traffic move as expected: the slice's cells fall from 12.74 to 12.02 mW
with 2.48 elements a cycle instead of 4, and the top's rise from 17.33 to
19.14 mW with a verdict every cycle instead of 0.45.

In ``func_off`` the four slice instances report 0 mW, as their Liberty view
carries no power, and the top reads 25.64 mW against 28.91 mW of top cells
and SRAMs at peak. Its SRAMs still take their clock, and bypass verdicts
leave at 0.62 a cycle. Eight of its 102,610 pins kept the default activity.

Sign-off's power check, on which its IR figures rest, read 27.58 mW for the
slice and 144.30 mW for the block, on the whole workload run of 13,140 ns
(bring-up and drain included) and with the specification's SRAM power in
its macro figure (18.45 mW in the slice's macros against 11.72 mW of
Liberty power here). The table's totals are therefore not the power that
the drop figures were scaled from, and this record does not reconcile the
two.

Run time
--------

``make power-table`` took 52.1 minutes on 3 threads, from an empty model.
The rows of each workload are analysed as soon as its simulation ends, so
the off-period simulation is the longest branch.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
   * - Verilator, both netlists and the bench (one thread, 9.6 GB)
     - 11.5
   * - compile, 3 jobs
     - 15.2
   * - simulation, peak, typical and off period in parallel
     - 8.1, 7.3 and 25.0
   * - OpenSTA, block rows
     - 3.4 each
   * - OpenSTA, slice rows and the top in ``func_off``
     - 0.6 to 0.7, and 0.5
   * - a run that reuses the model and the activity files, OpenSTA only (1 thread)
     - 8.7

Two changes cut the run time against the first attempt at this run, which
stopped in its compile. The compile now runs as one make pass, with the two large files at ``-O0`` beside the
rest, where the first attempt took four passes (the precompiled headers, the
two large files one after the other, then the rest), about 20 minutes in
all. The verilated model has a stamp of its own, so a compile that stops
resumes without verilating again. Each steady window is also cut to its
first 1,000 cycles (``POWER_WINDOW_CYCLES``). On the peak traffic the
whole 4,000-cycle window read 126.53 mW at the block and 24.43 mW at the
slice, 0.1% and 0.2% below the cut window, with a 233 MB activity file
against 85 MB. The cut saved about half a minute of simulation and none of
OpenSTA's time, which is spent linking the netlists and reading the
parasitics.

The off-period simulation runs the whole power test (38.7 us of simulated
time) for a window that ends at 9.9 us. Ending it at the window would save
about 17 minutes, but the run would no longer end in the bench's own pass
or fail, so it was not done.

Bad input
---------

The slice rows were run with the activity scope one level too high, so that
no pin name of the slice matches the file::

   make power-table POWER_LEVELS=acl_slice POWER_SCOPE=TOP/power_table_tb/u_bench

It reused the simulations and failed with exit code 1::

   [acl_slice_func_peak] OpenSTA: slice in func, activity peak.vcd under TOP/power_table_tb/u_bench/u_slice0
   [acl_slice_func_peak] 96.32 mW (84.50 cells, 11.82 SRAMs), 0.00% of 143426 pins annotated, 0.7 min
   [acl_slice_func_peak] 0.00% of 143426 pins annotated, below 95%
   [acl_slice_func_typical] 0.00% of 143426 pins annotated, below 95%
   FAIL power-table: 2 of 2 rows have less than 95% of their pins annotated
   make: *** [flow/power.mk:38: power-table] Error 1

and left no table. OpenSTA's default activity gives the slice 96.32 mW,
four times the simulated figure, which is why the annotated share is held
to 95%. The first attempt failed as well, but on the parser: OpenSTA leaves
the ``vcd`` line out of its annotation report when no pin was annotated,
and the script took that for an unparsed report. A missing ``vcd`` line now
counts as no annotated pin.

Closing slice
-------------

``POWER_LEVELS=acl_slice`` runs the slice rows alone. The bench still needs
a top, so the top's netlist of 6dad04d was simulated around the routed
slice with the element buffer's select copies (the slice that signs off,
runs/slice_closure.rst), whose ports are those of the 6dad04d slice::

   make power-table POWER_LEVELS=acl_slice POWER_DIR=build/power_p3 \
     POWER_SLICE_NETLIST=SLICE/6_final.v POWER_SLICE_SPEF=SLICE/6_final.spef \
     POWER_IR_SLICE=BUILD/signoff/acl_slice/report.json

``SLICE`` stands for the closing slice's results folder and ``BUILD`` for
the build folder of its sign-off run, whose inputs name the same
``6_final.odb``.

.. list-table:: Power of the closing slice at TT
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs by Liberty (mW, estimate)
     - Total (mW)
     - SRAMs for IR, planned (mW)
     - Annotated pins
     - At 6dad04d (mW)
   * - peak (``test=workload``)
     - 13.96
     - 11.72
     - 25.69
     - 7.0
     - 100.00% of 148,389
     - 24.47
   * - typical (``test=short_packets``)
     - 13.27
     - 11.74
     - 25.01
     - 7.0
     - 100.00% of 148,389
     - 23.77

The closing slice has 36,893 cells against 36,032 at 6dad04d, and its
cells draw 1.22 mW more at peak. Its sign-off reads a drop of 0.19% on
``VDD`` (at ``clkbuf_4_15__f_core_clk_regs``) and 0.15% on ``VSS`` at peak
against its share of 0.3%, on its power check's 28.31 mW. No IR margin
report exists for it, so its drop at 1.25 times peak is not run.

The run took 46.3 minutes: Verilator 12.3, the compile 24.1 on 2 jobs (the
third thread was in use when it started), the two simulations 9.3 and 8.5, and
OpenSTA 0.6 for each row.

Top after the route ECO
-----------------------

``make power-table`` on the final netlists and parasitics of the routed
top after the route ECO (9741aa1, runs/route_eco.rst) and of the
signed-off slice, with that top's sign-off and reports (run at fa17a1e, 63
minutes on 3 threads while other runs shared the machine). Every row has at
least 99.99% of its pins annotated.

.. list-table:: Power at TT (mW), final netlists
   :header-rows: 1

   * - Level
     - Mode
     - Workload
     - Cells
     - SRAMs by Liberty (estimate)
     - Total
   * - ``kantele_acl``
     - ``func``
     - peak
     - 75.33
     - 58.39
     - 133.72
   * - ``kantele_acl``
     - ``func``
     - typical
     - 74.34
     - 58.48
     - 132.82
   * - ``kantele_acl``
     - ``func_off``
     - off period
     - 15.43
     - 11.58
     - 27.00
   * - ``acl_slice``
     - ``func``
     - peak
     - 13.96
     - 11.72
     - 25.69
   * - ``acl_slice``
     - ``func``
     - typical
     - 13.27
     - 11.74
     - 25.01

The block reads 7.05 mW more at peak than on the netlists of 6dad04d, all
in cells (75.33 against 68.29 mW). The four closing slices account for
4.88 mW of it (1.22 mW each), and the top's own cells for the rest. The slice rows
equal those of the closing slice above, since the slice is the same.

Top after the second ECO pass
-----------------------------

The same run on the top signed off at 8214744 (trial ``eco5``, 27 gates
sized, 56 cells added), at 3142469, 59.0 minutes on 3 threads beside the
slice's sign-off. Every row has at least 99.99% of its pins annotated.

.. list-table:: Power at TT (mW), final netlists of 8214744
   :header-rows: 1

   * - Level
     - Mode
     - Workload
     - Cells
     - SRAMs by Liberty (estimate)
     - Total
   * - ``kantele_acl``
     - ``func``
     - peak
     - 75.34
     - 58.39
     - 133.73
   * - ``kantele_acl``
     - ``func``
     - typical
     - 74.35
     - 58.48
     - 132.83
   * - ``kantele_acl``
     - ``func_off``
     - off period
     - 15.44
     - 11.58
     - 27.02
   * - ``acl_slice``
     - ``func``
     - peak
     - 13.96
     - 11.72
     - 25.69
   * - ``acl_slice``
     - ``func``
     - typical
     - 13.27
     - 11.74
     - 25.01

The ECO's cells add 0.01 to 0.02 mW to each top row. The static drop in the
table is that of the sign-off runs: ``VDD`` 1.363%, ``VSS`` 1.616% and
``VDD_SLICE`` 1.245% at the top's peak, ``VDD`` 0.189% and ``VSS`` 0.147%
in the slice, and 1.704%, 2.204% and 1.792% with both levels at 1.25 times
peak.

Top of the RTL with six mends
-----------------------------

``make power-table POWER_THREADS=3`` at 14a7a8e, on the final netlists of
both levels signed off at e1b34d7 and again at 14a7a8e
(runs/bist_close_build.rst), after both sign-off runs. It took 7.6 minutes: the simulation model and the three
activity files of an earlier run of the same command on these netlists
were reused, which the script allows only for the same netlists, sources
and command. Every row has at least 99.99% of its pins annotated.

.. list-table:: Power at TT (mW), final netlists of e1b34d7
   :header-rows: 1

   * - Level
     - Mode
     - Workload
     - Cells
     - SRAMs by Liberty (estimate)
     - Total
   * - ``kantele_acl``
     - ``func``
     - peak
     - 75.02
     - 58.39
     - 133.41
   * - ``kantele_acl``
     - ``func``
     - typical
     - 73.90
     - 58.48
     - 132.38
   * - ``kantele_acl``
     - ``func_off``
     - off period
     - 15.17
     - 11.58
     - 26.75
   * - ``acl_slice``
     - ``func``
     - peak
     - 13.96
     - 11.72
     - 25.69
   * - ``acl_slice``
     - ``func``
     - typical
     - 13.27
     - 11.74
     - 25.01

The top's rows read 0.3 to 0.5 mW below those of 8214744, all in cells;
the slice rows are unchanged. The static drop in the table is that of the
sign-off runs: ``VDD`` 1.537%, ``VSS`` 1.642% and ``VDD_SLICE`` 1.245% at
the top's peak, ``VDD`` 0.189% and ``VSS`` 0.147% in the slice, and
1.921%, 2.237% and 1.792% with both levels at 1.25 times peak (``make
report-ir`` on the same layouts after their sign-off at e1b34d7).

What is estimated or not run
----------------------------

* Every figure through the SRAMs is an estimate: their views are
  typical-only, and their Liberty power does not depend on the access.
* The activity comes from a simulation without cell delays, so glitch power
  is left out.
* The bench's core clock runs at 0.962 ns in the simulation (the window of
  1,000 cycles lasts 962 ns), and OpenSTA reads the activity per unit time,
  so dynamic power is about 0.2% below that at 0.96 ns. The figures are not
  scaled.
* The power table measures no drop. The drops above are sign-off's, each on
  its own power figure, and the drop at 1.25 times peak is that of the IR
  margin report at 6dad04d. None is at 1.25 times peak for the closing
  slice.
* The block and ``func_off`` rows of the top after the route ECO are not
  those of a signed-off top, since its setup is still open.
