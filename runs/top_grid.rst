Top power grid at the cause of its static drop
==============================================

The top's grid of the first full pass of revision 2 put its M8 and M9
straps in groups of five under the bump rows and columns, with none of
``VDD`` over the partitions. Sign-off's static IR on that routed top
(``make signoff`` at 6dad04d) read ``VDD`` 2.71% and ``VSS`` 3.39% at peak
against the top's share of 2.1%, and ``VDD_SLICE`` 2.07%. At 1.25 times
peak (``make reports``) the rails read 3.382%, 4.449% and 2.874% against
3%. This record gives the cause of each rail's worst drop, the grid that
replaces it, and the early estimate of the new grid.

Cause
-----

The figures in this section come from sign-off's ``ir`` maps of that run
(the voltage and current of every node and segment).

``VDD``. The worst node is a clock buffer in the vertical channel at x 188
y 138 um (18.9 mV). The channel's 520 cells, among them the clock tree's
root and the slices' delay lines, draw 1.2 mA. No ``VDD`` strap crossed a partition and no
``VDD`` bump lies within 25 um of a channel, so that current came along the
channel on its one ``VDD`` M7 strap and on M5, from the north pocket's bumps
and from the south. The segments along the channel carried 0.1 to 0.4 mA,
and the two feeds met near y 138. The horizontal channels read 2.1% to
2.3% for the same reason, fed along M6 and M8 from the bands. The register
file (``u_reorder/u_array/u_ram``) read 2.71% as well. Sign-off gives it
7.22 mW (5.72 mW of Liberty power on the workload and the plan's 1.5 mW) on
one node, and its 10.3 mA passed 36 M4 to M5 vias and only ten M5 to M6
vias, so the node stood 11 mV below the grid around it. The core grid's
``VDD`` M7 straps at x 358.48 and 369.28 um miss the register file's span
of 360.44 to 368.80 um.

``VSS``. The worst node is the centre of ``u_slice0`` (23.7 mV). The solver
hangs each slice's current, 39.4 mA here, on the slice's M6 ``VSS`` pins at
its centre line x 108.1 um. The next ``VSS`` M7 straps stood at x 101.2 and
112.0 um, so up to 2.5 mA ran 3.9 um along a 0.288 um M6 pin, about 13 mV.
M7 then carried the current up to 47 um to the only ``VSS`` M8 group over
the slice, under the bump row at y 195 (the next row, at y 245, would put
its pad off the die), and that group carried it 20 to 30 um to the M9
groups at x 88 and 138 um. The register file read 2.85% on ``VSS``.

``VDD_SLICE`` passed because its M7 strap at x 106.6 um stands 1.5 um from
the slice's centre line and two rows of its bumps cross every slice.

The flow's own ``final_ir_drop`` picture of that run shows ``VSS`` fed at
every M9 pin, which hides the distance to the bumps (9.3 mV at most, in
the west band beside ``u_slice0``).

Change
------

flow/top_pdn.tcl and flow/top_post_pdn.tcl lay the upper grid as an even
mesh over the whole die.

* M8 and M9 each have a 2 um strap every 3.125 um (16 to the 50 um bump
  pitch), alternately on a supply and a ``VSS`` track. The spacing of
  1.125 um keeps above the 1 um that the technology LEF asks between wires
  of 1 um or more over a long run. The supply tracks start on the supply
  bump lines (x 13 um and y 20 um, then every 6.25 um), so every supply pad
  covers three straps of its rail and every ``VSS`` pad two.
* Over the bands, pockets and channels every supply track is ``VDD``. Over a
  partition six of every eight carry ``VDD_SLICE``, and the two that lie
  halfway between a supply and a ``VSS`` bump line carry ``VDD``, so that
  ``VDD`` crosses the partitions every 25 um in both directions. Each layer
  is 64% metal: ``VSS`` 32%, and over a partition ``VDD_SLICE`` 24% and
  ``VDD`` 8%.
* The partitions' M7 straps stand at 5.4 um for each rail in place of
  10.8 um, so that no point of a slice's M6 pins is more than 2.7 um from a
  strap of its rail.
* Each SRAM gets its own M5 and M6 straps at 1.35 um and M7 straps at
  5.4 um, joined up to M8.
* Pieces of ``VSS`` and ``VDD`` on one track are joined across the halos.
  ``VDD_SLICE`` is carried across a channel only on the supply bump lines
  (nine bridges), so the channels keep ``VDD`` on the other supply tracks.

Two traps of pdngen shaped the scripts. A second stripe command on a layer
of a grid lost its straps where they stood 1.125 um from the first
command's, and the channel repair then stopped (PDN-0179), so both nets of
a layer go in one command. A partition's grid takes no net that the
partition has no pin of (PDN-0224), so it lays ``VDD_SLICE`` on all eight
supply tracks and flow/top_post_pdn.tcl hands two of them, with their vias
between them, to ``VDD`` and removes the vias that joined them to the
slice rail.

The slice's own grid is unchanged: the ``VSS`` drop inside ``u_slice0`` lay
in the top's straps above the slice's pins.

Estimate
--------

``make ir-estimate`` (scripts/ir_estimate.tcl) solves each rail from its own
bumps as in runs/ir_estimate.rst. Its power now follows the workload of
``make signoff`` at 6dad04d, because the default activity alone put
13.4 mW on ``VDD`` where sign-off counted 34.0 mW, and read ``VDD`` at
0.76% where sign-off read 2.71%. The top's cells are scaled from their
power at the default activity to 12.9 mW, each slice draws 27.6 mW, and
each SRAM its Liberty power on the workload plus the plan's figure. With
``IR_STAGE=6_final`` the same script read a routed database, which was
used to judge it against sign-off on the pass's routed top.

All figures below are estimates, except the first row, and every
estimate is scripts/ir_estimate.tcl of 9ce2b3a. Runs 3 to 6 read a
copy of the pass's routed top (``6_1_fill.odb`` of 6dad04d) whose grid was
rebuilt by the grid scripts as they stood at each step, in a session of
its own. Run 7 is ``make NUM_CORES=3 top-place`` at 82d9172 on the routed
slice's views of 6dad04d (scan_en free), build ``base``.

.. list-table:: Static drop at peak (% of 0.7 V)
   :header-rows: 1

   * - Run
     - Database and grid
     - ``VDD``
     - ``VSS``
     - ``VDD_SLICE``
   * - 1 sign-off ``ir``
     - routed top of 6dad04d, grouped straps
     - 2.71, vertical channel
     - 3.39, ``u_slice0``
     - 2.07
   * - 2 estimate
     - placed top at b135670 (build ``before``), grouped straps
     - 2.84, register file (cells 2.10)
     - 3.26, ``u_slice0``
     - 2.01
   * - 3 estimate
     - routed top of 6dad04d, grouped straps
     - 4.44, west channel (register file 3.79)
     - 3.89, register file (``u_slice0`` 3.27)
     - 2.01
   * - 4 estimate
     - run 3 with the M8 and M9 mesh
     - 2.70, register file
     - 3.33, register file (``u_slice0`` 1.88)
     - 1.36
   * - 5 estimate
     - and the SRAMs' straps
     - 1.25, east band
     - 1.88, ``u_slice0``
     - 1.36
   * - 6 estimate
     - and the partitions' M7 at 5.4 um (82d9172)
     - 1.25, east band
     - 1.68, west band
     - 1.14
   * - 7 estimate
     - placed top at 82d9172 (build ``base``)
     - 1.57, core clock mux
     - 1.56, core clock mux
     - 1.14

On the routed top the estimate reads the slices as sign-off does (run 3
against run 1: 3.27% and 2.01% against 3.39% and 2.07%), and the channels
and the register file higher than sign-off.

At 1.25 times peak the slice's own drop at its sign-off of 6dad04d
(``VDD`` 0.228%, ``VSS`` 0.174%) adds on ``VDD_SLICE`` and ``VSS``. For run 7
that gives an estimated ``VDD`` 1.96%, ``VSS`` 2.17% and ``VDD_SLICE``
1.71%, against 3%.

The worst cell of run 7 is the core clock mux in the north pocket, which
drives the whole unbuffered clock net of the placed top. On the routed top
(run 6) the clock tree spreads that power and the mux is not among the
worst cells.

The maps of run 7 are drawn by scripts/ir_picture.tcl, which runs in the
estimate's session when ``IR_PICTURES`` is set::

   IR_PICTURES=1 QT_QPA_PLATFORM=offscreen make NUM_CORES=1 ir-estimate

``VDD`` is drawn at its cells' M1 rails, ``VSS`` and ``VDD_SLICE`` at M7,
where the slices' current enters the top's grid. Each map has its own
scale.

.. image:: ../doc/images/kantele_acl_ir_VDD.png
.. image:: ../doc/images/kantele_acl_ir_VSS.png
.. image:: ../doc/images/kantele_acl_ir_VDD_SLICE.png

The bump table signoff/kantele_acl.bumps.toml was written by
scripts/bump_sources.tcl from the placed database of run 7, and the same
table came from the routed top of run 6: 176, 300 and 297 feed points on
the 16, 24 and 32 bumps of ``VDD``, ``VDD_SLICE`` and ``VSS``.

Timing and tracks
-----------------

``make top-timing TIMING_MODE=func`` on the two placed tops (slow corner,
ideal clocks):

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - ``before``
     - grouped straps
     - -324.8
     - -29.56
     - ``gen_slice[3].u_queue/head_select[3]`` to ``u_reorder/written[13]``
   * - ``base``
     - mesh
     - -252.9
     - -16.57
     - ``gen_slice[2].u_queue/head_select[3]`` to ``u_reorder/written[13]``

Both miss on the same path class, which the closure plan restructures in
the RTL. Placement's parasitics do not see the straps, so the difference
is the placements' own. A global route of each placed top, run alone with
flow/top_fastroute.tcl and without a clock tree, ended with no overflow in
both. The straps took 3.1% of M7's resource (842,290 to 816,039), 2.6% of
M6's and 1.1% of M5's, and M7's use rose from 4.89% to 6.09%. The placer's
final weighted congestion rose from 1.094 to 1.133.

Not checked
-----------

* No top has been routed or signed off on this grid. Sign-off's ``ir``,
  ``drc`` and ``lvs`` have not seen the 2 um straps at 1.125 um, their vias,
  the partitions' denser M7 or the SRAMs' straps.
* The estimate's power comes from the pass's workload and its layer
  resistance from the flow's settings, not sign-off's. The placed top has
  no clock tree and no hold buffers.
* ``make check-floorplan-top CHECK_STAGE=3_place`` fails on one item,
  ``unit_region`` west, in both builds and on the pass's own placed top:
  10 cells of ``u_beat_link`` stand outside the west band's region in
  ``base``, 19 in ``before`` and 17 in the pass. The other 34 items pass in
  both builds. The grid does not touch the regions.
