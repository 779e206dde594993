Repair after routing
====================

The repair stage after routing (``flow/post_route_repair.tcl``, ``make
slice-route-repair`` and ``make top-route-repair``) reads
``5_3_fillcell.odb``, extracts it, repairs slew, capacitance, setup and
hold on the extracted parasitics, legalizes the new and resized cells with
every other cell locked, and routes again the nets that the repair
changed. It runs in rounds, each from the database of the round before,
and writes ``5_4_route_repair.odb``, which ``flow/flow.mk`` copies to
``5_route.odb`` for the final stage. A round that finds nothing to repair
ends before any wire is taken off, so the stage then writes the routed
database unchanged. The stage fails if its last round leaves routing
violations or unrouted nets.

Causes
------

In the twelfth top build of the revision 2 pass, one round left 341
routing violations. Its detailed route already took the flow's
``DETAILED_ROUTE_END_ITERATION`` (64 by default, since no config has set it
since 3786a03), so the end iteration was not the cause. That route stopped
at DRT-1231, and the script of the time started it again in the same
session. The build's log is not kept, so the cause of the 341 violations
was not traced further. Every restart now runs in a fresh session.

The slice's round stopped at DRT-1231 (a pin without an access point) on
nets that the repair had not touched. Every pin named was the scan enable
(``SE``) of an element buffer entry flop on a ``scan_enable_leaf_net_*``
net. The net's M2 wire runs along the pin's M2 bar across an edge of the
7 by 7 gcell boxes in which the first iteration of detailed route works,
and the box that holds the wire holds none of the pin's access points.
Before each route the stage takes the wires off every net whose routed
wire meets one of its pins in such a box. On the routed slice of 6dad04d
that scan found 294 nets, and no route that followed it stopped at
DRT-1231. On the top, the route of ``top_rr2`` stopped in its third
iteration on the ``D`` pin of ``u_dispatch/credit_count[14]``, whose net
no repair had touched. Its M2 wire met the pin's M2 bar across the edge of
a box set off by -5 gcells, the offset of that iteration, while the scan
judged only the first iteration's boxes. The scan now judges the boxes of
the first three iterations (offsets 0, -2 and -5 gcells), which cover the
whole die.

The slice's first rounds after that fix then routed slowly. The first
iteration met 25,414 violations and the eighth still 1,888. Detailed
placement had put 223 of the 232 new and resized cells under the M1 and M2
wires of 839 untouched nets. The stage now also takes the wires off every
net, clock nets included, whose wire runs on the two lowest routing layers
or lands a via on them over a new or resized cell. The effect of this
change alone was not measured on one database (see below).

Changes
-------

- Each round repairs in one OpenROAD session and routes in another. A
  route that stops at DRT-1231, or whose session the machine ends, starts
  again in a fresh session (``ROUTE_REPAIR_ATTEMPTS``, 6) after the nets
  of the named pins lose their wires.
- The wires come off the changed nets, the nets over changed cells and the
  nets whose pins lie out of the first iteration's reach. The nets of
  abutting cells stay routed (``ROUTE_REPAIR_NEIGHBOURS = 0``).
- Hold repair keeps the setup margin at every corner, and each repair has
  a budget of 1% of the cells in buffers (``ROUTE_REPAIR_BUFFER_PERCENT``).
- Each round prints its electrical count, setup and hold for each corner,
  and its routing violations after every iteration.

Runs
----

Every run used 4 threads, with the machine shared by other layout runs.
The figures are the stage's own, from its extraction of each database with
both corners loaded. Setup is at SS and hold at FF unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Database and settings
     - Repair
     - Nets routed again
     - Violations by iteration
     - Time
     - Before
     - After
   * - ``slice_rr2``
     - routed slice of 6dad04d, nets of abutting cells too, reach scan at
       three box offsets
     - 190 added, 35 resized
     - 443 changed, 537 of neighbours, 257 out of reach
     - 27,555, 4,063, 2,696
     - session killed (out of memory, 17.7 GB) in the fourth iteration
     - setup -115.9 ps, hold -0.0 ps, 339 electrical at SS
     - not reached
   * - ``slice_rr2b``
     - as ``slice_rr2``, no neighbours, reach scan at offset 0 (48c0907)
     - 190 added, 42 resized
     - 451 changed, 294 out of reach
     - 25,414, 5,765, 4,459, 2,679, 2,304, 2,076, 1,975, 1,888
     - two route sessions killed, the third stopped after 90 minutes
     - as above
     - not reached
   * - ``slice_rr2c``
     - as ``slice_rr2b``, nets of abutting cells, no reach scan
     - 190 added, 42 resized
     - 451 changed, 547 of neighbours
     - three attempts stopped at DRT-1231 on 1, 2 and 1 ``SE`` pins, the
       fourth had 25,724 after its first iteration
     - stopped in the fourth attempt's second iteration
     - as above
     - not reached
   * - ``p3_noop2``
     - routed slice of fdbba2e, stage margins, 2 rounds (c232707)
     - nothing to repair
     - none
     - no route
     - 2.6 minutes
     - setup +12.2 ps, hold +11.1 ps (+31.9 ps at SS), 0 electrical
     - unchanged
   * - ``p3_hold30``
     - as ``p3_noop2``, ``ROUTE_HOLD_MARGIN = 30``, 1 round
     - 391 hold buffers (budget reached, 9,057 endpoints under the margin)
     - 782 changed, 1,026 over changed cells (161 clock), 316 out of reach
     - 19,207, 2,184, 1,339, 154, 42, 4, 4, 6, 0
     - 51 minutes: repair 2, route 48 (detailed route 42)
     - as above
     - setup +14.0 ps, hold +14.0 ps (+38.8 ps at SS), 0 electrical
   * - ``top_rr2``, round 1
     - routed top of 6dad04d on the slice views written with ``scan_en``
       free, stage margins, 2 rounds (c232707)
     - 826 added (71 for slew, 54 for setup, 701 for hold), 611 resized;
       hold repair stopped at its budget (RSZ-0060)
     - 2,722 changed, 1,481 over changed cells (132 clock), 96 out of reach
     - attempt 1: 11,940, 399, then DRT-1231 in the third iteration on
       ``u_dispatch/credit_count[14]/D`` (net ``u_dispatch/_0336_``,
       untouched); attempt 2: 11,940, 398, 171, 1, 0
     - round 183 minutes: repair 14, route attempt 1 about 65, attempt 2
       104, of which the machine held the session suspended about 33
     - setup -129.9 ps (TNS -9.62 ns), hold -71.0 ps (TNS -4.62 ns),
       -13.9 ps at SS; 300 electrical at SS, 13 at FF
     - setup -84.6 ps (TNS -4.71 ns), hold -38.4 ps (TNS -0.50 ns),
       +11.3 ps at SS; 26 electrical at SS, 8 at FF

