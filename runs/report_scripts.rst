Project report scripts
======================

Sign-off does not judge flat timing across the two levels, partition
utilization, insertion delay and skew at macro pins, the SLVT share or the IR
drop at 1.25 times peak. Five scripts in ``scripts/`` measure them. You run
them all with ``make reports``, where each report goes on however the one
before it ended, or one at a time by its target in ``flow/reports.mk``.
Every script prints its inputs and figures as it runs and ends with a
``PASS`` or ``FAIL`` line, and the targets keep each log in
``build/reports/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Bar
     - Default inputs
   * - ``report-flat-timing``
     - ``flat_timing.tcl`` (sta)
     - no negative setup or hold slack, each mode at each corner
     - ``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``
   * - ``report-utilization``
     - ``utilization.tcl`` (openroad)
     - standard cells at most 70% of the free area (``UTIL_MAX_PCT``)
     - ``6_final.odb`` of each level
   * - ``report-clocks``
     - ``clock_report.tcl`` (openroad)
     - skew at most 5% of the period in each sink group
       (``CLOCK_SKEW_MAX_PS``), every clock reaches a register
     - ``6_final.odb`` and ``6_final.spef`` of each level
   * - ``report-vt``
     - ``vt_share.tcl`` (openroad)
     - SLVT at most 25% of the cells (``VT_SLVT_MAX_PCT``)
     - ``6_final.odb`` of each level, or a netlist
   * - ``report-ir``
     - ``ir_margin.py``
     - each level within its share times 1.25, each rail within 3%
     - ``build/signoff/LEVEL/report.json``

Exit code 1 means that the bar was missed. Exit code 2 means that the script
could not judge: a missing file, a slice instance of another name, a loaded
net without parasitics, no constrained path, a cell of no known flavour, or a
report without its ``ir`` or ``power`` section. A Tcl error inside the tool
also ends the run non-zero. ``flat_timing.tcl`` accepts ``none`` as a SPEF
path for work before routing, and then ends with exit code 3 and an
``INCOMPLETE`` line whatever the slack, so such a run never passes.

