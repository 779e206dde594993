Floorplan sizes
===============

The partition and die sizes below come from the first synthesis of each
level (run ``base``) and are the numbers in ``flow/slice/config.mk`` and
``flow/top/config.mk``. Re-derive them when a synthesis moves the cell area
by more than a few percent.

First synthesis
---------------

``make slice-cell-count`` and ``make cell-count`` read ``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Buffers
     - Inverters
     - Other logic
     - Cell area (um2)
     - Macro area (um2)
   * - ``acl_slice``
     - 17,843
     - 2,351
     - 2,282
     - 2,381
     - 10,829
     - 2,219.8
     - 1,755.6
   * - ``kantele_acl``
     - 33,127
     - 11,269
     - 2,519
     - 2,625
     - 16,714
     - 5,525.2
     - 35,930.9

The slice had ``PREFIX_ENTRIES`` at 32. The top's flops include 6 reset
synchronizer stages (DFFASRHQNx1) that keep no scan twin, and its other
logic includes 183 clock gates and 17 ties. The top's macro area holds the
four slices. Note that the top's 33,127 cells exceed the specification's
ceiling of 28,000 for the top before any repair buffer is added.

Slice partition
---------------

The scan swap replaces each DFFHQNx1 (1.080 um wide) by an SDFHx1 (1.350
um), which adds 0.073 um2 a flop, 171.4 um2 in all. The core holds cells and
SRAMs at 53%:

.. code-block:: text

   core area = (2,219.8 + 171.4 + 1,755.6) / 0.53 = 7,824 um2

With the plan's aspect of 116:72 (1.611), the core is 112.32 x 69.66 um,
which is 2,080 sites by 258 rows. A margin of 1.08 um on each side gives a
die of 114.48 x 71.82 um. The placed slice reads 52.4% in
``scripts/check_floorplan.tcl``.

The four SRAMs stand in a row on the south core edge, west to east in the
order of the lookup: field A, field B, combine, combination. All fakeram
pins are on the macro's west edge, so field A and the combine table are
mirrored (MY). Field A and field B then face each other across a 12 um
channel, where the function bytes arrive and the two classes leave. The
combine table and the combination table face each other across a 14 um
channel, so the combine result reaches the combination address without
crossing a macro. Field B and the combine table stand back to back, 2 um
apart. The classes cross field B and the combine table on M5 and M6
(16.7 um). The 24 um west band holds the link registers and the prefix
table, and the band north of the SRAMs and the 18 um east band hold the
merge and the return registers.

.. list-table:: Slice pins
   :header-rows: 1

   * - Ports
     - Edge
     - Reason
   * - ``link_*``
     - west
     - The links arrive from the top's west band.
   * - ``vrd_*``, ``rsp_*``
     - east
     - The returns go to the merge in the top's east band.
   * - ``core_clk``
     - north, middle
     - The clock enters the top at the north end of the vertical channel.
   * - ``rst_n``, ``ready``, ``bist_*``, ``scan_*``
     - north
     - They come from or go to the power controller, BIST controller and
       scan ports in the north pocket.

Top
---

The die follows from the slice die (114.48 x 71.82 um) and the plan's bands:

.. code-block:: text

   width  = 30 (west band) + 2 x 114.48 + 12 (channel) + 46 (east band) = 316.96 um
   height = width / 1.6 = 198.1 um

The die is 316.98 x 198.18 um (1.5995:1), with the core 1.08 um inside. The
west column (``u_slice2`` low, ``u_slice0`` high) stands at x 30 on a 40 um
south pocket, at y 40.0 and 123.84. The east column (``u_slice3`` low,
``u_slice1`` high) stands at x 156.48 from the south core edge, at y 1.10 and
84.91, which leaves a north pocket of 40.4 um. Every slice is R0.

The keep-out is centred at 0.4 x 316.98 = 126.79 um, so it covers x 109.29
to 144.29 and y 0 to 35 um. It has a hard placement blockage, routing
obstructions on M1 to M7, and its rows are cut, so no tap stands in it.

The two action SRAMs are stacked in the east band at x 272.96, low bank on
the south edge, mirrored so that their pins face the verdict logic at the
east pins. The reorder buffer stands at the east end of the north pocket,
mirrored so that its pins face the merge in the east band.

Ingress pins stand on the west edge, verdict pins on the east edge, and the
register port, TAP, power, scan, clock and reset pins on the north edge over
the north pocket, with ``core_clk`` at the north end of the vertical channel.

Power grid
----------

The slice grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and its M6
straps are its supply pins. The top adds M7 straps at 10.8 um, and M8 and M9
straps under the bumps, five 1.6 um straps across each 16 um pad. Each
rail's bumps stand on a 50 um grid, supply bumps at 25 um plus the pitch
from the die corner and ``VSS`` bumps half a pitch beside them. A supply bump
over a partition carries ``VDD_SLICE``, any other ``VDD``. Each partition has
a grid of its own on M7 to M9, and ``flow/top_post_pdn.tcl`` joins the four
partition grids and the ``VSS`` grids across the channels, so that each rail
passes ``check_power_grid`` as one grid.
