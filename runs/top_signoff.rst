Top sign-off runs
=================

First whole run
---------------

The top of run ``chan`` (runs/top_routing.rst), on slice run 8, went
through the whole sign-off run ``signoff run signoff/kantele_acl.toml -j 14
--record`` in 16 minutes. It ended:

.. code-block:: text

   SIGNOFF FAIL kantele_acl (not signed off): 18 passed; failed: gatesim,
   structure, routing, ir, drc, lvs, slack, clocks, electrical; open:
   levels, goals

Passed: lock, size, placement, design, grid, crossings, parasitics,
corners, equiv, coverage, bench, macros, power, rtl, constrained,
exceptions, sdc, mutants. Levels is open because the slice's run 8 is
OPEN; goals keeps the C6 row.

.. list-table:: Main figures of the run (runs/signoff.csv)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - -365.2 ps, 398 of 23,413 endpoints, at the element buffers' clock
       gate enables
   * - Hold slack, func
     - -31.3 ps (SS), 94 endpoints, ingress element registers to the
       element buffers
   * - Hold slack, shift
     - -748.2 ps (SS), 154 endpoints, TDR shift register to chain inputs
   * - Static drop at peak
     - VDD 2.87%, VSS 4.57%, VDD_SLICE 3.65% (at most 2.1% each;
       estimates, SRAM power typical only)
   * - Workload power, TT
     - 138.7 mW (estimate, SRAM power typical only)
   * - Cell area, top cells
     - 7,735.1 um2
   * - Wire length
     - 772,814 um
   * - Synthesis cells
     - 33,675

What each failed check shows:

- structure: three constant outputs (status bits 31 to 29) and 192 unread
  inputs (bits 63 to 16 of each input word) had no [[allow]] entry. The
  specification leaves both unused (doc/interface.rst), and
  signoff/kantele_acl.toml now lists them; that change has not been
  through a run yet.
- routing, drc, lvs: the 8,689 violations that the bounded detailed route
  left, among them 132 shorts, some between VDD, VDD_SLICE and VSS.
- ir: the drop peaks at the reorder SRAM in the north-east corner (VDD,
  VSS) and over ``u_slice1`` (VDD_SLICE). With supply shorts in the
  layout, these are not yet the grid's own figures.
- slack: setup as after the tree (runs/top_clock_tree.rst); hold in
  ``func`` after routing, since the flow repairs hold after the tree only;
  hold in ``shift``, which the flow never repairs, since it holds scan_en
  low; removal in ``shift`` from ``core_rst_n`` to the reset synchronizer.
- clocks: port skew of 129 ps at SS (at most 48) over the ingress port
  registers; clock slew up to 277 ps at TT on the element buffers' gated
  branches; tck reaching the TDR's status synchronizer 756 ps before the
  mean of the port registers in shift.
- electrical: 545 pins over the slew limit at SS, the worst at the inputs
  of the scan-enable branch buffers (2.12 ns); not yet traced.
- gatesim: every run fails at 0.13 ns on the synthesized and the final
  netlist, from random and all-ones starts: ``out_tvalid`` is high before
  the first clock edge and the bench counts a verdict with no packet
  outstanding. Whether the bench must wait for reset or the output needs a
  clear that acts before the first edge is not yet decided.

Every failed item is in signoff/pending with its figure.


``make signoff`` from a clean checkout
-------------------------------------

