Leaf pass build
===============

This build takes both levels from an empty build folder with the top's
route ECO lining up the core clock's leaves in its first two passes
(``ROUTE_ECO_LEAF_PASS`` = 1 2) and keeping a 20 ps input margin
(``ROUTE_ECO_INPUT_MARGIN``), on the code of ad1dd95. It is the layout
that runs/report_misses.rst and runs/leaf_balance_trials.rst lead to. It
was not built to
its end: the figures below are those of the stages it reached, and
nothing here is signed off.

Commands
--------

* Slice: ``make signoff-slice-build NUM_CORES=6``, with the slice's flow
  as it was for the signed-off slice (every leaf balance off).
* Top, beside it: ``make top-final NUM_CORES=9
  SLICE_RESULTS=build/slice_views``, where build/slice_views held the
  committed views of views/acl_slice without their title lines and a link
  to the slice's GDS, so that the top could start before the slice was
  routed.

Both shared the machine's 15 cores. Both flows repeat the signed-off build
of e1b34d7 stage by stage up to the route ECO: the slice's detailed route
reads 43,796 violations after its first iteration and the top's 9,869,
as then, and the top's routing ends at 0 after 7 iterations.

Top: route ECO, first pass
--------------------------

The leaf step (flow's late arrivals at SS, 354 leaves of ``core_clk``,
slice pins not counted):

.. list-table::
   :header-rows: 1

   * - Step
     - Leaf means
     - Sinks
   * - before
     - 646.6 to 723.4 ps
     - 645.3 to 724.1 ps
   * - round 1: 145 buffers added, 83 taken out
     - 655.6 to 696.8 ps
     - 655.1 to 701.4 ps
   * - round 2: 1 added, 4 taken out
     - 655.6 to 688.8 ps
     - 655.1 to 701.4 ps

The target was 677.6 ps, as in the trial of runs/leaf_balance_trials.rst,
whose layout this one repeats up to here. That trial added 182 buffers and
took out 90 in three rounds, to leaf means of 665.9 to 689.2 ps. Here 34
leaves stay below 665.9 ps (655.6 ps at the least), 33 of them behind the
tap net ``clock_tap_net_14``. Four of them were read back: each had a
``clock_leaf_delay`` buffer ahead of its driver before the pass and none
after, so round 1 took it out, the leaf landed 20 to 22 ps before the
target, and the rule that a leaf moves one way only in a pass barred the
buffer from coming back. A dry run of flow/leaf_balance.tcl with no rounds
on the layout after the leaf step, with the new nets estimated, reads the
mean over all sinks at 674.5 ps.

The pass's analysis in sign-off's view:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off build, pass 1
     - Trial, pass 1
     - This build, pass 1
   * - setup, SS, ``func``
     - -66.7 ps
     - -46.1 ps
     - -48.6 ps
   * - hold, FF
     - -17.2 ps
     - -3.0 ps
     - -3.4 ps
   * - hold pins under the 5 ps margin at FF: ``func``, ``func_off``,
       ``shift``
     - 7, 1, 422
     - 24, 24, 37
     - 19, 19, 29
   * - hold buffers placed
     - 704 on 422 pins
     - 37 on 37 pins
     - 29 on 29 pins, 4 bound by the input margin
   * - repeater chains straightened
     - 65
     - 50
     - 47 (130 repeaters removed, 146 placed)

As in the trial, the pass gave ``gen_slice[3].u_iso_enable``'s clock pin
a leaf buffer of its own for slew (the one pin over 64 ps at SS).

The pass's routing went from 9,647 violations after its first iteration
to 0 after its fourth (485, 263, 0).

