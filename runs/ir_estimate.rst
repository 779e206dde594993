Early IR estimate of the top
============================

``make ir-estimate`` runs ``scripts/ir_estimate.tcl`` on the placed top
(``3_place.odb``) before routing. Each rail is fed from its own bumps only,
as sources of the pad's size (16 um) at the bump positions, never at every
strap: 14 ``VDD`` bumps, 10 ``VDD_SLICE`` bumps over the partitions and 18
``VSS`` bumps half a pitch beside them. M8 and M9 get the extraction rules'
resistance (8.4e-3 and 8.9e-3), which the platform omits.

All figures here are estimates. The workload's activity was not available,
so the top's cells run at the default input activity of 0.2 at the typical
corner, with ideal clocks and no clock tree. The SRAMs and slices have no
power in their views, so they draw the plan's figures: 4.0 mW for each
256x128, 1.5 mW for the 64x64 and 1.5 W/mm2 over each partition (12.3 mW a
slice).

.. code-block:: text

   Slices 49.3 mW, top SRAMs 9.5 mW, from the plan's figures
   Bumps: VDD 14 VDD_SLICE 10 VSS 18
   Net              : VDD
   Total power      : 3.34e-02 W
   Worstcase IR drop: 1.55e-02 V
   Percentage drop  : 2.21 %
   Net              : VDD_SLICE
   Percentage drop  : 1.68 %
   Net              : VSS
   Total power      : 8.27e-02 W
   Percentage drop  : 2.42 %

The first run (``base-2``) read 4.61% on ``VDD`` and 5.95% on ``VSS``. The
worst cells stood in a strip 1.4 um high between ``u_slice0`` and the north
core edge (the slice's clock gate and clamps at x 100 to 109 um), whose rails
were fed from the strip's ends alone. ``flow/top_macros.tcl`` now cuts the
rows of any strip under 5 um between a slice and the core edge.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VDD_SLICE
     - VSS
     - Worst place
   * - ``base-2``
     - 4.61%
     - 1.68%
     - 5.95%
     - strip north of ``u_slice0``
   * - ``base-3``
     - 2.21%
     - 1.68%
     - 2.42%
     - horizontal channels, x 112 y 117 (VDD) and x 215 y 79 (VSS)

The top's share of the limit is 2.1% at peak, so ``VDD`` and ``VSS`` are
over it already at the default activity. The worst cells now stand in the
12 um channels between stacked partitions. No bump of their rail lies above
a channel: the bump row at y 125 falls 1.2 um inside ``u_slice0`` and feeds
``VDD_SLICE``, so the west channel's ``VDD`` reaches the bumps along M8
from the west band, up to 115 um away. The east channel's ``VSS`` has the
same fault between the ``VSS`` rows at 50 and 100 um. ``VDD_SLICE`` reads
1.68% from the top alone, and the slice's own share (0.3%) adds to it.

The west channel already holds two ``VDD`` M8 straps of the bump row at
125 um, so more M8 there shortens nothing. Proposed next steps:

* Moving the bump grid's origin so that a supply row falls into each
  horizontal channel, if the package allows it. This is the only change
  that brings a ``VDD`` bump within 25 um of the channels' cells.
* A ``VSS`` M8 strap along the middle of the east channel, joined to every
  ``VSS`` M9 strap that crosses it.
* Halving the M7 pitch in the channels and bands, where the top's cells
  stand.

Not checked: the activity of the workload, the clock tree's power, and the
slices' internal grids, which the top sees only as M6 pins.

The figures above came from the estimate's first power model, which gave
the top's cells default activity (13.4 mW on ``VDD`` against sign-off's
34.0 mW on the workload). With the grid's redesign the estimate takes the
workload's power and can read a later stage (``IR_STAGE``); runs/top_grid.rst
has its figures.
