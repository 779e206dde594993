Top on the signed-off slice
===========================

These builds put the restructured merge (runs/revision2_closure.rst), the
new power grid (runs/top_grid.rst) and the planned clock, link and scan
trees (runs/top_physical.rst) together on the views of the signed-off slice
(runs/slice_closure.rst). Each was built from a clean top folder with the
slice's views in place, to global route first.

The slice's new views shorten its clock tree: the slow view's clock paths
run from 213.5 to 318.6 ps, against 315.3 to 525.1 ps in the views of the
6dad04d pass. The top's balance follows them, and its register leaves line
up at about 718 ps at SS.

First build (``s11a``)
----------------------

Global route ended with no overflow (16.76% used) and setup at -303.6 ps at
SS in ``func``, all of it on the scan inputs of ``u_slice2``:

::

   Startpoint: scan_in[22] (input port clocked by core_clk)
   Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
        1   21.9  182.9  101.5 1218.2 ^ scan_in[22] (in)
        1    8.9   23.2   42.0 1260.1 ^ input481/Y (BUFx12f_ASAP7_75t_L)
        1   74.8   34.8   41.9 1302.1 ^ wire4355/Y (BUFx6f_ASAP7_75t_L)
                1065.1  356.5 1658.6 ^ u_slice2/scan_in[2] (acl_slice)
                              -303.6   slack (VIOLATED)

The slice pin buffer of that input was gone. The tree step's setup repair
had removed it (38 of the 40 slice pin buffers were left after the tree),
so that the last 127 um of wire ended at the slice's pin, whose view sets no
slew limit, and no repair saw the 1,065 ps edge. Hold was met at both
corners (+36.0 ps at SS, +15.0 ps at FF), against -938.8 ps on the stock
tree of lead12.

The top's repairs now skip buffer removal (``SKIP_BUFFER_REMOVAL``), so
that the planned link, pin and scan tree buffers stay where the flow put
them.

Second build (``s11b``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree, setup repair
     - -20.7 ps after repair (26 endpoints before), 4,364 hold buffers
   * - shift hold repair
     - 2,836 hold buffers
   * - global route
     - 0 overflow, 16.17% used
   * - setup after global route's repair, SS
     - -48.1 ps (3 endpoints, TNS -79.9 ps) in ``func``, the same in
       ``func_off``
   * - hold after global route's repair
     - +15.0 ps at FF, +40.5 ps at SS; ``shift`` +10.5 ps at FF

The three misses were ``u_power/state`` into the clock enable stage beside
``u_slice2``'s gate (-48.1 ps, 500 ps of BUFx3 wire repeaters from the
north pocket), ``u_reorder/issue_valid`` into ``u_dispatch/tag_seen``
(-25.4 ps) and ``scan_in[9]`` into ``u_slice0`` (-6.5 ps).

Detailed route stalled. After 15 iterations 58 violations were left, 54 of
them the kit's rectangle-only rule on 36 clock trunk nets, whose rule of
twice the width put wide wires on M4 and M5; the count stayed between 58
and 84 to iteration 20, and the run was stopped. The trunk's rule now keeps
the default width and twice the spacing (flow/clock_ndr.tcl).

Third build (``ndr``)
---------------------

Built from synthesis on 3 threads (the other builds ran on 8), so its
placement is not the second build's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route
     - 0 overflow, 16.70% used
   * - setup after global route's repair, SS
     - -53.0 ps (11 endpoints) in the flow's session
   * - hold after global route's repair
     - met at the 15 ps margin
   * - detailed route
     - 9,973 violations after the first iteration, 0 after the seventh, 36
       minutes on 10 threads (16.7 GB)
   * - extracted, the repair stage's measure (no round)
     - setup -66.1 ps at SS (TNS -735.3 ps), hold +25.0 ps at SS and
       -2.3 ps at FF (1 endpoint); 39 pins over the slew limit at SS and
       25 at FF, led by the command data into the link register
       (``u_beat_link/command_data_seen``, 467 ps)