You can point a target at other inputs by its variables. For flat timing on
the flow's results, give ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``,
``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` (``CORNER`` in a SPEF path stands
for sign-off's name of the corner, ``SS`` or ``FF``, from ``FLAT_SPEF_SLOW``
and ``FLAT_SPEF_FAST``). For a clock tree before routing, give ``REPORT_STAGE=4_cts``
with empty ``CLOCK_SLICE_SPEF`` and ``CLOCK_TOP_SPEF``, and the wires are
then estimated from placement.

How the figures are taken
-------------------------

Flat timing reads the kit's LVT, RVT and SLVT views of one corner with the
four SRAM views, then the slice netlist and the top netlist, and links
``kantele_acl``. The top's SPEF is read once and the slice's once under each
of ``u_slice0`` to ``u_slice3`` (``read_spef -path``). A loaded driver that
has no parasitics, or only part, stops the run. Drivers that load nothing,
such as the unused bits of ``in_tdata``, are left out. The constraints are
read as sign-off reads them (``SIGNOFF_MODE``, ``SCAN_EN_FREE=0``,
``SDC_DRIVING_CELLS=1``, ``::clock_tree_built`` set), with propagated clocks
and recovery and removal checks. One session times one mode at one corner,
so the target runs six sessions.

Utilization divides the standard-cell area by the free area, which is the
core less the union of macros and hard placement blockages clipped to the
core. Taps, fill and decap are counted apart and left out of the
standard-cell area. The figure that sign-off's placement check gives
(cells, taps and macros over the core) is printed beside it.

The clock report takes each sink's arrival as the midpoint of its early and
late arrival on its active edge, so the 5% derates cancel. Registers form one
group and each macro kind another (the SRAM ``clk`` pins, the slices'
``core_clk``). It then reads the slew at every pin of every clock net. Neither
``constraints/acl_slice.sdc`` nor ``constraints/kantele_acl.sdc`` has a
``set_max_transition -clock_path``, so the script prints that and reports
only the worst clock slew. Once a limit is added, every pin over it fails.

The SLVT share is judged by cell count for each level, with the area share
printed beside it. The block's share is a weighted mean of its levels'
shares, so it meets the bar whenever every level does.

The IR script scales each net's static drop by 1.25 times peak power over
the power that sign-off used. The workload run is the peak (eight-SID
packets, every slice taking one element a cycle), so the scale is 1.25
unless ``--peak-mw LEVEL=MW`` says otherwise. Each level is held to its
share in ``signoff/LEVEL.limits.toml`` times 1.25 (2.625% for the top and
0.375% for the slice). The drops of both levels then add on each rail and
must stay within 3%: ``VDD_SLICE`` is the top's ``VDD_SLICE`` plus the
slice's ``VDD``, and ``VSS`` is the top's ``VSS`` plus the slice's ``VSS``.
Adding the worst points of both levels is pessimistic.

Results on the current databases
--------------------------------

The routed slice (``6_final.odb`` and ``6_final.spef`` of run ``base``)
and the placed top of run ``timing6`` (``3_place.odb``, no clock tree) were
measured. The top has no routed database yet, so its figures after placement
only show that the scripts read it.

.. list-table::
   :header-rows: 1

   * - Report
     - ``acl_slice``, routed
     - ``kantele_acl``, placed
   * - utilization of the free area
     - 40.3% of 6,068.6 um2, pass
     - 26.5% of 24,593.0 um2, pass
   * - cells, taps and macros over the core
     - 54.3%
     - 69.0%
   * - standard cells
     - 17,714 (2,443.7 um2)
     - 34,425 (6,508.1 um2)
   * - fill and decap apart
     - 10,861 fill, 14,584 decap (2,944.8 um2)
     - none yet
   * - SLVT, LVT, RVT by count
     - 0.0%, 33.8%, 66.2%, pass
     - 0.0%, 46.4%, 53.6%, pass
   * - ``core_clk`` registers, slow (min, mean, max, skew)
     - 199.7, 211.7, 224.2, 24.5 ps, pass
     - no tree, fails
   * - ``core_clk`` registers, fast
     - 120.3, 130.5, 142.5, 22.2 ps, pass
     - no tree, fails
   * - worst clock slew, slow and fast
     - 77.1 and 55.4 ps (no limit set)
     - no tree

The SRAM clock pins of the slice arrive with the registers (209.0 to
215.9 ps at the slow corner). In ``shift`` the same tree carries ``tck``
and gives the same figures. In the top's database the keep-out blockage
counts 1,187.2 um2, because it starts at the die edge, 1.08 um below the
core. On the top the clock report found 11,122 ``core_clk`` registers, 92
on ``cfg_clk`` and 48 on ``tck``, with the four slices' ``core_clk`` pins, the
two action SRAMs and the two clock pins of the register file as macro
groups.

Flat timing ran on the routed slice under the placed top, for which a
netlist and a SPEF estimated from placement were written in the scratch area.
With both SPEFs read, no driver was left partly annotated, so the slice's
parasitics join the top's at the slice pins. The 608 unannotated drivers
were all inputs that load nothing. The slack is that of a top without a
clock tree and says nothing of the design:

.. code-block:: text

   Linked kantele_acl with 110989 cells, slices u_slice0 u_slice1 u_slice2 u_slice3
   Unannotated drivers: 608, of which 0 with loads. Partly annotated with loads: 0
   Clocks: cfg_clk core_clk tck
   setup worst  -9868.2 ps  total -36496454.6 ps  21122 violating endpoints
   hold  worst  -6074.6 ps  total -40734907.3 ps  19801 violating endpoints
   FAIL flat timing of func at slow

A session took about two and a half minutes at this size. With ``none`` in
place of the slice's SPEF the same run ends ``INCOMPLETE`` with exit code 3.

Bad inputs
----------

Each script was run once on a copy with a defect, made in
``build/reports/bad/``. The database copies come from the slice's
``5_1_grt.odb`` of run ``base``, edited by a short odb session: a hard
placement blockage over the west 60% of the core, and the leaf clock buffer
``clkbuf_leaf_0_core_clk_regs`` swapped from ``BUFx24_ASAP7_75t_L`` to the
delay cell ``HB1xp67_ASAP7_75t_L``. The netlist copies were edited with sed.

.. code-block:: text

   $ FLAT_TOP_NETLIST=build/reports/bad/top_renamed_slice.v FLAT_TOP_SPEF=none \
     FLAT_SLICE_NETLIST=.../6_final.v FLAT_SLICE_SPEF=.../6_final.spef \
     sta -no_init -exit -threads 2 scripts/flat_timing.tcl
   flat_timing: slice instances are 'u_slice0 u_slice1 u_slice2 u_slice9', wanted u_slice0 to u_slice3

   $ FLAT_SLICE_NETLIST=build/reports/bad/slice_unknown_cell.v ... scripts/flat_timing.tcl
   flat_timing: cells without a Liberty view: AND2x2_ASAP7_75t_Q 4

   $ UTIL_ODB=build/reports/bad/slice_blocked.odb openroad -no_init -exit -threads 2 scripts/utilization.tcl
   hard blockages in the core                  1       4694.5
   FAIL utilization of the free area 98.3%, limit 70.0%

   $ CLOCK_ODB=build/reports/bad/slice_slow_leaf.odb openroad -no_init -exit -threads 2 scripts/clock_report.tcl
   core_clk   registers              2352    220.6    238.1    343.3    122.7     48.0 FAIL
        earliest u_prefix/value[14][15]$_SDFFCE_PN0P_/CLK, latest u_context/word_sl[2]$_SDFF_PN0_/CLK
   FAIL clock tree of acl_slice, mode func, slow corner

   $ CLOCK_ODB=build/reports/bad/slice_slow_leaf.odb CLOCK_SDC=build/reports/bad/acl_slice_clock_slew.sdc \
     openroad -no_init -exit -threads 2 scripts/clock_report.tcl
   FAIL clock slew 280.8 ps at clkbuf_leaf_0_core_clk_regs/Y, limit 100
   Clock slew limit 100 ps: 30 of 2752 pins over, worst 280.8 ps at u_context/word_sl[2]$_SDFF_PN0_/CLK

   $ VT_INPUT=build/reports/bad/slice_slvt.v VT_TOP=acl_slice openroad -no_init -exit -threads 2 scripts/vt_share.tcl
   SLVT        10954    64.6%       1037.7    43.5%
   FAIL SLVT share 64.6% of cells, limit 25.0%

   $ python3 scripts/ir_margin.py --top build/reports/bad/top_ir_over.json --slice build/reports/cases/slice_figures.json
   kantele_acl  VDD_SLICE  VDD_SLICE    2.300    420.00    420.00  1.250     2.875    2.625 FAIL
   VDD_SLICE      3.150    3.000  kantele_acl 2.875 + acl_slice 0.275 FAIL
   FAIL IR drop over its limit at 1.25 times peak

   $ python3 scripts/ir_margin.py
   ir_margin: /work/main/build/signoff/kantele_acl/report.json has no 'ir' check; run signoff in full on kantele_acl

.. list-table::
   :header-rows: 1

   * - Script
     - Defect
     - Clean input
     - Bad input
   * - ``flat_timing.tcl``
     - ``u_slice3`` renamed ``u_slice9`` in the top netlist
     - runs to its slack figures
     - exit 2
   * - ``flat_timing.tcl``
     - one slice cell given a master with no Liberty view
     - runs to its slack figures
     - exit 2
   * - ``utilization.tcl``
     - blockage over 60% of the core
     - 39.3%, exit 0
     - 98.3%, exit 1
   * - ``clock_report.tcl``
     - one leaf buffer swapped for a delay cell
     - skew 43.2 ps, exit 0
     - skew 122.7 ps, exit 1
   * - ``clock_report.tcl``
     - ``set_max_transition 100 -clock_path`` added to a copy of the SDC
     - no limit, worst 114.2 ps
     - 30 pins over, exit 1
   * - ``vt_share.tcl``
     - every RVT cell renamed to its SLVT twin
     - 0.0%, exit 0
     - 64.6%, exit 1
   * - ``ir_margin.py``
     - top ``VDD_SLICE`` drop raised from 1.9% to 2.3%
     - pass, exit 0
     - 3.150% on ``VDD_SLICE``, exit 1

The clean figures of the clock report here are those of ``5_1_grt.odb``
with parasitics estimated from placement, the source of the bad copy.

What was not checked
--------------------

No flat run on sign-off's outputs was possible, since the top is not routed
and sign-off has not yet written ``layout/`` and ``parasitics/`` for either
level. The
first full sign-off run must confirm that its ``final.v`` links as the
flow's netlists do. The script stops on any logic cell without a Liberty view
rather than timing around a black box.

No ``report.json`` holds an ``ir`` or ``power`` section yet. ``ir_margin.py``
reads the documented figures (``ir_drop_pct``, ``power_mw``) and takes each
net's drop from a figure ``ir_drop_NET_pct``, or else from an item of the
``ir`` check whose text gives a percentage, and it checks that the worst net
equals ``ir_drop_pct``. It has only run on copies of the early reports with
such sections typed in (``build/reports/cases/``). If the real layout
differs, it stops with exit code 2 and names the item it could not read.

The clock report takes the active edge of a register from the kit's cell
names, and a register that two clocks reach is given one arrival, taken over
both. Neither case occurs in the current netlists, which have no
falling-edge flop or latch. The report has not run on a
top with a clock tree. ``make report-clocks`` covers the slow and fast
corners. Sign-off judges clock-pin slew at the typical corner, which
``CLOCK_CORNERS="slow fast typical"`` adds.
