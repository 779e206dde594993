Floorplan sizes
===============

The slice of the current flow is 156.222 x 98.28 um (core 154.062 x 96.12),
so the rule below gives a die of 399.6 x 249.75 um with an east band of
45.156 um. The tables of this record were first worked for an earlier slice
trial of 163.674 x 102.33 um. The rule is the same, and only the figures
move. Two of the record's inputs have changed since: the slice's clock,
reset, BIST start and scan pins now stand on its west edge and its scan
outputs on its east edge (none on the north edge, which for ``u_slice0``
lies on the die's edge), and the packet queues stand in the east band.
The specification's Floorplan section gives the current counts.

The top's outline follows from the slice's outline and a few fixed
widths. ``flow/top/config.mk`` computes it from ``SLICE_WIDTH`` and
``SLICE_HEIGHT``, which it reads from the slice's abstract
(``flow/top_macros.tcl`` checks the size again). The figures below are for
the slice outline of 163.674 x 102.33 um, the placed revision 2 slice whose
views the top was first built on. When the slice's own floorplan changes,
the rest follows.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - Slice ``w`` x ``h``
     - the slice's views
     - 163.674 x 102.33
   * - West band ``b``
     - ingress, dispatcher, packet queues, beat link register
     - 30
   * - Channels
     - between the columns and between the slices of a column
     - 12
   * - South pocket
     - keep-out (35) and 5 um below ``u_slice2``
     - 40
   * - Die height ``H``
     - 40 + 2h + 12 + 1.08, rounded up to whole rows
     - 257.85
   * - Die width ``W``
     - 1.6 H, rounded up to whole sites
     - 412.56 (1.6000:1)
   * - East band ``e``
     - W - b - 2w - 12
     - 43.212
   * - North pocket
     - H - 1.08 - (2h + 12) above the core edge
     - 39.0

The slices are placed R0 at the positions below (``place_macro`` aligns
their pins to the tracks, which moves them by up to 36 nm).

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Upper right (um)
   * - ``u_slice2``
     - 30.000, 40.032
     - 193.674, 142.362
   * - ``u_slice0``
     - 30.000, 154.368
     - 193.674, 256.698
   * - ``u_slice3``
     - 205.680, 1.104
     - 369.354, 103.434
   * - ``u_slice1``
     - 205.680, 115.440
     - 369.354, 217.770
   * - Keep-out
     - 147.524, 0
     - 182.524, 35
   * - Action SRAM, low bank
     - 376.292, 1.104
     - 393.012, 85.104
   * - Reorder buffer
     - 376.292, 89.088
     - 384.652, 117.088
   * - Action SRAM, high bank
     - 376.292, 121.104
     - 393.012, 205.104

The keep-out is centred at 0.4 W and lies under ``u_slice2`` in the south
pocket, 5.03 um below it, with routing obstructions on M1 to M7 and its rows
cut. Its placement blockage is added after global placement, because the
placer subtracts every blockage's area from each region as if it lay inside
it and then diverges (GPL-0304). The SRAMs are mirrored, so that their pins
face the merge and verdict logic east of them. The reorder buffer stands
level with the east column's horizontal channel, where the west column's
returns arrive. The SRAM column stands 2 um east of the first pair of M5
straps east of the slices, so that the strip between, which holds the east
column's clamps, has its own supply straps and no strap crosses the end of
an SRAM's supply bar (PDN-0110).

Wires through the channels
--------------------------

The table counts the top's wires through each channel and its routing
tracks across 12 um, net of the top's supply straps: M2 (six free tracks a
row), M4 and M6 (0.048 and 0.064 um pitch) horizontally, M3, M5 and M7 (0.036,
0.048 and 0.064 um) vertically. Global route keeps 75% of them (the
platform's adjustment of 0.25). The pin positions are those of the slice
views: link pins on the west edge between 5 and 83 um from the slice's south
edge, the 89 returns on the east edge between 3 and 26 um, and 20 pins
(clock, reset, BIST start, scan) on the north edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Top wires
     - Tracks
     - Share at global route
   * - West column's horizontal channel
     - 310: the beat link to the east column (280 shared, 5 own to each
       east slice) and ``u_slice2``'s 20 north pins
     - 678
     - 61%
   * - Vertical channel, between the two horizontal channels
     - 399: the beat link to ``u_slice3`` and the low pins of ``u_slice1``
       (290), the returns of ``u_slice0`` (89), ``u_slice3``'s north pins (20)
     - 732
     - 73%
   * - East column's horizontal channel
     - 198: the returns of ``u_slice0`` and ``u_slice2`` (178) and
       ``u_slice3``'s north pins (20)
     - 678
     - 39%
   * - Over a slice, M6 corridors
     - none needed by the count
     -
     -

The channels hold the count without the slice's M6 corridors. Global route
of the placed top confirms it: with M6 over every slice blocked whole, it
ends without overflow after 12 extra iterations, 699,218 um of wire,
against 9 iterations and 674,736 um with the corridors of the slice views
open. Neither run had the clock tree or the hold buffers, and detailed
route has not been run.

Unit regions
------------

``flow/top_post_macro_place.tcl`` gathers each unit's cells into a region
(odb ``dbRegion`` with a ``dbGroup``) once the macros stand, by instance
name. The top module's own cells, the glue between units, join the region
that most of their neighbours have. Global placement keeps every member
inside its region and every other cell out of all regions, so the regions
leave a 3 um strip along each pin edge for the port buffers.
``flow/top_post_global_place.tcl`` removes the regions after global
placement, since detailed placement treats every region as a fence and
would push the clock tree's and the repairs' new buffers out of the bands.
Global placement runs without its timing mode, whose own buffers join no
region and made it diverge (GPL-0305).

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - Cells
     - Fill
   * - West band
     - ``u_ingress``, ``u_dispatch``, ``gen_slice[*].u_queue``,
       ``u_beat_link``
     - 4.08 to 29.00, full height
     - 8,207
     - 21.9%
   * - East band
     - ``u_merge``, ``u_reorder``, ``u_action`` (verdict registers),
       ``u_top_bist``, ``u_table_seq``
     - 394.01 to 408.48, full height
     - 3,817
     - 12.3%
   * - North pocket
     - ``u_cfg_port``, ``u_regs``, ``u_tdr``, ``u_bist_ctrl``, ``u_power``,
       reset synchronizers, clock muxes, ``u_scan_out``
     - 205.68 to 373.35, 218.77 to 253.77
     - 2,524
     - 6.1%
   * - Beside each slice's east edge
     - ``gen_slice[s].u_clamp``, ``gen_slice[s].u_clk_gate``
     - 3 um wide, the slice's height
     - 90 each
     - 2.6%

Cell counts and fills are from the synthesis (14,836 cells, 2,016 um2),
scan flops counted. ``scripts/check_floorplan.tcl`` holds every cell of a
unit to its region's box within 3 um, repair buffers aside.

Bumps and power grid
--------------------

Each rail's bumps stand on a 50 um grid with 16 um pads, the ``VSS`` bumps
half a pitch from the supply bumps in both directions. A supply bump whose
centre lies over a slice carries ``VDD_SLICE``, any other ``VDD``.
``flow/top_bumps.tcl`` chooses the grid's origin from the placed slices:
every slice must hold two ``VDD_SLICE`` bumps, and each band and the north
pocket the centre of a ``VDD`` bump, so that no area of top cells is fed
along M8 from another. Among such origins it takes the fewest supply pads
over a slice edge or a channel, then the most ``VDD`` pads wholly over the
top's areas. The power grid, the early IR estimate and the sign-off feed
points (``scripts/bump_sources.tcl``) all take the bumps from it.

With this outline the origin is 20, 26 um: supply columns at x = 20 + 50k
and rows at y = 26 + 50k, ``VSS`` at 45 + 50k and 51 + 50k.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Where
   * - ``VDD_SLICE``
     - 24
     - six over each slice
   * - ``VDD``
     - 16
     - five along the west band (x 20), five along the east band (x 370),
       three in the north pocket (y 226), three in the south pocket (y 26)
   * - ``VSS``
     - 32
     - eight columns of four, up to y 201

No lattice column can put a whole pad over both bands at this width: the
windows where a pad fits are 355 to 397 um apart, and no multiple of 50
falls between. The east band's column (x 370) therefore overlaps the east
column's edge by 7 um, and its straps under the pad are the three east of
the slices' halo. A die 3.5 um wider would seat it. The north pocket has
no ``VSS`` row, since a row 25 um from its ``VDD`` row leaves the die.

The top's grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.544 um at 10.8 um, and under every lattice column and row a group of five
M9 or M8 straps of 2 um (the layers' widest) at 3 um pitch across the pad.
Each slice has a grid of its own on M7 to M9 over its M6 pins, and
``flow/top_post_pdn.tcl`` bridges the ``VDD_SLICE`` and ``VSS`` straps of
the four slices across the channels (134 bridges).

First synthesis of revision 1
-----------------------------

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

Slice partition of revision 1
-----------------------------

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