The routed layout after the first pass, read as the second pass's
extracted input (5_5_route_eco_input_2.odb and its SPEF, copied before
the second pass's leaf step rewrote the database), at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout (e1b34d7)
     - Trial, after pass 1
     - This build, after pass 1
   * - ``core_clk`` registers (``make report-clocks``' script)
     - 604.8 to 684.2 ps (79.4 ps)
     - 618.2 to 673.6 ps (55.3 ps)
     - 617.8 to 672.5 ps (54.6 ps)
   * - slice clock pins
     - 396.0 to 407.7 ps (11.7 ps)
     - 396.8 to 408.5 ps (11.7 ps)
     - 396.7 to 409.5 ps (12.7 ps)
   * - flat setup (``make report-flat-timing``'s script, with the rebuilt
       slice's 6_final.v and 6_final.spef)
     - -7.3 ps on 19 endpoints (after three passes)
     - not run
     - -28.6 ps on 19 endpoints (total -177.5 ps), worst
       ``u_beat_link/link_data[230]`` into ``u_slice3/beat_data[230]``;
       hold +22.3 ps
   * - worst path from an input port, flat
     - -7.3 ps (``in_tkeep[1]`` into ``u_ingress/skid_fields[2]``)
     - not run
     - +17.2 ps (into ``u_ingress/beat_sl[1]``)

The earliest register is again ``gen_slice[1].u_iso_enable`` and the
latest ``gen_slice[3].u_iso_enable``, behind the pass's slew buffer. A
copy of the clock report's script that writes every ``core_clk``
register's arrival (same layout, corner and mode) gives the rest:

* the 3,935 other registers stand at 622.6 to 662.1 ps (39.5 ps); the
  1st to 99th percentile of all 3,937 at 624.1 to 656.9 ps;
* ``gen_slice[3].u_iso_enable`` stands 10.4 ps after the next register,
  and without it the spread is 44.3 ps (617.8 to 662.1 ps), under the
  bar; ``gen_slice[1].u_iso_enable`` stands 4.8 ps before the next.

So after the first pass the top's spread over the bar is that one pin,
which the pass's slew repair gave a leaf buffer of its own halfway along
its wire.

None of the 19 flat endpoints after the first pass is an ingress
register: they are the beat link's capture in ``u_slice3`` and
``u_slice1`` (-28.6 ps at worst), the dispatcher's ``count`` and
``pair_order``, ``u_beat_link/link_mask`` and one ``u_table_seq`` answer
bit (a query of the flat run's endpoints, the flat script's own setup
with ``report_checks -format end`` in place of its verdict). The flat
setup here is that of a layout whose second pass, which sizes the gates
of the paths still short of setup with 30 ps more margin at slice pins,
had not run.

The stage's last measure
------------------------

The stage now ends by opening each corner and mode as sign-off does, a
session of flow/route_eco.tcl each (``ROUTE_ECO_STEP_NAME`` = report).
Since this build did not reach the end of the stage, that session was run
on its own on the first pass's input after the leaf step
(5_5_route_eco_input_1.odb with the SPEF extracted before the leaf step),
at SS in ``func``, through the flow's ``run`` target: setup -48.6 ps (TNS
-257.4 ps), hold +15.2 ps, and 42 pins over the slew limit, which the
first pass's chain and slew repairs then worked on. The setup figure is
the pass's own analysis figure; ``scan_in`` was timed as a static input.
The session took about a minute on 2 threads.

Top: route ECO, second pass
---------------------------

The leaf step on the first pass's routed layout:

* before: 355 leaves, means 662.6 to 716.6 ps, sinks 658.5 to 716.6 ps
  (the latest is the one pin behind its slew buffer);
* 32 buffers added and 7 taken out in two rounds, toward 679.6 ps; the
  leaves' extremes did not move.

Its analysis in sign-off's view read setup -16.7 ps at SS in ``func``,
hold +5.9 ps at FF in ``func`` and ``func_off`` (no pin under the margin)
and -3.9 ps in ``shift`` with 146 pins under the margin, against 25 in the
trial's second pass. The pass sized 21 gates on 30 endpoints (setup 10.4 ps
by its estimate) and placed 146 hold buffers on 146 pins, 145 of them on input
paths under the input margin; 15 of those could clear hold only past that
margin, on the plain setup slack. Its routing had started when this record was written, and did not
end in this build; the third pass, the final stage, sign-off and the
reports were not run.

Slice
-----

The slice's build repeats the signed-off slice: its repair round after
routing finds nothing to repair (setup +12.2 ps at SS, hold +11.1 ps at
FF, as signed off), its four views equal the committed ones byte for
byte, and ``make report-clocks`` on it reads ``core_clk`` registers at
309.2 to 375.5 ps (66.2 ps) at SS in ``func``, as on the signed-off
layout.

Where the routed spread comes from, by the flow's late arrivals at SS on
the routed slice (5_3_fillcell.odb and its extraction), and on the
placement estimate after the tree (4_cts.odb, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed
   * - sinks, earliest to latest
     - 300.9 to 346.5 ps
     - 332.4 to 405.3 ps
   * - means of the 144 clock gates' groups (8,960 sinks)
     - 303.1 to 344.1 ps
     - 339.2 to 391.5 ps
   * - spread inside one gate's group, median and largest
     - 3.3 and 8.1 ps
     - 8.6 and 37.8 ps
   * - means of the 128 leaves behind no gate (2,221 sinks)
     - 305.2 to 345.4 ps
     - 335.3 to 384.8 ps

A group here is every register behind one clock gate, through the tree's
buffers. The groups differ from each other by as much as the whole
spread, and routing widens some of them from inside: the latest sink
(405.3 ps) is in ``g_bank[0].g_entry[27]``'s group, which spans 367.5
to 405.3 ps. Of the leaves behind no gate, 103 share their net with
clock gates' clock pins.

flow/leaf_balance.tcl can now move each gate's group as one, by a buffer
ahead of the gate's clock pin (``LEAF_BALANCE_GROUP`` = gate), and bars any
buffer that would put a sink after the latest sink. Dry runs (nothing
written):

* after the tree, toward the latest group: 62 buffers, sinks 304.9 to
  348.3 ps. The leaves behind no gate that share a net with gates take a
  copy of their driver, about 30 to 45 ps, which the bar stops;
* routed, toward the latest group (391.5 ps): 299 buffers in three
  rounds, sinks 356.9 to 406.3 ps (49.4 ps) with the new nets estimated.

The routed balance was then run as a trial, in the flow variant ``gate``
on a copy of the routed slice (5_3_fillcell.odb and the stage SDCs), by
the repair round of flow/post_route_repair.tcl with
flow/slice/trial_gate.mk as the configuration, on 5 threads beside the
top. Its leaf step repeated the dry run (299 buffers, sinks 356.9 to
406.3 ps on the estimate); the round then repaired and had 340 new cells,
522 changed nets and 1,802 signal nets without wires to route. Its
detailed route read 25,266, 3,237, 2,063, 341, 71, 20, 18, 12 and 12
violations after its first nine iterations, and did not end in this
build, so the
routed spread of the balanced slice is not measured.

Findings
--------

* Top: the leaf pass repeats the trial's first pass (routed registers
  54.6 ps against 55.3 ps, and 29 hold buffers in the first pass against
  704 in the signed-off build). The spread is still over 48 ps after the
  first pass only through ``gen_slice[3].u_iso_enable``'s pin behind its
  slew buffer (44.3 ps without it, 39.5 ps without both isolation stage
  pins), and the second pass's leaf step moved no extreme leaf. The
  one-way rule kept 33 leaves behind ``clock_tap_net_14`` about 20 ps
  early in the first pass, which the second pass's step lines up again.
* Top: before the second pass 146 hold pins in ``shift`` stood under the
  margin, 145 of them on input paths, against 25 in the trial's second
  pass; which change brought them (the first pass's routing or the
  second pass's leaf step) was not read. Their hold buffers take those
  paths' setup down to the input margin.
* Flat timing after the first pass fails on the beat link into
  ``u_slice3``, which the second pass sizes for; the final layout is not
  built, so flat timing and the clock report of this code are not known.
* Slice: the spread is that of the 144 clock gates' groups against each
  other, and routing widens some groups from inside. A balance of the
  groups on the routed slice needs 299 buffers, an eighth of the 2,419
  of the balance of single leaves, for 49.4 ps by the flow's late
  arrivals with the new nets estimated; the widest group (37.8 ps inside)
  then sets the latest sink.
