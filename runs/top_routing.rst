Top global route
================

The top routes signals on M2 to M7 (the specification's limit), and M7 runs
vertically. Above a slice the top therefore has M7 alone, unless the slice's
abstract leaves its own free tracks open.

Bloated slice abstract
----------------------

Run ``base`` (4,920 hold buffers after the tree) and run ``spread``
(placement density 0.42 in place of 0.55) both took the slice abstract that
``write_abstract_lef -bloat_occupied_layers`` gives, which blocks M1 to M6
over each slice. Neither global route converged. Run ``base`` was stopped
after 40 minutes in its fourth round of 30 extra iterations, ``spread``
after its first. The congestion report of ``spread`` placed the overflow
inside the slices' outlines, on horizontal edges with no capacity:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net8733 net:net8737
       comment: capacity:0 usage:2 overflow:2
       bbox = (51.8700, 180.6900) - (52.4400, 181.2600) on Layer -

.. list-table:: Overflowed edges by 20 um bin, run spread, fifteenth iteration
   :header-rows: 1

   * - Bin (x, y in um)
     - Edges
     - Lies in
   * - 60 to 80, 60 to 80
     - 860
     - ``u_slice2``
   * - 100 to 120, 60 to 80
     - 706
     - ``u_slice2``
   * - 60 to 80, 80 to 100
     - 684
     - ``u_slice2``
   * - 180 to 200, 100 to 120
     - 486
     - ``u_slice1``

Open slice abstract
-------------------

``flow/abstract.tcl`` now writes the abstract without bloating. On the
routed slice of run 4 it blocks 57% of M6 and 71% of M4 over the slice,
against all of both before, so the top gains horizontal tracks across every
slice. Run ``swaptest`` took the placed and clock-tree database of
``spread``, swapped the slices' master to that abstract and routed again.
The overflow then moved to the corner between the keep-out and ``u_slice2``
(x 100 to 140 um, y 0 to 60 um), where 9,965 horizontal and 2,739 vertical
edges still overflowed after five iterations. The south pocket holds
element-buffer and dispatcher cells whose nets run east, and the keep-out
blocks M1 to M7 at the pocket's east end, leaving a gap of about 5 um under
``u_slice2``.

Run ``base`` of this pass took the placed and clock-tree database of
``spread``, with the slices' master swapped to the open abstract of the
final slice (run 7), and the clock nets' non-default rules cleared, since
global route had dropped them a few nets at a time and restarted its
iterations after each drop. Its global route ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              706445        278314           39.40%             6 /  1 / 10380
   M3              993966        330035           33.20%             1 /  5 / 830
   M4              813505        251124           30.87%             8 /  1 / 9512
   M5              849052        182925           21.54%             1 /  7 / 905
   M6              659060        148625           22.55%             6 /  1 / 2911
   M7              696177         26106            3.75%             1 /  5 / 873
   Total          4718205       1217129           25.80%            23 / 20 / 25411

The fix belongs to the floorplan: keep cells with eastward nets out of the
south pocket (a placement blockage or a fence for the element buffers of
the east column), as the plan routes the links along the west column's
horizontal channel. It has not been run. Until it is, the top's flow keeps
the database of a global route that ends on congestion, routes it again
with overflow allowed before detailed route (``flow/top_pre_drt.tcl``),
and stops detailed route after one iteration, so that the first pass
reaches GDS. Note that a clean rebuild places the top with the open
abstract from the start, where this pass swapped it in after the tree.

Detailed route of this pass
---------------------------

Detailed route of run ``base`` started from that overflowed global route
on 8 threads. Its first iteration reported 31,934 violations at 40% of the
design and had not passed 40% after a further 20 minutes, when this pass
ended. No top GDS and no sign-off run of the top came from it.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 31934 violations.
       Completing 40% with 31934 violations.
       elapsed time = 00:17:31, memory = 19088.78 (MB).

South pocket kept free of cells
-------------------------------

``flow/top_floorplan.tcl`` now puts a placement blockage over the south
pocket between the west band and the vertical channel (x 30 to 144.48 um,
y 0 to 40 um), so that no cell there sends its nets east through the gap
between the keep-out and ``u_slice2``.

Run ``hardpocket`` made it a hard blockage. Placement kept the pocket empty,
but the repair after placement put wire buffers on nets that cross the
pocket, seven of them 30 to 40 um from the nearest legal row, and detailed
placement stopped:

.. code-block:: text

   [INFO DPL-0035]  wire10338
   ...
   [ERROR DPL-0036] Detailed placement failed.

Run ``pocket`` made it soft (``setSoft``): global placement keeps cells
out, while repair buffers may stand there. The placed layout has the pocket
empty and the cells in the west band, the channels and the north pocket.
After the tree the repair left setup at -206.3 ps (TNS -8.7 ns, at the clock
gate enables, runs/top_clock_tree.rst) and hold met with 6,176 buffers. Its
global route (slice run 7's open abstract from the start) ended with 14,526
overflowed edges, against 25,411 before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              706642        269625           38.16%             5 /  0 / 2305
   M3              993861        334489           33.66%             1 /  4 / 506
   M4              813453        260440           32.02%             8 /  1 / 4724
   M5              847670        211521           24.95%             1 /  6 / 1036
   M6              648717        196706           30.32%             5 /  1 / 4571
   M7              694453         41728            6.01%             1 /  3 / 1384
   Total          4704796       1314509           27.94%            21 / 15 / 14526

The corner at the keep-out no longer appears. The report of the fifth
iteration (13,234 violations) puts the overflow inside the east column's
slices, x 180 to 260 um, on horizontal edges with no capacity, and the nets
with the most overflowed edges are the clamp outputs of ``u_slice2`` and
``u_slice0`` on their way to the merge in the east band:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:gen_slice\[2\].u_clamp/net8713
       comment: capacity:0 usage:1 overflow:1
       bbox = (192.0900, 23.3700) - (192.6600, 23.9400) on Layer -

94 nets have pins both west of x = 165 um and east of x = 260 um; 61 of
them are the clamp outputs. The slice's own signal wires on M6 leave most
rows over the slice without one free horizontal track end to end, and the
detour through the east column's horizontal channel is longer than the
global router's search reaches. The slice therefore routes its signals on
M2 to M5 from run 8 on (its M6 demand at global route was 20% of the
tracks), which leaves M6 over every slice to the supply straps, about 70
free tracks in each 5.4 um of strap pitch.

Run ``r8a`` of the slice tried that: signals on M2 to M5, with the setup
margin raised to 40 ps and the hold margin to 25 ps (runs/slice_signoff.rst).
The slice's own global route then overflowed, with M2 and M3 at 57% and 56%
of their tracks and the wire length up from 153,404 to 215,969 um:

.. code-block:: text

   M2              164456         94215           57.29%             3 /  1 / 2823
   M3              201016        113323           56.38%             1 /  4 / 601
   M4              161737         49692           30.72%             2 /  1 / 496
   M5              140879         29918           21.24%             1 /  4 / 240
   Total           668088        287148           42.98%             7 / 10 / 4160

The slice keeps M6 instead, with routing obstructions of its own over a
2 um band in the middle of each gap between its M6 supply straps, twelve
bands across the core (``flow/slice_corridors.tcl``). ``flow/abstract.tcl``
drops those obstructions before it writes the abstract, so that the top
sees each band as 31 free M6 tracks from the slice's west edge to its east
edge.

Top on the slice of run 8
-------------------------

Run ``base-s8`` placed the top on slice run 8's abstract with the south
pocket free. Its global route still reported 7,167 congestion markers at
the fifth iteration (13,234 in run ``pocket``), 5,524 of them on edges with
no capacity inside the east column's slices, between the corridors. The
corridors are 2 um high, and global route counts three tracks in each
0.57 um cell row of a corridor (capacity 3) where the detailed router sees
31 tracks in the band. The run was stopped there.

Run ``chan`` added a soft blockage over the east column's horizontal
channel (``EAST_CHANNEL_FREE``), which the west column's verdict nets need.
Global route ended with 8,984 overflowed edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              698747        321553           46.02%             4 /  1 / 2419
   M3              988082        390704           39.54%             1 /  9 / 577
   M4              807047        290388           35.98%             4 /  1 / 1872
   M5              841531        217942           25.90%             1 /  6 / 824
   M6              691746        236220           34.15%             4 /  0 / 1996
   M7              785485         42320            5.39%             1 /  4 / 1296
   Total          4812638       1499127           31.15%            14 / 21 / 8984

Its fifth-iteration report puts half the markers back at the keep-out
corner (x 100 to 140 um, y 0 to 60 um), on the nets of slice 3's element
buffer and its entry clocks. The placement explains it: the cells of each
element buffer and of the dispatcher are spread over the whole die. Counted
by 40 um bin, slice 3's buffer has 531 cells at the vertical channel's
south end, 833 in the east band and 792 in the north pocket, and the
dispatcher 2,190 cells in the north pocket, where the plan puts both in the
west band. Nets between those groups and slice 3's link pins cross the
slices or squeeze past the keep-out. The west band (about 5,900 um2) cannot
hold the logic that the plan gives it at the top's present size (33,000
cells at synthesis against 14,000 planned), so fencing those modules needs
a wider band or a smaller top.

Slice run ``r9`` widened the corridors to 3.2 um (50 tracks each) and gave
the slice's repair a slew margin of 20%; its global route had no overflow
(M6 at 28% of what the corridors leave). The top of this pass was not
rebuilt on it, for lack of time.

Detailed route of run chan
--------------------------

Detailed route of run ``chan`` on 8 threads, bounded to three iterations,
finished its first iteration in 39 minutes with 50,374 violations (peak
memory 25.6 GB):

.. code-block:: text

   Completing 50% with 11544 violations.
   Completing 80% with 31381 violations.
   Completing 100% with 44109 violations.
   [INFO DRT-0199]   Number of violations = 50374.

Its second iteration was stopped at 10%, since three iterations at that
pace would not have left the top's sign-off run time in this pass. The flow
now ends detailed route with iteration 1 (``-droute_end_iter`` counts from
0, so that is the second iteration), and the top's GDS and sign-off of this
pass come from that route.

The rebuilt run ``chan`` (the same global route, detailed route ending with
iteration 1) took 84 minutes from the global route's database to the final
database. The second iteration brought the violations from 50,374 to
8,689:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50374.
   [INFO DRT-0199]   Number of violations = 8689.

The GDS merge then stopped, because the top's flow named neither the
slice's GDS nor the register file's empty cell; ``ADDITIONAL_GDS`` and
``GDS_ALLOW_EMPTY`` now do, and the merge took 15 seconds. The routed
picture is doc/images/kantele_acl_6_final.png.
