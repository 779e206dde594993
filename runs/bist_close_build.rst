Layout and sign-off of the RTL with six mends
=============================================

The RTL of 7ea250e adds one mend to the five of 4226322: the dispatcher's
BIST close stays in force for the whole run, so that a packet which opens
from a beat taken as the start's close acts is closed and the run ends
(commit message of 7ea250e). The slice's RTL is unchanged.

The top was first built from an empty top folder at 7ea250e with ``make
top-final NUM_CORES=12`` (16:23 to 19:35 UTC on 29 December, 192 minutes),
on the same flow, constraints and route ECO stage as the layout of 4226322,
three passes (``ROUTE_ECO_PASSES = 3``), beside the slice's layout rebuilt
at 4226322 (runs/rtl_mends_build.rst). That build folder was lost after its
first sign-off runs (below), and both levels were built again from an
empty build folder on the code of 00f1980, which differs from 7ea250e only
in committed views and records:

* ``make slice-final NUM_CORES=6`` and, beside it, ``make top-final
  NUM_CORES=12`` (from 21:31 UTC). The top's flow reads the slice's views
  from the slice's results folder; while the slice was being built, those
  four files were the committed views in views/acl_slice without their
  first (title) line. ``make handoff-files`` then wrote the slice's views
  again from the rebuilt slice, and they equal the committed ones byte for
  byte, so the top was built on the views of its own slice.
* The top repeats the first build stage by stage at 12 threads: 18,857
  cells at synthesis, 16.46% used at global route, 9,869 violations after
  the first detailed route iteration and 0 after 7, 574,881 um, and the
  route ECO's first two passes below (the second pass's routing again
  2,489 violations after its first iteration). The two flows shared 15
  cores, so detailed routing took 109 minutes instead of 37, and each ECO
  pass's routing about an hour. The work stopped with the ECO's second pass
  still routing; its build folder was kept.
* The route ECO then went on from its second pass on the kept folder
  (``make top-final NUM_CORES=12 ROUTE_ECO_START_PASS=2``, 03:56 to 07:20
  UTC on 30 December, alone on the machine). The checkout's files were
  dated back to before the build, so that make did not run again the
  stages whose inputs' content is unchanged (the code of e1b34d7 equals
  that of 00f1980). Pass 2 again sized 12 gates (+11.2 ps) and added 141
  hold buffers, routing 2,489, 207, 115 and 0 violations by iteration;
  pass 3 again sized 3 gates (+16.6 ps) and added 7 hold buffers, routing
  1,766, 189, 87, 3, 3 and 0. After the ECO the flow reads the figures of
  the first build (0 electrical violations, hold +3.7 ps at FF). The
  route ECO's routing took about an hour a pass on this machine even
  without the slice's flow beside it.
* Top sign-off on the rebuild (``signoff run signoff/kantele_acl.toml -j 8
  --record`` at e1b34d7): **SIGNOFF PASS, 31 passed**, in 85 minutes, with
  the first build's figures: setup +14.8 ps at SS in ``func`` and +13.0 ps
  in ``func_off``, hold +3.7 ps at FF, worst slew 315.9 ps, port skew
  35.5 ps, static drop 1.54%, 1.64% and 1.24%, 147.9 mW, 18,850 cells,
  cell area 4,756.0 um2, 572,328 um of wire, drc clean on 200 windows,
  gatesim 24 of 24, faults 6 of 6, levels 1 of 1. signoff/pending is empty.
* On the signed-off layouts: ``make bump-sources`` unchanged; ``make
  handoff`` wrote every view equal to the committed ones and the view check
  passes on 25 files; scan shift of the top (36 chains, longest 1,398
  flops, 1,847 s), four-state of the top (RTL and netlist, 1,000 samples,
  152 s) and BIST (six runs, 553 s) pass; ``make report-ir`` passes at 1.25
  times peak (top VDD 1.92%, VSS 2.05%, VDD_SLICE 1.56%; with the slice
  VDD_SLICE 1.79% and VSS 2.24%); utilization 14.5% of the free area and
  no SLVT pass; ``make report-clocks`` fails its 48 ps bar as before (top
  registers 604.8 to 684.2 ps at SS in ``func``, 79.4 ps; slice 66.2 ps;
  the four slice clock pins 396.0 to 407.7 ps, 11.7 ps). ``make
  report-flat-timing`` reads the first build's figures: -7.3 ps at SS in
  ``func`` on 19 ingress endpoints (P4, open), ``func_off`` +13.0 ps,
  ``shift`` passes at SS and FF, ``func`` and ``func_off`` at FF pass
  (setup +241.4 ps and +265.2 ps, hold +3.7 ps); all six runs ended, in
  1,591 s. ``make off-on`` passes (156 verdicts, 55 bypass, no unknown in 4,151 watched top flops, 2,528 s). ``make power-table``, run after the sign-off of 14a7a8e, gives the
  block 133.41 mW at peak, 132.38 mW typical and 26.75 mW in ``func_off``
  (runs/power_table.rst). The layout pictures
  drawn from this build equal the committed ones pixel for pixel.
* Slice, rebuilt: ``make handoff-files`` wrote its views equal byte for
  byte to views/acl_slice. ``signoff run signoff/acl_slice.toml -j 4
  --record``: SIGNOFF PASS, 29 passed (62 minutes beside the top's route
  ECO), with the figures of runs/signoff.csv unchanged (setup +12.2 ps,
  hold +11.1 ps, 28.31 mW). Scan shift of the slice (8 chains, longest
  1,398 flops, 446 s) and four-state of the slice (RTL and netlist, 600
  samples) pass.

