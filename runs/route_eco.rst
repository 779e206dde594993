Timing ECO on the routed top
============================

The routed top of build ``ndr`` (runs/closure_build.rst) missed sign-off on
setup at SS (-66.1 ps), hold at FF in ``func`` (-2.3 ps) and ``shift``
(-20.4 ps), 39 slew pins and the clock slew of two isolation copies. This
record covers the repair round after routing on that layout, which was not
kept, and the timing ECO that took its place (``flow/route_eco.tcl``,
``make top-route-eco``).

Causes
------

The worst setup paths ran through repeaters that global route's repair had
put on the long nets over the slices. Its legalization may move a cell
120 um (``GRT_MAX_DISPLACEMENT``), and it put them on the nearest free
rows, far off the net's way. The link from the horizontal channel's mouth
to the branch point, 146 um in the plan, ran through repeaters at y 127.8
and 38.7 um:

::

   0.9251 ^ beat_link_trunk_1138/Y (BUFx12f_ASAP7_75t_R)
   0.9663 ^ wire12178/Y (BUFx16f_ASAP7_75t_R)       28.6, 127.8 um
   1.1321 ^ wire12177/Y (BUFx16f_ASAP7_75t_R)      122.8,  38.7 um
   1.2731 ^ beat_link_branch_1138/Y (BUFx12f_ASAP7_75t_R)
   -0.0661 slack (VIOLATED)

The way through those repeaters was 388.7 um for a distance of 144 um, and
it took 348 ps. The BIST start into ``u_slice2``, the dispatcher's truncate
entries into the east queues and the command data into the link register
(the 39 slew pins, up to 467 ps) had the same kind of chain.

The shift mode's hold misses were on the ingress flops' D pins, whose
Liberty hold arc has no scan enable condition. The flow's own timing could
not see them as sign-off does, for two reasons:

- The kit's clock gate gives its ``CLK`` to ``GCLK`` arc a condition on
  ``ENA`` and ``SE``. With ``scan_en`` held at 1, OpenSTA passes no edge
  through the gate and leaves every register behind it untimed, which
  moves the mean arrival that the SDC's port delays refer to. A session on
  the stock libraries read -15.1 ps and 10 endpoints under +5 ps, where
  sign-off read -20.4 ps. With the condition taken out of a run-time copy
  of the libraries, the same session read -20.4 ps and 510 endpoints under
  +5 ps.
- The flow's extraction gives the cuts no resistance, since the technology
  LEF has none. Sign-off takes the platform's figures (``setRC.tcl``).
  ``flow/route_extract.tcl`` now does the same when
  ``EXTRACT_VIA_RESISTANCE`` is set, which the ECO stage sets.

Repair round, not kept
----------------------

