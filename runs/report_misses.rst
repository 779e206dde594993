Clock spread, flat timing and the scan_in budget
================================================

``make signoff`` from a clean checkout of 708f310 builds both levels, signs
both off and runs the project's simulations, and then exits with 2, because
its ``reports`` step fails. Two of the five reports fail on the layouts it
builds, which are those signed off at e1b34d7:

* ``report-clocks``: the top's registers spread over 79.4 ps and the
  slice's over 66.2 ps at SS in ``func``, against 48 ps;
* ``report-flat-timing``: setup -7.3 ps at SS in ``func`` on 19 ingress
  endpoints.

The route ECO stage's last report also reads setup -77.7 ps (TNS
-195.6 ps) at SS. That figure is timed with the flow's own ``scan_in``
budget, which is tighter than sign-off's, and it is a miss of that budget.

None of the three is closed here. This record reads their causes on a
rebuild of both levels and tries two changes of the clock trees on them.
The changes that follow from it need both levels built again and signed
off.

Rebuild
-------

Both levels were built from an empty build folder on the code of 708f310:
``make slice-final NUM_CORES=4`` beside ``make top-final NUM_CORES=11``.
While the slice was being built, the top read the committed views in
views/acl_slice without their title lines, as in
runs/bist_close_build.rst. The top repeats the signed-off build stage by
stage as far as it went. Its route ECO's first pass again straightens 65
chains (208 repeaters removed, 191 placed), adds 704 hold buffers on 422
pins and splits one clock leaf, and its routing again starts from 10,272
violations. The slice's detailed route again starts from 43,796
violations. Neither flow had ended when this record was written, since the
two shared 15 cores: the slice was in its fourth detailed route iteration
and the top in the route ECO's first pass. The slice's leaf balance on the
extracted layout, set to start from the slice's detailed route, did not
run.

Slice clock
-----------

Figures at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Layout and parasitics
     - Registers
     - Spread
   * - after the tree, placement estimate with clock wires on M5 (the
       flow's own estimate)
     - 278.7 to 319.5 ps
     - 40.8 ps
   * - routed, extracted (``make report-clocks``, e1b34d7)
     - 309.2 to 375.5 ps
     - 66.2 ps
   * - after the tree with ``-balance_levels`` and BUFx12 tree buffers,
       same estimate
     - 262.2 to 358.6 ps
     - 96.5 ps
   * - after the tree with the leaf balance below, same estimate
     - 299.7 to 335.4 ps
     - 35.8 ps

The spread is wide and not a tail: on the platform's clock wire figure the
1st and 99th percentiles stand 52 ps apart, and the earliest leaves belong
to one element buffer bank (``g_bank[3]``) and the latest to another
(``g_bank[0]``). The tree builder balances each entry clock gate's branch
on its own. The routed clock nets add about 25 ps of spread that the
estimate after the tree does not see, so a balance made on that estimate
cannot meet the bar alone.

flow/leaf_balance.tcl lines up the leaves: each clock net with register or
SRAM clock pins takes one buffer a round, a small one (BUFx4f) ahead of its
driver, or a copy of the driver between the net and its pins where the net
also feeds tree cells, until its mean is within half a buffer of the
latest leaf. After the tree (``CTS_LEAF_BALANCE`` = 1) it took 625 buffers
in two rounds on the slice. It can also run on the extracted layout in the
first round of the repair after routing (``ROUTE_LEAF_BALANCE`` = 1), where
each round estimates every net from placement and reads the extracted
parasitics again over the estimate, so that only the new and changed nets
keep the estimate. Both settings are off in the flow, since neither has a
routed result yet.

Top clock
---------

scripts/clock_whatif.tcl moves each leaf of the top's core clock to a
target arrival with an assigned delay on its driver, ideally and without
changing the layout, and prints the spread and the worst paths before and
after. It ran in sta on the routed top before the route ECO, at SS in
``func``: the first pass's input database (5_5_route_eco_input_1.odb),
written as a netlist by ``write_verilog`` after the ECO's renaming of
escaped names, and its extraction, with ``WHATIF_NETLIST``,
``WHATIF_SPEF``, ``WHATIF_LIBS`` (the slice's slow view) and
``WHATIF_TARGET`` set (``sta -no_init -exit scripts/clock_whatif.tcl``).
A missing input stops it with exit code 2.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Registers
     - Setup
     - TNS
     - Ingress
   * - as built
     - 602.7 to 680.7 ps (77.9 ps), mean 635.6 ps
     - -66.7 ps
     - -591.0 ps
     - +59.5 ps
   * - each moved to the latest leaf, 680.0 ps
     - 1st to 99th percentile 679.0 to 681.0 ps
     - -88.9 ps
     - -754.9 ps
     - +24.7 ps
   * - each moved to 640.0 ps
     - 1st to 99th percentile 638.9 to 641.0 ps
     - -46.9 ps
     - -184.3 ps
     - +38.5 ps

Lined up to the latest leaf, which is how flow/clock_balance.tcl lines up
the leaves after the tree, the beat link into ``u_slice3`` loses 31.7 ps
(``link_data[104]``, -57.2 to -88.9 ps), since its launch flops move later
and the slices' capture does not. Lined up near the mean, every group
gains, and the worst path is again that link bit. The 38.4 ps between the
first and the last register in both rows comes from leaf drivers that
also feed tree cells, whose branches move twice in this ideal model.

So the top's leaves should be lined up near their mean on the extracted
layout: early leaves take buffers, and late leaves give up some of the
346 ``clock_leaf_delay`` buffers that the leaf step of flow/clock_balance.tcl
put ahead of them on the placement estimate. This is not built.

Flat timing
-----------

Before the route ECO the top's worst ingress path has +59.5 ps at SS in
sign-off's view, and after it +14.8 ps (``in_tkeep[1]`` into
``u_ingress/skid_fields[2]``). The ECO's first pass takes 422 pins short of
hold in ``shift`` at FF, where the D pins are timed as well, and 402 of
them are ``u_ingress`` flops (``skid_fields[2]`` at -4.9 ps, with +71.2 ps
of setup in ``func``). Their hold buffers are paid for from the functional
setup down to the ECO's 10 ps margin. The flat run takes the ingress
budget from the mean over the slices' registers too, 22 ps later, and
reads -7.3 ps.

An ingress margin in the ECO's hold budget, like the 30 ps it keeps at
slice pins, would keep that setup at the cost of shift hold. On the first
pass's own lists and estimates (25 ps of setup and 10 ps of hold a
buffer), a margin of 22 ps leaves 4 ``u_ingress`` D pins without their
second buffer (``skid_fields[10]`` at -11.0 ps of hold with +75.4 ps of
setup), and 30 ps leaves 9; every other pin keeps its buffers. The window
is a few picoseconds short by those estimates, so the margin alone may not
close both.

scan_in budget
--------------

In sign-off's functional modes ``scan_in`` is bounded as a static input
(doc/constraints.rst). The layout's stages time it on the ingress budget
(``SCAN_IN_BUDGET`` = 1), but the route ECO's analysis sets it to 0, so the
ECO never works on the four ``u_slice0/scan_in`` paths that miss that
budget by 80.8 ps (runs/bist_close_build.rst), and the stage's last report
shows them. Sign-off passes them, so this figure is a miss of the flow's own
tighter budget only.

Not done
--------

* No layout here is signed off. The leaf balances on the extracted
  layouts of both levels and the ingress margin were tried later, on this
  build folder, in runs/leaf_balance_trials.rst.
* The what-if leaves out the wires and cells that a real move adds.
* A route ECO that works on the ``scan_in`` budget is not written.
