Slice threshold flavours
========================

The first synthesis of ``acl_slice`` used ``ASAP7_USE_VT = LVT RVT SLVT``
with an empty adder map and ``SYNTH_ARGS = -noabc``. ABC took the fastest
flavour wherever it could, and a third of the cells came out SLVT, over the
specification's limit of 25%:

.. code-block:: text

   cells (no physical)         17840
   Vt L                         3897  21.8%
   Vt R                         7925  44.4%
   Vt SL                        6018  33.7%

The flow now offers LVT and RVT only (``flow/common.mk``). LVT stays first,
so the flops and clock buffers are LVT. The second synthesis gave the same
cell count with no SLVT, and the placed slice met setup from register to
register with 28.4 ps to spare, so SLVT was not needed for 0.96 ns. Repair
cannot add SLVT either, because its Liberty is not loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - LVT
     - RVT
     - SLVT
     - Cell area (um2)
   * - LVT RVT SLVT
     - 17,840
     - 21.8%
     - 44.4%
     - 33.7%
     - 2,232.0
   * - LVT RVT
     - 17,843
     - 41.9%
     - 58.1%
     - 0.0%
     - 2,219.8

Both counts are from ``scripts/cell_count.tcl`` on ``1_synth.odb``. The top
was synthesized with LVT and RVT only and has no SLVT either. Should a later
stage need SLVT, a swap of critical cells after placement must keep the
count under 25%, which ``make cell-count`` shows.