``p3_hold30`` ran the script that c232707 committed, less one comment
line. No route of it stopped at DRT-1231, and its antenna check found no
violation. These runs judged the reach scan at offset 0 only. The scan at
three offsets (90baa8b) was run alone on the databases, not yet in a
round: it flags 338 nets on the routed top of 6dad04d, ``u_dispatch/_0336_``
among them, 701 on the routed slice of 6dad04d, with the four nets of
``slice_rr2c``'s stops, and 764 on the routed slice of fdbba2e, against 374
at offset 0.

Variant not kept
----------------

``slice_rr2c`` took the wires off the nets of the cells that abut a changed
cell and, in place of the reach scan, only the nets of pins that had
stopped an earlier route. Without the scan the route stopped at DRT-1231
three times, each after 10 to 20 minutes, and the 547 nets of neighbours
left the first iteration at 25,724 violations against 25,414 without them.
The variant was dropped.

Rounds by level
---------------

The slice runs one round (``flow/slice/config.mk``). On the routed slice
of fdbba2e, on which sign-off runs, the round finds nothing to repair and
the stage writes the routed layout unchanged in 2.6 minutes
(``p3_noop2``). Forced with a 30 ps hold margin, one round converged to 0
violations and improved both setup and hold (``p3_hold30``).

The top ran one round until build ``ndr``, on which the round made setup
and slew worse; it now runs none, and a timing ECO stage takes its place
(runs/route_eco.rst). On the routed top of 6dad04d the round converged to 0 violations after one restart and improved
setup by 45.3 ps, hold at FF by 32.6 ps and hold at SS to +11.3 ps, and
left 26 electrical pins at SS (``scan_enable_spine1_6/A`` at 667 ps, the
core clock mux's select inverter, the beat link's ``command_data_seen``
inputs). Its second round stopped at the start of repair_design:

::

   Before round 2, slow: 26 electrical violations, setup -84.6 ps (TNS -4705.4 ps), hold 11.3 ps (TNS 0.0 ps)
   Before round 2, fast: 8 electrical violations, setup 61.2 ps (TNS 0.0 ps), hold -38.4 ps (TNS -501.5 ps)
   [ERROR EST-0104] inconsistent parasitics state
   [ERROR FLW-0970] Round 2: the repair session failed with exit code 1.

The same stop came again in a session of its own that read the round's
database and its parasitics, removed the fillers, started the incremental
global route and ran repair_design, and again without the incremental
global route. Without the placement estimate that the stage reads ahead of
the extracted parasitics, repair_design ran on that database, with EST-0027
(wire load models for the nets that have no parasitics). Round 1 ran the
same steps on ``5_3_fillcell.odb`` without a stop. Why the estimate and the
extracted parasitics conflict only on a database that the stage wrote was
not found, and no fix has run, so a second round is not set at either
level.

Not run or unchecked
--------------------

- No sign-off run was made on a repaired database. Every figure here is
  the stage's own, from one session with both corners loaded, while
  sign-off reads each corner in a session of its own.
- The rule for nets over changed cells was not measured alone on one
  database. ``p3_hold30`` met 19,207 violations in its first iteration for
  2,124 nets and 391 new cells, ``slice_rr2b`` 25,414 for 745 nets and 232
  changed cells, on a different slice.
- The reach scan at three offsets (90baa8b) has not run in a round.
- ``p3_hold30`` ran one round only. Its hold and setup after the round lie
  above the stage's own 10 ps margins, so a second round at those margins
  would most likely find nothing to repair, but that was not run.
- The top's stage was not run to its end with one round, so no
  ``5_4_route_repair.odb`` of the top was written. The extraction and the
  electrical, setup and hold report ran on round 1's database in round 2's
  repair session, and the check for unrouted nets in round 1's route
  session. The slice's stage ran to its end.
- The top's round took 183 minutes on 4 threads, beyond the 40 minutes
  that a top round was given. Its first iteration alone took 29 minutes,
  since the router's first three iterations work over the whole die.
- The top ran on the slice views written with ``scan_en`` free, so its
  figures before the round differ from the pass's own (300 electrical pins
  at SS against 294).
- The routed top of 6dad04d still misses setup, hold at FF and slew after
  its round, and no round has run on a top built on the closure RTL.
- Every time was measured on 4 threads on a shared machine. ``make
  signoff`` runs on 12. The slice's route peaked at 17.3 GB and the top's
  at 12.6 GB.
- The finish stage was not run on a repaired database. ``flow/flow.mk``
  copies ``5_4_route_repair.odb`` to ``5_route.odb``, which the flow's fill
  stage reads, as the rule stood before.
