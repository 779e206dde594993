Slice global route of revision 2
================================

Revision 2's slice holds the 128-entry element buffer, 8,448 flops with their
read multiplexer and 128 entry clock gates, in a core of 154.062 x 96.12 um.
Its first global route ended with 2,624 overflowed edges, and the flow now
stops on any overflow. This record follows the trials to a route without
overflow. Each trial ran synthesis to global route on 4 threads, at
``PREFIX_ENTRIES`` = 20, with the RTL of commit d1f14db or later (the slice
RTL has not changed since).

Cause
-----

The congestion stood in the element buffer. Its 18,130 cells take 4,328 um2
after placement, most of the slice's cell area (5,326 um2 at synthesis), and each
entry flop meets one row net (its gated clock) and two bit nets (write data
and the read multiplexer), so the buffer is a crossbar of short wires in
both directions. A region that packs it into a band at the link inputs
makes its wires denser, not shorter. The horizontal layers took the
overflow (M4 first).

::

   [INFO GRT-0096] Final congestion report:   (run rev2, band of 24 um)
   M4              340652        177083           51.98%             7 /  2 / 1431
   Total          1536152        828973           53.96%            16 /  8 / 2624
   [ERROR GRT-0116] Global routing finished with congestion.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Element buffer
     - Other settings
     - Wire (um)
     - Overflow
     - Placed WNS (ps)
   * - rev2
     - region, band of 24 um at the west edge (60% full)
     - M6 corridors, density 0.62, derate 25%
     - 601,527
     - 2,624
     -
   * - rev2c
     - band of 77 um (58%)
     - same
     - 636,362
     - 3,533
     -
   * - rev2b
     - band of 75 um and 30 um more north of the SRAM row (49%)
     - same
     - 887,150
     - 40,904
     - -433.1
   * - v1
     - no region
     - no corridors, density 0.62, derate 25%, clock and scan pins on the north edge
     - 657,526
     - 131
     - -12.8
   * - v2
     - no region
     - as v1, density 0.55
     - 675,656
     - 632
     - -4.6
   * - v3
     - no region
     - as v1, density 0.66, every input pin on the west edge
     - 659,234
     - 248
     - -48.4
   * - v4
     - no region
     - as v3, density 0.70
     - 639,963
     - 366
     - +16.3
   * - v5
     - no region
     - as v3, density 0.62, derate 20%
     - 606,013
     - 0
     - -20.7
   * - v6
     - no region
     - as v3, density 0.62, derate 15%
     - 564,524
     - 0
     - +26.8

Placed WNS is at the slow corner with estimated parasitics, before the
repair after the clock tree. Lower density lengthened the wires and raised
the overflow (v2), and higher density raised it too (v3, v4). Run v5's
global route left no overflow on any layer:

::

   M4              340652        ...                                 0 /  0 /  0
   Total          1724807        866389           50.23%             0 /  0 /  0

Fix
---

The flow of the slice now places the element buffer freely, keeps only the
packet merge's region at the east edge, drops the M6 corridors (the top's
channels hold its wires without them, runs/floorplan.rst), and derates the
global route's layers by 20% instead of the platform's 25%
(flow/slice_fastroute.tcl). The smaller derate leaves detailed route a
smaller margin, so detailed route must show that it ends without a
violation. Run v5's detailed route was started on 6 threads from its global
route, with the machine shared by other runs. Its first iteration ended with
53,248 violations after about 25 minutes, and the run had not finished when
this record was written, so convergence at the 20% derate is not yet shown:

::

   [INFO DRT-0199]   Number of violations = 53248.
   [INFO DRT-0195] Start 1st optimization iteration.

After global route, the setup repair's own table ended at WNS 37.1 ps
(margin 40 ps), while the stage's clock summary read ``Clock core_clk slack
-89.941`` (``FLW-0009``) and the hold repair's worst endpoints were the
element buffer's entries.

The slice of the full pass of revision 2 (commit 8b2488b, ``make
NUM_CORES=6 slice-final``) reached the same global route (50.23% usage, no
overflow, ``FLW-0009`` -89.941 again). Its database was read again with the
stage's own route guides (``read_guides``, then ``estimate_parasitics
-global_routing``, functional constraints, both corners): setup +2.8 ps at
the slow corner (``close_lane[0]`` to an entry of bank 1, through hold
buffers of the tree's repair) and hold -8.4 ps at the fast corner (a scan
path between two entries), TNS 0. The repair's own table is therefore the
figure that the routed slice starts from. Estimates without the guides read
-77.9 ps (placement parasitics) and -102.1 ps (a global route run again on
the repaired database, in which one entry clock net took 267 ps of wire
delay over 60 um); neither describes the flow's route. Which paths the
stage's ``FLW-0009`` figure counts was not traced.

Not checked
-----------

- Trials v1 and v2 had the revision 1 pin sides (clock, reset, BIST start
  and scan on the north edge); v3 to v6 have every input on the west edge.
- None of these runs went through the repair after routing or sign-off.
- The derate of 15% (v6) also routed, with shorter wire and fewer hold
  buffers, and was not taken, because it leaves detailed route the least
  margin.
