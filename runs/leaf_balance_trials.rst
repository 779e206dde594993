Leaf balance on the routed layouts
==================================

These trials line up the clock leaves of both levels on their extracted
layouts, for the clock report's 48 ps bar and for flat timing's ingress
paths (runs/report_misses.rst). They ran on the build folder of the
rebuild at 708f310, whose stages repeat the signed-off build of e1b34d7,
each level in a flow variant of its own. Neither level reached its final
stage, and nothing here is signed off. The committed flow keeps both
balances off (``ROUTE_ECO_LEAF_PASS`` empty, ``ROUTE_ECO_INPUT_MARGIN``
= 0, ``CTS_LEAF_BALANCE`` and ``ROUTE_LEAF_BALANCE`` = 0), which leaves
each stage doing what it did for the signed-off layouts; that was read
from the code, and no rebuild was run at this code. The trials set them
as given below.

flow/leaf_balance.tcl measures each leaf, the register and SRAM clock
pins on one clock net, by the late arrival at SS in the flow's session.
A leaf whose mean stands more than half a step before the target takes
one buffer a round ahead of its driver (or, where the net also feeds tree
cells, a copy of its driver between the net and its sinks). For the top
it also:

* takes out one buffer a round from the delay line ahead of a leaf whose
  mean stands more than half a step after the target, where the buffer's
  name matches ``LEAF_BALANCE_REMOVE``;
* counts only the clock named by ``LEAF_BALANCE_CLOCK`` (``core_clk``),
  and no slice pin;
* takes the mean over all sinks as the target (``mean``);
* counts the tree builder's dummy loads (``clkload*`` inverters whose
  output drives nothing) with the sinks, so that they do not mark a leaf
  as feeding the tree.

Top: leaf balance in the route ECO
----------------------------------

Variant ``eco``: the top's results of the rebuild at 708f310 up to the
repair round (5_4_route_repair.odb), then ``make top-route-eco
TOP_VARIANT=eco NUM_CORES=7`` at 486e3eb with ``ROUTE_ECO_LEAF_PASS`` = 1
(BUFx12 steps of 23.6 ps, three rounds, ``clock_leaf_delay_*`` removable)
and ``ROUTE_ECO_INPUT_MARGIN`` = 20, beside the slice trial below. Two
earlier starts were stopped in their first pass: one lined up every clock
(``tck`` and ``cfg_clk`` leaves too), and one counted the tree builder's
dummy loads as tree cells, so that the leaves behind them could give up
no buffer; on that start the 40 latest leaves were all of that kind, and
the leaf means still spread from 662.8 to 720.9 ps.

