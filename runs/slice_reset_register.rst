Slice reset register
====================

Run ``base`` placed ``acl_slice`` with ``PREFIX_ENTRIES`` at 32 and missed
setup at the slow corner by 73.6 ps, with a total of -79.4 ns. Every failing
path started at the port ``rst_n``:

.. code-block:: text

   -73.6 ps    8 stages  rst_n -> u_prefix/value[4][3]$_SDFFCE_PN0P_/D
   -72.7 ps    8 stages  rst_n -> u_prefix/length[29][5]$_SDFFCE_PN0P_/D
   -62.0 ps    8 stages  rst_n -> u_bist/u_engine/address[7]$_SDFFE_PN0P_/D
    28.4 ps   14 stages  u_context/index[5]$_SDFF_PN0_/QN -> u_lookup/rsp_data[17]$_SDFFE_PN0P_/D

The reset reaches all 2,351 flops, but the port carries the link budget of
576 ps outside the slice, so the buffer tree had under 330 ps. The slice now
registers ``rst_n`` once (``reset_n``) and resets every other register from
that copy, so the tree gets a full cycle. The reset acts and lifts one cycle
later than the port, which doc/partition.rst states. Isolation is released
one cycle after the slice reset lifts, so the extra cycle is hidden from the
top.

Run ``rstfix`` repeated the flow with that change and nothing else.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - ``base``
     - -73.6
     - -79,416.6
     - 2.7
   * - ``rstfix``
     - 47.4
     - 0.0
     - 7.3

Both figures are placed slack at the slow corner with ideal clocks, read by
``scripts/timing_report.tcl`` on ``3_place.odb``. The SRAM arcs come from
typical-only views, so the paths through them are estimates.