At commit c60fc38 (run ``chan``'s flow, with the bench that judges outputs
only after the first core reset), ``make signoff SIGNOFF_CORES=8`` ran in a
fresh clone with an empty build folder, 8 threads for the flow. It took
203 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - Slice, synthesis to GDS, and its three views
     - 24
     - final netlist byte-equal to run 8's
   * - Top, synthesis to GDS
     - 109
     - final netlist byte-equal to run ``chan``'s; detailed route
       50,374 and then 8,689 violations, as in run ``chan``
   * - Bump feed points
     - 1
     - table equal to signoff/kantele_acl.bumps.toml
   * - ``signoff run signoff/acl_slice.toml``
     - 9
     - OPEN: 26 passed; open: electrical (the 26 slew pins)
   * - ``signoff run signoff/kantele_acl.toml``
     - 28
     - OPEN: 20 passed; open: routing, ir, drc, lvs, slack, clocks,
       electrical, levels, goals
   * - Scan shift, four-state, off and on
     - 21
     - PASS at both levels: 24 chains (7 of 1,407, 1 of 1,405, 16 of
       588); 600 and 1,000 four-state samples; 156 verdicts after the
       off and on, no unknown
   * - Reports
     - 14
     - FAIL: flat timing, the top's clock tree, IR at 1.25 times peak;
       utilization and Vt pass

The target ended with exit status 2 and "Failed steps: make reports".
Against the first run, gatesim now passes (24 of 24 runs on both
netlists), structure passes with the specified unused fields under
[[allow]], and every other failed item is one that signoff/pending lists,
so the top's verdict is OPEN, not FAIL; signoff reported no pending row
without a failure. Its figures equal those of the first run in
runs/signoff.csv (setup -365.2 ps, hold -31.3 ps in ``func`` and -748.2
ps in ``shift``, static drop 4.57%, 338 DRC markers), since the layouts
are the same; the target did not yet pass ``--record``, which it now does.

The IR report stopped at first: ``scripts/ir_margin.py`` took a check
whose status is ``open`` (failed items that pending lists) for one that
did not run. It now reads ``open`` as a run check, still stops on any
other status (seen with ``not run``), and on this run's reports gives VDD
3.585%, VDD_SLICE 4.829% and VSS 5.947% against 3%, as before.

Project checks on the final layouts
-----------------------------------

After the sign-off run, on its final netlists and parasitics (top of run
``chan``, slice of run 8):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``make report-flat-timing`` (both netlists, each
       slice's SPEF by ``-path``)
     - FAIL. ``func`` SS: setup -365.2 ps at 399 endpoints, hold -31.3 ps
       at 94; ``func`` FF: setup +112.7 ps, hold -26.7 ps at 97;
       ``func_off`` as ``func``; ``shift`` SS hold -682.9 ps at 88, FF
       -435.1 ps at 93
   * - IR at 1.25 times peak, ``make report-ir``
     - FAIL. VDD 3.585%, VDD_SLICE 4.829% (top 4.563 + slice 0.267), VSS
       5.947% (top 5.710 + slice 0.237), against 3% (estimates, SRAM power
       typical only)
   * - Clock tree, ``make report-clocks``
     - FAIL at the top. ``core_clk`` at SS: registers 538.2 to 762.6 ps
       (skew 224.5 ps, at most 48), slices' clock pins 417.4 to 455.1 ps,
       SRAMs 645.0 to 684.7 ps; worst clock slew 278.9 ps. The slice
       passes.
   * - Utilization, ``make report-utilization``
     - PASS. Top 31.5% of the free area, slice 42.7%
   * - Vt share, ``make report-vt``
     - PASS. SLVT 0% at both levels
   * - Scan shift, ``scripts/scan_shift_sim.py --level kantele_acl``
     - PASS. 24 chains: 7 of 1,407 flops and 1 of 1,405 at the top, 16 of
       588 in the slices, 256 pattern bits intact through each
   * - Four-state, ``scripts/four_state_sim.py --level kantele_acl``
     - PASS. 1,000 samples, every control output known after reset
   * - Off and on, ``make off-on``
     - PASS. 156 verdicts match the model (55 bypass), no unknown at the
       outputs or in 11,445 watched top flops
   * - Bump feed points, ``make bump-sources``
     - PASS. The table from the final grid equals
       signoff/kantele_acl.bumps.toml

The flat timing target first stopped on missing ``slow.spef`` and
``fast.spef``: sign-off names its parasitics by the kit's corner (``SS.spef``,
``FF.spef``), and the target now maps the two. ``scripts/ir_margin.py``
first stopped on a power figure given as a table with its value, which it
now reads.