* Both levels signed off again at 14a7a8e, whose only change to the
  inputs of either run is one comment of rtl/acl_dispatch.sv (no logic
  change), on the same build folder and layouts: ``signoff run
  signoff/acl_slice.toml -j 8 --record`` SIGNOFF PASS, 29 passed, in 32
  minutes (mutants 29 of 30 and 19 of 20, survivors 18 and 102,
  runs/mutants.rst); then ``signoff run signoff/kantele_acl.toml -j 8
  --record`` SIGNOFF PASS, 31 passed, in 82 minutes (mutants 26 of 30 and
  20 of 20, survivors 0, 8, 19 and 25; drc on 200 windows clean; faults 6
  of 6; levels 1 of 1). Neither run changed a figure in runs/signoff.csv.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 18,857 cells by the flow's report (``acl_dispatch`` 3,923 against
       4,035 at 4226322)
   * - global route
     - 0 overflow, 16.46% used, 658,762 um, 13 minutes
   * - detailed route
     - 0 violations after 7 iterations (9,869 after the first), 37 minutes
       on 12 threads
   * - route ECO pass 1
     - sign-off view at SS: setup -66.7 ps before it; 65 chains
       straightened (208 repeaters removed, 191 placed), 704 hold buffers
       on 422 pins (shift hold -17.2 ps at FF before it), one clock leaf
       split; routing 10,272 violations to 0
   * - route ECO pass 2
     - setup -0.6 ps before it, sizing of 12 gates gave +11.2 ps; 141 hold
       buffers; routing 2,489 to 0
   * - route ECO pass 3
     - setup +9.8 ps before it, sizing of 3 gates gave +16.6 ps; 7 hold
       buffers (shift hold +4.7 ps at FF before them); routing 1,766 to 0
   * - after the ECO (flow's constraints)
     - 0 electrical violations at SS and FF, hold +35.3 ps at SS and
       +3.7 ps at FF, setup -77.7 ps (TNS -195.6 ps) at SS under the flow's
       tighter ``scan_in`` budget (``SCAN_IN_BUDGET=1``, doc/constraints.rst),
       which sign-off does not use. Read later in a probe of OpenSTA on
       sign-off's layout and SS parasitics with that budget
       (``SCAN_IN_BUDGET=1 SCAN_EN_FREE=0``, the kit's RVT and LVT
       Liberty): -80.8 ps (TNS -208.1 ps) on 4 endpoints, all
       ``u_slice0/scan_in`` pins (1, 7, 0 and 4) fed from top
       ``scan_in`` ports through the ECO's repeaters; every other path
       of every clock meets. In sign-off's functional modes those ports
       are static, since ``scan_en`` holds every scan flop on D, and in
       ``shift`` they pass (doc/constraints.rst)
   * - the three passes
     - 106 minutes

Runs on the first build
-----------------------

These ran on the first build at 7ea250e, whose layout the rebuild repeats.

* Slice sign-off (``signoff run signoff/acl_slice.toml -j 6 --record``)
  on the slice rebuilt at 4226322: SIGNOFF PASS, 29 passed; setup
  +12.2 ps, hold +11.1 ps, worst slew 285.9 ps, port skew 18.4 ps, clock
  slew 30.5 ps at TT, static drop 0.19% and 0.15%, 28.31 mW, 32,518 cells
  at synthesis, mutants 96.7% and 95% of the control draw.
* Top sign-off, first run (``signoff run signoff/kantele_acl.toml -j 8
  --record``): SIGNOFF FAIL, 30 passed; only ``levels`` failed, since the
  slice's report then predated rtl/acl_dispatch.sv, which is among the
  inputs of the slice's run (every RTL file is). Setup +14.8 ps at SS in
  ``func`` and +13.0 ps in ``func_off`` (``in_tkeep[1]`` into
  ``u_ingress/skid_fields[2]``), +5.30 ns in ``shift``; hold +3.7 ps at FF
  in every mode (``u_regs/data[0][25]`` into ``u_action/command_data[25]``),
  +20.7 ps at SS in ``shift``; worst slew 315.9 ps at SS; port skew 35.5 ps
  on ``core_clk`` at SS; clock slew 43.8 ps at TT; static drop 1.54%,
  1.64% and 1.24%; 147.9 mW; 18,850 cells at synthesis; cell area
  4,756.0 um2; 572,328 um of wire; drc clean on 200 windows; gatesim 24 of
  24; crossings 14 of 14; constrained 26 of 26. The slice was signed off
  again (above), and a rerun of the top started; it and the build folder
  were lost with the machine.
* ``make reports`` on this build, before it was lost: flat timing -7.3 ps
  at SS in ``func`` on 19 ingress endpoints (total -69.0 ps, ``in_tkeep[1]``
  into ``u_ingress/skid_fields[2]``), the reference register cause of P4;
  ``func_off`` +13.0 ps at SS; ``func`` at FF +241.4 ps setup and +3.7 ps
  hold; ``shift`` passes with hold +20.7 ps at SS. The clock, IR margin,
  off-and-on and power table runs had not ended and gave no figure.
* Scan shift of the top (36 chains, longest 1,398 flops, 1,286.8 s),
  four-state of the top (RTL and netlist, 73.8 s) and BIST (six runs,
  343 s) passed; ``make handoff`` passed with the view check on 25 files,
  and the top's views were committed at 00f1980.
* Local ``.ci/run`` on 00f1980 passed (``make ci`` 1,978 s, with
  ``CHECK_CORES=6`` beside the builds).