First pass, before its analysis (flow's late arrivals, SS):

.. list-table::
   :header-rows: 1

   * - Step
     - Leaf means
     - Sinks
   * - before
     - 646.6 to 723.4 ps (354 leaves)
     - 645.3 to 724.1 ps
   * - round 1: 145 buffers added, 86 taken out
     - 656.3 to 696.8 ps
     - 655.9 to 701.4 ps
   * - round 2: 31 added, 4 taken out
     - 663.0 to 688.9 ps
     - 661.1 to 701.4 ps
   * - round 3: 6 added
     - 665.9 to 689.2 ps
     - 661.1 to 701.4 ps

The target was 677.6 ps; 182 buffers were added and 90 taken out. The
pass's analysis in sign-off's view then read, against the same pass of
the signed-off build (runs/report_misses.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off build, pass 1
     - Leaf balance, pass 1
   * - setup, SS, ``func``
     - -66.7 ps
     - -46.1 ps
   * - hold pins under the 5 ps margin at FF: ``func``, ``func_off``,
       ``shift``
     - 7, 1, 422
     - 24, 24, 37
   * - hold buffers placed
     - 704 on 422 pins
     - 37 on 37 pins, 7 of them bound by the input margin
   * - repeater chains straightened
     - 65
     - 50

The hold pins of ``u_ingress`` in ``shift`` fell from 402 because the
ingress leaves stood late and gave up a delay buffer each. The pass's
routing went from 10,486 violations after the first iteration to 0.

The routed layout after the first pass (the second pass's extracted input,
``make report-clocks``' script on 5_5_route_eco_input_2.odb with the
slice's committed slow view), SS, ``func``:

.. list-table::
   :header-rows: 1

   * - Group
     - Signed-off layout (e1b34d7)
     - After the first pass
   * - ``core_clk`` registers
     - 604.8 to 684.2 ps (79.4 ps)
     - 618.2 to 673.6 ps (55.3 ps); 1st to 99th percentile 624.3 to
       669.9 ps
   * - slice clock pins
     - 396.0 to 407.7 ps (11.7 ps)
     - 396.8 to 408.5 ps (11.7 ps)

The same layout (5_4_route_repair_eco1.odb with that extraction) reads
55.3 ps in ``func_off`` at SS and 367.0 to 422.6 ps (55.6 ps) in ``func``
at FF, and passes in ``shift`` at SS (``tck`` registers 879.5 to
939.5 ps, against 500 ps).

The earliest register is ``gen_slice[1].u_iso_enable`` and the latest
``gen_slice[3].u_iso_enable``, whose pin the first pass gave a leaf buffer
of its own for slew; the latest leaves are those of ``u_beat_link``
(670.7 to 671.0 ps). A first start of the second pass without a leaf
step read setup -11.3 ps at SS, and 101, 101 and 131 hold pins under the
margin at FF; it was stopped to add the leaf step below.

Second pass (``ROUTE_ECO_LEAF_PASS`` = 1 2 as in ee0c918, ``clock_leaf_*``
removable, so that the first pass's buffers can go again; started from
the first pass's routed layout with ``ROUTE_ECO_START_PASS=2``): the leaf
step added 50 and took out 40 buffers in its first round and added 41 in
its second, with leaf means 662.9 to 717.7 ps before and after (the
single pin behind its slew buffer stays at 717.7 ps). Its analysis read
setup -13.1 ps at SS and hold +0.3 ps at FF, with 0, 0 and 25 hold pins
under the margin, and the pass placed 25 hold
buffers (6 of them past the input margin, where only the plain setup
slack clears hold), sized 17 gates and straightened 2 chains.
Its routing reached 3,597 violations after the first iteration (2,489 in
the signed-off build's second pass). That route session was then ended by
the signal that stopped the slice trial, the stage started it again, and
the second start was stopped for want of time. The routed spread after
the second pass and the third pass are not measured.

Slice: leaf balance after the tree and after routing
----------------------------------------------------

Variant ``clk``: the slice's placement of the rebuild at 708f310, then
``make slice-final SLICE_VARIANT=clk NUM_CORES=8`` with
``CTS_LEAF_BALANCE`` = 1 and ``ROUTE_LEAF_BALANCE`` = 1 (BUFx4f,
17 ps step, the latest leaf as target).

* After the tree: 625 buffers in two rounds, leaf means 301.2 to 345.4 ps
  before and 327.5 to 364.3 ps after on the M5 estimate, the same as the
  trial ``lb`` (runs/report_misses.rst).
* Global route, then detailed route in 2 hours 7 minutes on 8 threads:
  45,628 violations after the first iteration, 0 after the last.
* Routed and extracted, before the repair round: leaf means 347.1 to
  412.3 ps, sinks 346.6 to 413.0 ps (66.4 ps), by the flow's late
  arrivals. The balance after the tree is lost in routing: the
  signed-off slice, built without it, spreads over 66.2 ps in ``make
  report-clocks``, which takes the middle of the early and late arrival.
* The repair round's leaf balance: 1,208, 999, 211 and 1 buffers in four
  rounds, 2,419 in all, toward 412.3 ps; leaf means 403.8 to 423.7 ps and
  sinks 400.2 to 424.6 ps (24.4 ps) on the extracted layout with the new
  nets estimated. The round then had 2,521 new cells and 3,833 changed
  nets to route again.
* The round's route started with 8,146 signal nets without wires, and
  its first iteration stood at 58,187 violations at 80% when it was
  stopped for want of time.

A dry run on the same routed slice (5_3_fillcell.odb and its extraction,
nothing written) took the mean of all sinks as the target and let late
leaves give up the buffers of the balance after the tree
(``clock_leaf_balance_*``), with dummy loads counted as sinks: 563
buffers added and 95 taken out in four rounds, toward 373.4 ps, left the
leaf means at 363.4 to 411.8 ps. The late leaves have no such buffer to
give up, so lining up near the mean needs the late branches made faster,
not only the early ones slower.

The first two starts of the repair round stopped: the leaf balance named
its buffers from 1 again and met the names that the balance after the
tree had given (``invalid command name "NULL"``), and then its loop
variable overwrote the repair round's number, so that the round wrote
its layout under round 5. Both are mended in flow/leaf_balance.tcl.

Findings
--------

* Top: the leaf balance in the route ECO's first pass took the registers'
  spread from 79.4 to 55.3 ps at SS on the routed layout (45.6 ps from
  the 1st to the 99th percentile), and the pass needed 37 hold buffers
  instead of 704. The spread is still over 48 ps. The rest is the leaves'
  step of 23.6 ps, the spread inside a leaf, the routing of the changed
  clock nets, and two isolation stage pins at the ends. The second pass's
  leaf step undid and redid most of its own moves (50 added, 40 taken
  out, then 41 added), so a step that is not exactly the buffer's routed
  delay makes leaves near the bounds swing.
* Slice: the balance after the tree does not survive routing; the routed
  balance needs about two buffers a leaf, and their routing in the
  crowded slice is far from clean after most of its first iteration. A
  balance toward the mean leaves the late leaves where they are.
* Neither level's final layout was built, so no sign-off, flat timing or
  power figure comes from these trials.