One round of ``flow/post_route_repair.tcl`` on ``5_3_fillcell.odb`` added
221 cells and resized 140, and detailed route took 7,672 violations to 0 in
five iterations (35 minutes on 10 threads). The stage's own measurement
after the round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the round
   * - setup at SS (flow's constraints)
     - -66.1 ps
     - -80.8 ps
   * - hold at FF
     - -2.3 ps
     - +8.3 ps
   * - slew pins at SS
     - 39 (worst 467 ps)
     - 24 (worst 1,137 ps)

repair_design's 76 buffers on the command data nets were legalized far
from their nets, as at global route. The stage then stopped in its summary
with ``Ambiguous command name "get"`` before it wrote
``5_4_route_repair.odb``, and the cause was not found. The top now runs no
round (``ROUTE_REPAIR_ROUNDS = 0``), and the stage writes the routed layout
unchanged.

The ECO stage
-------------

The stage reads ``5_4_route_repair.odb`` and times it in sessions of one
mode and corner each, with the project's SDC read after the extracted
parasitics and the clock gate's condition taken out, as sign-off times it.
It then edits the layout and routes the changed nets with the repair
round's route step:

- A chain of repair repeaters (``wire*``, ``rebuffer*``) on a path under
  +10 ps of setup at SS, whose way through them is 1.3 times the distance
  or more, and the chain that drives each pin over the slew limit, is taken
  out. New ``BUFx12f`` repeaters stand on the shortest way from the driver
  to the load that runs sideways only outside the slices, 120 um apart and
  never more than 175 um, off the slices and SRAMs, with one beside a
  driver that is weaker than the repeater.
- A pin under +5 ps of hold at FF in any mode gets ``BUFx2`` delay buffers
  beside it, one for each 10 ps short, where its setup slack at SS keeps
  10 ps after 25 ps a buffer.
- A clock pin over 64 ps of slew at SS gets a buffer of its leaf's kind
  halfway along its wire.

Trials
------

Each trial ran the whole stage on ``5_4_route_repair.odb`` on 10 threads.
The figures are the sign-off view of the stage's own extraction at SS in
``func``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Way and step
     - Chains
     - Detailed route
     - Setup at SS
     - Slew pins at SS
   * - ``eco1``
     - through the channels, repeaters at most 170 um apart, each at the
       free point furthest along
     - 52 (151 repeaters out, 88 in)
     - 8,283 to 0 in 5 iterations, 35 min
     - -139.7 ps, scan inputs into ``u_slice0``
     - 5
   * - ``eco2``
     - an L over the slices, every 120 um (at most 175 um)
     - 59 (170 out, 133 in)
     - 7,715 to 0 in 5 iterations, 35 min
     - -112.7 ps, ``u_power/state`` into ``gen_slice[2].u_clk_enable``
     - 31, the command data up to 1,116 ps
   * - ``eco3``, kept
     - through the channels, every 120 um (at most 175 um)
     - 52 (151 out, 156 in)
     - 9,182 to 0 in 5 iterations, 37 min
     - -127.9 ps, scan inputs into ``u_slice0``
     - 1 (``beat_link_branch_14/A``, 322.6 ps)

In ``eco1`` the link, BIST start and truncate paths passed. The scan inputs
of ``u_slice0`` then missed, since the port buffer (``BUFx2``) drove the
first 150 um itself and the repeaters stood 150 to 170 um apart (89, 125
and 110 ps a stage). ``eco2`` took the slices' abstracts, which leave free
tracks up to M6, as a way across. The router did not take it: the command
data of ``command_data_seen[34]``, given a straight run over ``u_slice0``
at y 214 um, was routed down to the channel at y 144 um and back, and
reached 1,116 ps of slew. The stage now takes the way through the
channels, as in ``eco1``, with repeaters every 120 um and one beside a
driver smaller than the repeater.

Result of ``eco3``
------------------

Each trial added 618 hold buffers on 510 pins and two clock leaf buffers.
Sign-off of build ``ndr`` and of the layout after ``eco3``
(``signoff run signoff/kantele_acl.toml --record`` at 9741aa1):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ndr``
     - ``eco3``
   * - setup at SS, ``func``
     - -66.1 ps (26 endpoints)
     - -127.9 ps (12 endpoints, -0.446 ns)
   * - setup at SS, ``func_off``
     - -62.1 ps (8 endpoints)
     - -21.4 ps (2 endpoints)
   * - hold at FF, ``func`` and ``func_off``
     - -2.3 ps
     - met
   * - hold in ``shift``
     - -20.4 ps at FF (282 endpoints), -8.4 ps at TT
     - met at every corner
   * - slew pins at SS
     - 39 (467 ps)
     - 1 (``beat_link_branch_14/A``, 322.6 ps)
   * - slew pins at TT and FF
     - 27 and 25
     - none
   * - clock pin slew at TT
     - 114.2 ps at two isolation copies (at most 60)
     - met

The link, the BIST start, the truncate entries and the command data all
pass. Four kinds of path miss:

::

   -127.9  scan_in[9] -> u_slice0/scan_in[5]                     4 endpoints
    -46.3  gen_slice[0].u_iso_enable/stage -> u_table_seq/answer_data[61]  6
    -21.4  u_top_bist/u_engine/busy -> u_reorder/u_array/u_ram/ren_in     1
    -11.3  u_dispatch/close_seen -> u_dispatch/count[13]                  1

- The scan inputs of ``u_slice0`` enter at the north edge (x 201 um) and
  reach the slice's pins at its north-west corner. The straight way runs
  in the strip above ``u_slice0`` (y 248.6 to 249.8 um), which the stage's
  grid leaves out, so the way went round through the horizontal channel
  (375 um against 173 um). A grid that rounds up would not help: the core
  ends at y 248.67 um, so the strip has no row for a repeater, and the
  repair's chain along it had reached 373 ps of slew.
- The clamp outputs of ``u_slice0`` reach ``u_table_seq`` over 104 um from
  an ``AND2x2`` (203.8 ps of slew) through two repair repeaters of 109 and
  136 ps. That chain has no detour, so the stage left it. A chain whose
  driver is weaker than the repeater and whose first stage is long should
  be buffered again too.
- The BIST busy flag into the register file's read enable and the
  dispatcher's close flag into its count are logic paths with ``BUFx2``
  fanout buffers at 119 to 129 ps of slew, for sizing.

Second pass, ``eco4``
---------------------

``eco4`` keeps ``eco3`` as its first pass and adds a second pass on its
routed layout (``ROUTE_ECO_PASSES = 2``), with two changes:

- In sign-off's functional modes ``scan_in`` is bounded as a static
  input, to 960 ps from the port, with hold cut (doc/constraints.rst, Port
  budgets). While ``scan_en`` is held low every scan flop takes D, so
  ``scan_in`` reaches no register's function, which sign-off's
  equivalence check covers with ``scan_en`` held at 0. The first pass
  reads the same lists under the new constraints as under the old ones,
  apart from the setup slack at one hold pin (``u_regs/rdata_seen[104]``,
  256.9 ps before and 745.8 ps after), whose buffer count it does not
  change, so ``eco3``'s routed layout stands as the first pass.
- The second pass sizes gates (``ROUTE_ECO_SIZE_PASS = 2``). For each of
  the 40 worst endpoints under +10 ps at SS, it tries the six slowest
  gates of the worst path with the same function at an equal or larger
  drive in RVT or LVT, on sign-off's parasitics, and keeps the swap that
  gains most where the design's worst slack does not fall, up to six
  times an endpoint.

The second pass's analysis:

::

   Route ECO: func at slow, setup -46.3 ps, hold 35.1 ps
   Route ECO: gen_slice[0].u_clamp/gen_bit[79].u_and from AND2x2_ASAP7_75t_R to AND2x4_ASAP7_75t_L, -46.3 to 3.1 ps
   Route ECO: u_action/_1052_ from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, -21.4 to -2.4 ps at u_reorder/u_array/u_ram/ren_in
   Route ECO: u_dispatch/_4924_ from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, -11.3 to 23.2 ps at u_dispatch/count[13]
   Route ECO: 18 gates sized on 14 endpoints under 10 ps (328 trials), setup now 10.5 ps
   Route ECO: chain of 2 repeaters from beat_link_trunk_14/Y to beat_link_branch_14/A (398.7 um for 160.0 um,
     slack slew 322.59 ps at beat_link_branch_14/A) replaced by 1 on the way through the channels
   Route ECO: 55 hold buffers on 55 pins; 0 pins left for want of setup slack

Six clamp ANDs went from ``AND2x2`` to ``AND2x4`` or ``AND2x6`` in LVT,
five buffers on the busy, close and clock enable paths went to larger
sizes, and seven gates of ``u_table_seq`` and the dispatcher went from RVT
to LVT at the same size. The 55
hold buffers are on ``shift`` pins between +2.7 and +5 ps, under the
margin. Detailed route took the 155 changed nets and their neighbours from
2,359 violations to 0 in four iterations, and the pass took 35 minutes on
10 threads. The stage's sign-off view of the result at SS reads setup
+11.9 ps in ``func`` and +9.2 ps in ``func_off``, hold +34.9 ps; at FF,
hold +5.0 ps in ``func`` and ``shift``; no slew, capacitance or fanout
violation.

Sign-off of ``eco4`` (``signoff run signoff/kantele_acl.toml --record`` at
3a2ee96, with the top's pending rows removed and ``scan_in`` listed as a
static crossing):

::

   SIGNOFF PASS kantele_acl: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco3``
     - ``eco4``
   * - setup at SS, ``func``
     - -127.9 ps (12 endpoints)
     - +11.9 ps, ``gen_slice[2].u_iso_enable/stage`` into
       ``u_table_seq/answer_data[47]``
   * - setup at SS, ``func_off``
     - -21.4 ps (2 endpoints)
     - +9.2 ps, ``in_tkeep[0]`` into ``u_ingress/skid_fields[14]``
   * - hold at FF, every mode
     - +4.9 ps (``func``), +2.7 ps (``shift``)
     - +5.0 ps, ``u_ingress/beat_element[141]`` into
       ``u_beat_link/link_data[141]``
   * - slew pins, every corner
     - 1 at SS (322.6 ps)
     - none, worst 317.3 ps at SS (``wire11948/A``)
   * - port skew, ``core_clk`` at SS
     - 45.2 ps
     - 44.8 ps
   * - clock pin slew at TT
     - 43.7 ps
     - 43.7 ps
   * - static drop at peak
     - VDD 1.36%, VSS 1.62%, VDD_SLICE 1.24%
     - the same
   * - power on the workload, TT
     - 148.1 mW
     - 148.1 mW

The first sign-off run of ``eco4`` failed only on the five pending rows,
under which nothing failed any more, and on crossings, which took the
scan inputs, now timed without a clock, for 32 asynchronous inputs into
the slices.

Flat timing of ``eco4`` and the slice pin margin, ``eco5``
----------------------------------------------------------

Flat timing of ``eco4`` (``make report-flat-timing``) passed every mode and
corner but ``func`` at SS, where it read -13.7 ps on seven link paths into
``u_slice3``, each with about +14 ps in the hierarchical run:

::

   1099.4 v wire11914/Y (BUFx24_ASAP7_75t_R)          143.1
   1246.8 v beat_link_branch_442/Y (BUFx12f_ASAP7_75t_R) 147.4
   1312.0 v beat_link_pin_443/Y (BUFx2_ASAP7_75t_R)
   1524.3 v u_slice3/beat_data[198]$_SDFF_PN0_/D
   -13.7 slack (VIOLATED)

Both runs reach the slice pin at 1312 ps. Inside the slice the flat path
takes 212.3 ps of data and 253.2 ps of clock, with the 5% derates, so its
setup at the pin is -22.9 ps. The slice's view gives -46.3 ps, which is
what the same paths give without the derates: ``write_timing_model``
writes the nominal delays, and the top's derates do not reach a check arc.
The view therefore credits 23.4 ps, and common path pessimism a further
4.4 ps.

The views were not changed. The sizing pass now holds a path that starts
or ends at a slice pin to a margin 30 ps larger (``ROUTE_ECO_SLICE_MARGIN``),
and ``eco5`` reran the second pass on ``eco3`` with it. It sized 27 gates on
22 endpoints, nine of them on the link (repeaters to LVT, ``BUFx10`` to
``BUFx12f``), which took ``u_slice3/link_data[198]`` from +13.6 to +56.2 ps
in the stage's view. Detailed route went from 2,789 violations to 0 in four
iterations (33 minutes on 10 threads).

Sign-off of ``eco5`` (``signoff run signoff/kantele_acl.toml --record`` at
8214744):

::

   SIGNOFF PASS kantele_acl: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco4``
     - ``eco5``
   * - setup at SS, ``func`` and ``func_off``
     - +11.9 and +9.2 ps
     - +11.9 and +10.4 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.0 and +5.0 ps
     - +5.0 and +4.8 ps
   * - worst slew at SS
     - 317.3 ps
     - 317.3 ps
   * - port skew, ``core_clk`` at SS
     - 44.8 ps
     - 45.0 ps
   * - flat setup at SS, ``func``
     - -13.7 ps (7 endpoints, link into ``u_slice3``)
     - -8.6 ps (4 endpoints, ``in_tkeep[0]`` into ``u_ingress``)

Every link path now passes flat. The four endpoints left are ingress
inputs, whose budget counts from the mean clock arrival at the registers
(doc/constraints.rst, Port budgets). Flat timing takes that mean over the
slices' 40,000 registers as well, so its reference register stands at
669.9 ps against sign-off's 647.8 ps, and the outside delay moves 22 ps
later. The two runs then time the same path against different budgets.
Flat timing of the port paths against sign-off's own reference, and views
that carry the derates, are not done, so the flat report still fails.

