Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed level and its ``config.mk``
to the floorplan and scan targets: utilization, keep-out, pin sides, macro
orientation and position, chains traced pin to pin from each scan input,
and routing layers. It prints one line for each item and exits 1 on any
miss.

On the placed slice of run ``base`` and on the placed top every item passed:

.. code-block:: text

   ok   utilization                  52.4% of the core, sized for 53% before repair
   ok   scan_chain                   chain 0: 588 flops, ends at port scan_out[0] ...
   ok   scan_coverage                2351 of 2351 scan flops in 4 chains
   Floorplan check of acl_slice: all passed

   ok   keepout_empty                0 cells, rows or low straps inside
   ok   partition_grid               u_slice2 at 30.00 40.03, wanted 30.00 40.00
   ok   scan_chain                   chain 7: 1407 flops, ends at u_scan_out/u_and_7 ...
   Floorplan check of kantele_acl: all passed

A bad input was then made in the scratch area: a copy of the placed slice
with ``link_valid`` moved to the east edge by odb, and a copy of the slice
configuration with ``MAX_ROUTING_LAYER = M7``. The check failed on both and
exited 1:

.. code-block:: text

   FAIL pin_sides                    184 pins, 1 on a wrong side {link_valid on east, wanted west}
   FAIL routing_layer                MAX_ROUTING_LAYER M7, wanted M6
   Floorplan check of acl_slice: 2 failed

.. list-table::
   :header-rows: 1

   * - Input
     - Items failed
     - Exit
   * - placed slice, committed configuration
     - 0
     - 0
   * - moved pin, routing layer M7
     - 2
     - 1

The check reads any stage from global placement on, since the chains are
stitched there (``make check-floorplan CHECK_STAGE=3_3_place_gp``). It
judges no routed wire, which the sign-off routing check covers.
