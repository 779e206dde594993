Flow stops
==========

The flow through placement stops with a non-zero exit on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro and an
unconnected supply. The checks stand in ``flow/checks.tcl`` and run from the
hooks after floorplan, macro placement, the power grid, global placement and
detailed placement. Each was seen failing once, on a stand-in design, a
damaged input or a real fault of the flow, as listed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Tool's line
     - What followed
   * - unconstrained endpoint
     - stand-in slice after the scan swap
     - ``[ERROR FLW-0922] check_setup: Warning: There are 1889 unconstrained endpoints.``
     - The open SI pins of the swapped flops are let pass until the chains
       are stitched, and checked after that.
   * - unconstrained endpoint
     - top with ``SCAN_EN_FREE=1`` in its constraints
     - ``[ERROR FLW-0922] check_setup finds 11442 faults, first {unconstrained endpoints: gen_slice[0].u_buffer/bank_room[0]$_SDFF_PP1_/SE} ...``
     - The free scan enable has a ``set_max_delay`` but no input delay, so
       its SE and clock gate paths are not timed. The top flow holds
       ``scan_en`` as sign-off does.
   * - constraint that matches nothing
     - stand-in slice with ``set_false_path -to [get_pins u_prefix/nosuch_reg/D]`` added
     - ``[ERROR FLW-0921] Constraints name objects that do not exist:``
       ``[WARNING STA-0363] pin 'u_prefix/nosuch_reg/D' not found.``
     - Exit 2 from the floorplan step.
   * - illegal macro
     - the placed slice's macro database with one SRAM moved 3 um west and
       left unfixed
     - ``[ERROR FLW-0931] Illegal macros:`` ``u_combine/u_ram is PLACED, not fixed``
       ``u_combine/u_ram overlaps u_field_b/u_ram``
     - Exit 1. A row pushed past the core edge (``SRAM_WEST_BAND=60``)
       stops earlier in ``place_macro`` with ``MPL-0034``.
   * - unconnected supply
     - stand-in slice at the power grid
     - ``[WARNING PSM-0039] Unconnected instance u_combine/u_ram_6/VDD`` and
       ``[ERROR PSM-0069] Check connectivity failed on VDD.``
     - The tie cells that repair placed at the core edge are not on a rail
       before placement. The grid step now checks only the grid
       (``-floorplanning``), and the full check runs after detailed
       placement.
   * - unconnected supply
     - stand-in slice after detailed placement
     - ``[ERROR FLW-0941] 1662 supply pins are unconnected, first place1948/VDD``
     - The repair buffers had no supply net. The hook now runs
       ``global_connect`` before the check.
   * - unconnected supply
     - top power grid, first version
     - ``[ERROR PSM-0025] VDD_SLICE does not contain any terminals``, then
       ``[WARNING PSM-0038] Unconnected shape on net VDD_SLICE at (31.080um, 125.673um) ...``
     - A macro grid writes no pins, and the four partition grids were
       islands. ``flow/top_post_pdn.tcl`` now makes the ``VDD_SLICE`` M9
       straps pins and joins the partition grids across the channels.
   * - keep-out
     - top floorplan, first version
     - ``rows in keep-out: 126``, ``TAP_TAPCELL_ROW_2_1_3969`` inside
     - The blockage did not cut the rows, so taps stood in the keep-out and
       M1 rail slivers were left there. ``flow/top_floorplan.tcl`` now cuts
       the rows.

After these fixes the slice and the top run through detailed placement with
every check passing:

.. code-block:: text

   Constraint check: every name matches, every endpoint and register is constrained
   Macro check: 7 macros placed, fixed and legal
   [INFO PSM-0040] All shapes on net VDD_SLICE are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Supply check: every supply pin is on a net, every supply net is whole

Not checked yet: the routing blockages against the router (no level is
routed), and the vias of the joined grids against the DRC deck.
