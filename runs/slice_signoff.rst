Slice sign-off runs
===================

Each run below took ``acl_slice`` from its synthesized netlist through the
clock tree, routing and GDS (``make slice-final``) and wrote its views one
corner a session. ``signoff run signoff/acl_slice.toml`` then judged it.

First routed slice
------------------

The first pass (run ``base``, flow through 6_final) failed three checks:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.007089 ns, u_lookup/combination_wdata[36] to u_combination/u_ram/wd_in[36]; 18 of 4904 endpoints miss
   FAIL  electrical   slew/func/SS: 2353 pins over; worst u_prefix/length[9][4]/SE 53.25 ns (at most 0.32)
   FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0], scan_out[1], scan_out[2]

The flow's hold margin was 0.010, which the resizer reads in the Liberty's
unit (ps), so hold was repaired to 0.01 ps. It is now 15 ps. The scan enable
and the stitched scan ports are constant under the flow's case analysis, so
neither ``buffer_ports`` nor ``repair_design`` touches them.
``flow/scan_buffers.tcl`` now builds a tiled buffer tree for the enable and
puts a buffer at each scan port after stitching.

Scan enable tiles
-----------------

Run 2 was stopped, because a top target started the slice's flow a second
time in the same folder (the top's targets now only check for the views).
Run 3 passed slack. With 16 um tiles a leaf buffer of the enable tree still
drove up to 150 flops of the prefix table:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1877 pins over; worst u_prefix/value[16][38]/SE 0.8535 ns (at most 0.32)

Run 4 used 8 um tiles under 32 um branches (93 leaf and 11 branch buffers,
against 31 and 4 before) and passed electrical. It was stopped after the checks below,
when the grid was changed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.002768 ns, u_context/index[1] to u_lookup/rsp_data[31]; 3 of 4904 endpoints miss
   FAIL  ir           drop/VDD: 0.84414 % (at most 0.3), 5.91 mV at clkbuf_2_2_0_core_clk_regs (76.194, 40.77)
   FAIL  ir           drop/VSS: 0.54114 % (at most 0.3), 3.79 mV at clkbuf_leaf_114_core_clk_regs (35.37, 12.96)
   PASS  bench, coverage, gatesim, equiv, rtl, routing, drc, lvs, clocks, sdc, constrained, exceptions, crossings, power

The drop is fed over the 13 M6 pins of each rail, so it lies inside the
slice, in the 0.018 um M1 and M2 rails between the M5 straps at 5.4 um. The
M5 straps now stand at 2.7 um; M6 keeps its pitch and its pins, which the
top joins. The setup miss of 2.8 ps is left to the timing ECO
(``flow/eco.tcl``, ``make slice-eco``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - Enable slew (SS)
     - IR VDD / VSS
   * - 1
     - pass
     - -7.1 ps
     - 53.25 ns
     - not run
   * - 3
     - pass
     - pass
     - 0.85 ns
     - not run
   * - 4
     - -2.8 ps
     - pass
     - pass
     - 0.84% / 0.54%

Run 6 and the dropped ECO
-------------------------

Run 6 (M5 straps at 2.7 um) brought the drop to 0.32% on both rails, still
over the 0.3% share, and missed setup by 6.0 ps at one endpoint
(``u_context/index[3]`` to ``u_lookup/rsp_data[23]``), where global route
had estimated +6.4 ps. Mutants read 24 of 30 caught at the slice's own
draw, against 26 needed; the survivors are prefix-table address bits and
resets, which the bench does not yet tell apart.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.005953 ns; 1 of 4904 endpoints miss
   FAIL  ir           drop/VDD: 0.32214 % (at most 0.3), 2.26 mV at clkbuf_4_11_0_core_clk_regs (76.194, 40.77)
   FAIL  ir           drop/VSS: 0.32614 % (at most 0.3), 2.28 mV at clkbuf_leaf_94_core_clk_regs (96.822, 29.16)
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught

A timing ECO on the routed database (``5_2_route.odb``) was written and
dropped. Read alone at the slow corner with extracted parasitics, that
database gave +314 ps at ``u_lookup/rsp_data[23]``, where the final
database read -6.0 ps in a session of the same kind and in sign-off. The
cause was not found, so the ECO would have repaired the wrong paths. The
slice's flow keeps 15 ps of setup margin instead, and its M5 straps stand at
1.8 um (run 7).

Run 7
-----

Run 7 (M5 straps at 1.8 um, 15 ps of setup margin in the flow) passes
every check but slack, and ``signoff run --record`` wrote its figures to
runs/signoff.csv. The verdict is OPEN, with the three slack items in
signoff/pending.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   FAIL  slack        setup/func/SS: -0.010603 ns, u_context/index[4] to u_lookup/rsp_data[44]; 7 of 4904 endpoints miss
   FAIL  slack        hold/func/FF: -0.001991 ns, scan_in[1] to u_prefix/value[11][37]/SI; 1 of 4904 endpoints miss
   SIGNOFF OPEN acl_slice (not signed off): 26 passed; open: slack

.. list-table:: Run 7, own reports
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop at peak
     - 0.29% (2.03 mV)
     - sign-off
   * - Workload power
     - 25.8 mW
     - sign-off
   * - Register clock latency, SS
     - 199.9 to 235.2 ps, skew 35.3 ps
     - ``scripts/clock_report.tcl``
   * - Register clock latency, FF
     - 119.6 to 151.4 ps, skew 31.8 ps
     - ``scripts/clock_report.tcl``
   * - Worst clock slew, SS
     - 79.2 ps, at the root buffer's input
     - ``scripts/clock_report.tcl``
   * - Utilization of the free area
     - 40.4% (54.4% with macros and taps)
     - ``scripts/utilization.tcl``
   * - Vt shares by cells
     - SLVT 0%, LVT 33.8%, RVT 66.2%
     - ``scripts/vt_share.tcl``
   * - Scan chains
     - 4, longest 588 flops, pattern intact
     - ``make scan-sim``

The setup miss grew from 6.0 ps in run 6 although the flow now keeps 15 ps
of margin: routing took about 25 ps from the global route's estimate on
this path. The top is routed on run 7's abstract, so the repair waits for
the next slice run.

Run 8: margins and M6 corridors
-------------------------------

Run 8 raised the flow's setup margin to 40 ps and its hold margin to 25 ps,
and kept twelve 2 um bands of M6 free for the top
(``flow/slice_corridors.tcl``, runs/top_routing.rst). Its global route had
no overflow (M6 at 28% of the tracks that the corridors leave). The whole
sign-off run (``signoff run signoff/acl_slice.toml -j 6 --record``) ended:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 26 pins over; worst u_prefix/_18489_/B2 0.3682 ns (at most 0.32)
   FAIL  electrical   slew/func/TT: 12 pins over; worst u_prefix/_27941_/B2 0.3358 ns (at most 0.32)
   FAIL  electrical   slew/func/FF: 7 pins over; worst u_prefix/_27941_/B2 0.3302 ns (at most 0.32)
   FAIL  slack        pending/setup/func/SS: nothing fails under the pending row acl_slice:slack:setup/func/SS: remove the row

Slack is met at every corner and mode: setup 5.3 ps at SS (the same
u_context/index to u_lookup/rsp_data path), hold 18.5 ps at FF. The three
slack rows left signoff/pending, and the slew misses (the same in shift)
went in, since the top of this pass is built on run 8's abstract. Each
miss is on a net of ``u_prefix`` or ``u_bist`` that the flow's repair read
under the limit at global route; the flow has no slew margin.

.. list-table:: Run 8, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +5.3 ps
   * - Hold slack, FF
     - +18.5 ps
   * - Static drop at peak, VDD and VSS
     - 0.213% and 0.190% (at most 0.3%)
   * - Workload power, TT
     - 26.0 mW
   * - Cell area
     - 2,594.3 um2 (2,449.3 in run 7)
   * - Wire length
     - 131,980 um
   * - Register clock latency, SS
     - 206.9 to 248.4 ps, skew 41.5 ps (``scripts/clock_report.tcl``)
   * - Register clock latency, FF
     - 123.9 to 163.7 ps, skew 39.7 ps (``scripts/clock_report.tcl``)
   * - Worst clock slew, SS
     - 90.9 ps (``scripts/clock_report.tcl``)
   * - Utilization of the free area
     - 42.7% (56.2% with macros and taps, ``scripts/utilization.tcl``)
   * - Vt shares by cells
     - SLVT 0%, LVT 30.5%, RVT 69.5% (``scripts/vt_share.tcl``)
   * - Scan chains
     - 4, each 588 flops, 256 pattern bits intact (``make scan-sim``)
   * - Control outputs after reset
     - all known, 600 samples (``make four-state``)

The second whole run of run 8, with the pending rows updated, ended
``SIGNOFF OPEN acl_slice``: 26 checks pass, electrical is open.

The two worst nets are driven by buffers that the repair after placement
inserted: ``net1579`` by ``place1580`` (BUFx2, 10 loads in ``u_prefix`` and
``u_bist``) and ``net1467`` by ``place1468`` (BUFx5, 24 loads). No later
repair of the flow upsized them.

Run r9: wider corridors and a slew margin
-----------------------------------------

Run r9 widened the corridors to 3.2 um and gave the flow's design repair
a slew margin of 20% (``SLEW_MARGIN``). Its global route was clean, but
sign-off (``signoff run signoff/acl_slice.toml -D build=...r9 --out
build/signoff_r9``) read setup at -117.6 ps (3 endpoints, the same
u_context/index to u_lookup/rsp_data path) and still 9 pins over the slew
limit at SS (worst 0.4006 ns at ``u_prefix/_21825_/A``). The margin does
not reach these nets, and the narrower M6 that the wider corridors leave
cost the prefix path its slack. Run 8's settings stay.
