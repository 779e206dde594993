Top placement
=============

Run ``base-3`` placed ``kantele_acl`` against the views of the placed slice
(run ``base-2`` of ``acl_slice``), with the four slices R0 on the partition
grid. Setup at the slow corner misses by 287.6 ps, far beyond the 48 ps
that repair after the clock tree can be expected to recover:

.. code-block:: text

   worst slack max -287.6
   tns max -148630.2
   worst slack min 5.7

   -287.6 ps   22 stages  gen_slice[2].u_buffer/mask_read[1]$_SDFF_PP0_/QN -> gen_slice[2].u_buffer/read_select[8]$_SDFFE_PP0P_/D
   -278.3 ps   23 stages  gen_slice[2].u_buffer/mask_read[1]$_SDFF_PP0_/QN -> gen_slice[2].u_buffer/bank_room[0]$_SDFF_PP1_/D
   -270.0 ps   22 stages  gen_slice[2].u_buffer/mask_read[1]$_SDFF_PP0_/QN -> gen_slice[2].u_buffer/taken[2]$_SDFFE_PP0P_/D
   -243.5 ps   23 stages  gen_slice[2].u_buffer/bank_room[1]$_SDFF_PP1_/QN -> gen_slice[2].u_buffer/mask[5]$_DFFE_PP_/D
   -215.7 ps   22 stages  gen_slice[2].u_buffer/bank_room[1]$_SDFF_PP1_/QN -> gen_slice[2].u_buffer/write_select[21]$_SDFFE_PP1P_/D
   -206.2 ps   24 stages  u_ingress/beat_header[8]$_DFF_P_/QN -> gen_slice[0].u_buffer/mask[7]$_DFFE_PP_/D

The fifteen worst start and end pairs all end in an element buffer, and
start in a buffer or in the ingress register. Two loops close in one cycle:

* The dispatcher's choice. A buffer's ``bank_room`` enters ``u_dispatch``
  (12 stages), and the choice returns to the
  buffer's write bookkeeping (``beat_room``, ``mask``, ``count``,
  ``write_select``), 8 more stages. Two wire spans between the west band's
  buffers and the dispatcher load 22.5 fF each.
* The buffer read side. ``read_select`` and ``mask_read`` feed the link
  transmitter's choice of what to send (``u_link``), and the pop returns to
  ``read_select``, ``taken`` and ``bank_room`` of the same buffer.

The ingress path (``beat_header`` to the buffer's ``mask``, 24 stages) is
the write side of the same buffers. Run ``base-2`` (the same netlist before
the strip rows were cut) led with the dispatcher loop at -268.5 ps
(``bank_room[1]`` to ``beat_room``, ``u_dispatch`` from 231 to 782 ps of the
path), and run ``base`` (slice views from before the slice's reset
register) with the read loop at -229.6 ps. The order of the two loops
changes with placement, and both stay above 200 ps. No path through a slice, an SRAM
or a port is among the failing ones.

The fix belongs in the RTL. The room that the dispatcher compares must come
from registers alone, and the buffer's bookkeeping must take the registered
choice, not the one being made. The link's pop likewise needs a registered
"element available" flag.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Routing overflow
   * - ``base``
     - before the reset register
     - -229.6
     - -144,486.4
     -
     - 3,126.8
   * - ``base-2``
     - current
     - -268.5
     - -164,881.9
     - 34,895
     - 3,088.2
   * - ``base-3``
     - current, strip rows cut
     - -287.6
     - -148,630.2
     - 34,868
     - 3,089.9

The routing overflow is the placer's own estimate at global placement
(``GPL-0041``). It is sixty times the slice's and points at the west band,
where the element buffers (7,756 of the 11,263 scan flops) stand in 30 um. Global
routing has not been run. The placed top holds 34,868 cells without taps,
over the specification's ceiling of 28,000, before the clock tree and hold
buffers.

All slacks are placed, at the slow corner, with ideal clocks, read by
``scripts/timing_report.tcl`` on ``3_place.odb``. The slice is timed by its
own view, so paths inside it are left out. The SRAM arcs come from
typical-only views, so paths through them are estimates.
