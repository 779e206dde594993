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

Runs on this layout
-------------------

The sign-off runs, simulations and reports below ran on this build. The
layout was then replaced by that of the RTL of 7ea250e, which mends one
more defect of the top (runs/bist_close_build.rst), so none of these
figures stands for the final layout.

* Slice sign-off (``signoff run signoff/acl_slice.toml --record``): SIGNOFF
  PASS, 29 passed, twice. The second run was needed because a ``make
  step-handoff`` called ``make slice-final`` through the step targets'
  order, and the flow's finish merged the slice's GDS again (same routed
  database, new bytes and dates). The top's first sign-off run then failed
  ``levels`` only: no slice run had judged that GDS. The step targets are
  parts of ``make signoff`` and are not called one by one.
* Top sign-off, first run: SIGNOFF FAIL, 30 passed, ``levels`` failed as
  above. Setup +11.0 ps at SS in ``func``, +10.8 ps in ``func_off``; hold
  +5.3 ps at FF in ``func`` and +1.6 ps in ``shift``; no slew pin over
  (worst 307.2 ps); port skew 44.6 ps; clock slew 56.6 ps at TT; 18,977
  cells at synthesis; gatesim 24 of 24; crossings 14 of 14. Its IR and
  power figures counted the slice's power as 0, since the slice's own run
  had not judged the GDS.
* Scan shift (36 chains), four-state (RTL and netlists of both levels),
  BIST (six runs), hand-off with the view check (25 files) and off-and-on
  (156 verdicts, no unknown in 4,151 watched flops) passed.
* ``make reports``: flat timing -12.6 ps at SS in ``func`` on 28 ingress
  endpoints (``in_tkeep[0]`` into ``u_ingress/beat_sl[7]``), the reference
  register cause of P4; clock report spread 86.3 ps at the top and 66.2 ps
  in the slice against 48 ps.
