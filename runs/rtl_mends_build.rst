Layout of the mended RTL
========================

The RTL of 4226322 mends five defects of the top: a BIST run started by a
start request left high over a core reset, table writes accepted after a
BIST start and then erased by the run, a TAP capture that showed the
previous run's result right after a start, a register port decision made
by several flops from an asynchronous reset, and a gap timer counted at the
dispatcher instead of at the pins. The commit messages of 41c6af2 and
4226322 give each cause and mend. The slice's RTL is unchanged.

Both levels were built again from an empty build folder at 4226322
(``make slice-final NUM_CORES=6``, ``make slice-abstract``, ``make
top-final NUM_CORES=8``), and the top's route ECO then took a third pass
(below).

Slice
-----

The rebuilt slice gives views equal to the committed ones in views/acl_slice
apart from their title lines, so the signed-off slice is reproduced on 6
threads. Its sign-off was not run again on this commit.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 18,977 cells (sign-off's size check; 18,943 before the mends)
   * - global route
     - 0 overflow, 16.72% used
   * - route ECO pass 1
     - sign-off view at SS: setup -76.2 ps before it; 71 chains
       straightened, 503 hold buffers on 385 pins, 1 clock buffer;
       routing 10,068 violations to 0
   * - route ECO pass 2
     - setup -23.7 ps before it, +11.5 ps after sizing 23 gates; 30 hold
       buffers; one shift hold pin left (``u_ingress/skid_fields[9]``,
       -9.4 ps at FF); routing 2,493 to 0
   * - route ECO pass 3
     - setup +11.0 ps at SS in ``func``; one hold buffer on the pin above,
       two repeaters for ``u_regs/rdata_seen[0]`` (320.3 ps slew against
       320); routing 1,568 to 0
   * - after the ECO (flow's constraints)
     - 0 electrical violations at SS and FF, hold +34.1 ps at SS and
       +5.3 ps at FF, setup -91.3 ps on one endpoint at SS under the
       flow's tighter ``scan_in`` budget (``SCAN_IN_BUDGET=1``); the path
       was not read
   * - finish
     - 6_final written

The second pass left the hold pin because its two buffers would have cost
50 ps of its 54.8 ps of setup, although one clears it. The stage now takes
as many buffers as setup pays for when they still bring hold to 0, and the
third pass (``ROUTE_ECO_PASSES = 3``) took that pin. The second pass's run
stopped in its last measurement because flow/route_eco.tcl was edited while
the stage still read it; the third pass ran with ``ROUTE_ECO_START_PASS=3``
on the second pass's routed layout.

Not run on this layout: ``make handoff``, the sign-off of either level,
the scan shift, four-state, BIST and off-and-on simulations of its
netlists, and the flat timing, clock, IR and power reports. The layout
signed off at 8214744 is that of the RTL before the mends.