A first run of detailed route on this build was killed by the kernel when
the machine's memory ran out beside other routing runs; it ran again
unchanged.

The written netlist declared 224 names twice: the shift hold repair names
its buffers and their output nets alike (flow/shift_hold.tcl), and the
scan shift and BIST simulations did not compile. The top's finish now
renames each such net (flow/pre_final_report.tcl).

.. image:: ../doc/images/kantele_acl_6_final.png

The routed top (scripts/layout_picture.tcl on 6_final.odb): the four slices
with the beat link's trunk along the west column's horizontal channel and
up the vertical channel, the north pocket over ``u_slice1`` and the east
band's three SRAMs beside the east column.

Sign-off of the third build
---------------------------

``signoff run signoff/kantele_acl.toml --record`` on build ``ndr``
(a156ce7) ended SIGNOFF FAIL with 25 checks passed, among them routing,
lvs, drc on 200 windows, ir, gatesim (24 of 24), mutants, levels (the
slice's PASS), goals and constrained. Three failed only on configuration
entries, which were corrected and pass in a run of those checks alone
(``--only rebuilt,crossings,faults``): rebuilt compared the committed block
views of 6dad04d, crossings held a shift-mode reset entry that sign-off
never searches, and the scan chain fault expected the cut flop's old chain
number.

.. list-table::
   :header-rows: 1

   * - Item
     - 6dad04d
     - Build ``ndr``
   * - setup, SS, ``func``
     - -129.9 ps, 207 endpoints
     - -66.1 ps, 26 endpoints (-0.724 ns)
   * - hold, FF, ``func``
     - -71.1 ps, 270 endpoints
     - -2.3 ps, 2 endpoints
   * - hold, FF, ``shift``
     - -71.1 ps
     - -20.4 ps, 282 endpoints (ingress D pins)
   * - slew pins, SS
     - 294
     - 39
   * - port skew, ``core_clk``, SS
     - 69.7 ps
     - 42.9 ps
   * - clock pin slew, TT
     - 178.3 ps, 7 pins
     - 114.2 ps, 2 pins
   * - static drop at peak, VDD, VSS, VDD_SLICE
     - 2.71%, 3.39%, passing
     - 1.36%, 1.62%, 1.24%
   * - power at TT, ``test=workload``
     - not compared
     - 147.9 mW (SRAMs an estimate)

The worst setup paths cross the die: the beat link register into
``u_slice3``'s link inputs (-66.1 ps), the BIST controller's start into
``u_slice2`` (-65.1 ps) and the dispatcher's truncate entries into the east
band's packet queues (-62.1 ps). Global route's repair had left them at
-53.0 ps, and extraction took 13 to 18 ps more. The slew pins are the
command data from ``u_regs`` in the north pocket into the link register,
which has no planned path. The repair round after routing, which
converged on the top of 6dad04d (runs/route_repair.rst), was not run on
this build.

The simulations of the final netlists: scan shift passes on all 36 chains
(longest 1,398 flops); ``make bist-sim`` passes its six runs; four-state
passes on the netlists of both levels, while ``make four-state`` fails on
the RTL, which Icarus does not compile since the slice's select copies;
the off-and-on simulation fails in the step bypass while off, where 54 of
the merge's flops (the bypass queue's registered head tag and compare
flags) turn unknown, with no unknown output sample and no mismatched
verdict. Flat timing reads -95.9 ps in ``func`` at SS and -62.1 ps in
``func_off``.

With the 18 rows of signoff/pending, a run of slack, electrical and clocks
alone (``--only slack,electrical,clocks``) ends with all three open: every
failed item stands under its row, and no row is left without a failure.

Not run on this build: the repair round after routing, the power table
(its run was still simulating when this record was written), and ``make
signoff`` as one command from a clean checkout.
