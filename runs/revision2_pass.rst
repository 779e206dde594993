Full pass of revision 2
=======================

The first full pass of revision 2 ran in a fresh clone of the repository
with an empty build folder, and was carried forward through the commits
below as each build met a fault. The slice was built at commit 8b2488b,
synthesis to global route on 6 threads and detailed route on 10. Its
repair after routing stopped (see below), and from commit 16197f3 the
slice stage only measures the routed layout. ``make NUM_CORES=12
SIGNOFF_CORES=12 signoff`` then took the routed slice as it stood, wrote its
views and built the top. The slice's inputs are the same at every later
commit of the list, except the abstract's pin shapes from abee3ad on.

.. list-table::
   :header-rows: 1

   * - Commit
     - Top build
     - Where it ended
   * - 16197f3
     - first
     - global route, pin access on the slice's abstract (DRT-0073)
   * - abee3ad
     - second
     - stopped in the tree's setup repair
   * - aad949b
     - third, register tree step
     - global route, 12 overflowed edges (GRT-0116)
   * - 1c7ae85
     - fourth
     - as the third: the derate set at global route alone did not apply
   * - 76b6cf5
     - fifth
     - legalization after global route's repair (DPL-0036)
   * - c6c1b8e
     - sixth
     - stopped in global route's hold repair, at -737.9 ps
   * - aacc2e0, then 342d62b
     - seventh, slice clock gates delayed in place of the register tree
       step
     - resumed from the tree; stopped in global route's hold
       repair (setup -423.9 ps after the repair, hold -555.9 ps)
   * - fe42d1f to 6ae5cd6
     - eighth, clock gates beside the slices' clock pins, shift lines
     - legalization inside global route's repair_design (DPL-0036), then
       stopped at global route (setup -1,701.5 ps)
   * - 5fda6b9
     - ninth, clock muxes and gates held after the tree
     - crash after the hold repair stopped on a held gate (RSZ-3009)
   * - ceb52f8
     - tenth, clock muxes held after the tree
     - the mux had been cloned and moved before; stopped
   * - 932edf4
     - clock muxes held through the tree step
     - the tree builder stopped on the held mux (ODB-0370)
   * - bb14075, 91259ba from global route on
     - eleventh, the mux held through repair_clock_inverters alone;
       global route repairs setup only; no repair round after routing
     - GDS and a whole sign-off run (FAIL), see below
   * - 368be55, 694a399 from global route on, 01b6a9a after routing
     - twelfth, a buffer on each clock mux's tck input; global route
       repairs setup and hold
     - GDS and a whole sign-off run, see below
   * - 6dad04d, from a clean checkout
     - ``make signoff`` as one command: both levels, the slice with its
       scan-out gates
     - GDS of both levels and every sign-off step, see the last section

The twelfth build is the one that the sections up to `Not run on the
twelfth build`_ report; the last section reports ``make signoff`` from a
clean checkout.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to the tree
     - 8
     - 31,545 cells at synthesis, 10,513 flops; 36,623 placed
   * - Global route
     - 16
     - no overflow (50.23% of the derated resource); with the stage's own
       guides setup +2.8 ps and hold -8.4 ps (runs/slice_routing.rst)
   * - Detailed route
     - 52
     - 11 iterations, 53,248 violations after the first and none after
       the last, 521,070 um of wire
   * - Repair after routing
     - --
     - no round (see below)

The extraction of the routed slice read setup -158.4 ps at the slow corner
and 515 slew, capacitance or fanout violations. The worst path starts at the
element buffer's read row register, whose output now drives 32.2 fF of
routed wire with 419.7 ps of slew:

::

   6   32.2  419.7  202.7   689.7 ^ u_buffer/read_row[23]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
  14   28.2  104.7  238.6   928.3 ^ u_buffer/place4956/Y (BUFx5_ASAP7_75t_R)
                             -158.4   slack (VIOLATED)

The repair after routing (flow/post_route_repair.tcl) changed 241 cells and
487 nets in its first round, and its detailed route stopped on pins of entry
flops that no repair had touched:

::

   [ERROR DRT-1231] Pin u_buffer/g_bank\[1\].g_entry\[19\].stored\[16\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_buffer/g_bank\[3\].g_entry\[10\].stored\[30\]$_DFF_P_/D does not have access point

The stage now takes the wires off every net of a cell that the router
names, and after the first stop off every cell on an unwired net, and routes
again. The third attempt reached the router's fifth iteration (25,437,
10,023, 9,043 and 7,712 violations) and stopped on another such pin, and
the run was stopped there. The slice flow therefore sets no repair round
(``ROUTE_REPAIR_ROUNDS`` = 0), and the stage only extracts and reports.
Why the route of 487 nets met 25,437 violations was not traced.

``signoff run signoff/acl_slice.toml`` ran on the slice on its own, on 3
threads while the top was built, first without the pending rows of
revision 2 (FAIL on slack, clocks and record) and then with ``--record`` and
the rows of commit aacc2e0, which ended OPEN: 23 checks pass, and slack,
clocks and electrical fail only on items that signoff/pending lists. Power
on the workload was 27.7 mW. The first run said:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 508 pins over; worst u_buffer/_24621_/B2 0.5118 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.15843 ns (at least 0), u_buffer/read_row[23]$_SDFFE_PN0P_/QN to u_context/data[46]$_SDFFE_PN0P_/D; 410 of 21354 endpoints miss, by 9.985 ns in all
           fail hold/func/FF: -0.014468 ns (at least 0), u_buffer/g_bank[1].g_entry[10].stored[22]$_DFF_P_/QN to u_buffer/g_bank[1].g_entry[10].stored[19]$_DFF_P_/SI; 5 of 21354 endpoints miss, by 0.0421 ns in all

At the typical and fast corners the worst slew pins are the inputs of the
three leaf buffers of one entry clock (bank 1, entry 14, 0.46 ns at TT),
whose root net took a long route. The run with ``--record`` ended:

::

   SIGNOFF OPEN acl_slice (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The first top build of the pass (commit 16197f3) ended its tree step with
the worst setup path into the slice clock gates, and its hold repair took
10,470 buffers:

::

   [INFO CTS-0036]  inserted 314 delay buffers
   final |      26 |     665 |       87 |      2 |    43 |    +0.0% | -348.374 |  -388640.1 |   -26731.5 |    458 | gen_slice\[1\].u_clk_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 10470 hold buffers.

It then stopped in global route, at pin access:

::

   [ERROR DRT-0073] No access point for u_slice0/link_cmd[0] (acl_slice).
   [ERROR DRT-0073] No access point for u_slice1/link_cmd[0] (acl_slice).

The routed slice's abstract held the pin's own M4 wire as an obstruction
that overlapped the pin (0.06 to 0.529 um from the edge, on the pin's
track), with an M3 obstruction under it, so only 60 nm of the pin stayed
open. Trials ``tv3`` and ``tv4`` had used views of an unrouted slice, which
have no such obstruction. flow/abstract_pins.tcl (commit abee3ad) gives a
wire on a pin's layer and track that overlaps the pin to the pin, which
moved four wires on the pass's slice (``link_data[56]``, ``bist_start``,
``link_cmd[0]``, ``consumed``). Such a wire carries the pin's net, since
the slice's DRC is clean.

The routed slice's Liberty gives its clock tree path as 298 ps shortest and
540 ps longest at the slow corner (327 ps longest in trial v5's views after
its tree). The tree builder had delayed the core register tree by 39
buffers, so the top's registers stood after the slices' own, and the
second build (commit abee3ad) again read -334.8 ps at the slice 1 clock
gate during the tree's setup repair. It was stopped there. The third build
(commit aad949b) pulls the register tree back after the tree
(flow/register_tree_balance.tcl):

::

   Register tree: top registers 1565.4 ps, slice registers 1360.1 ps (clock pins 940.8 ps and 419.3 ps inside), 205.3 ps late
   Register tree: 8 of 39 delay buffers taken off (23.6 ps each)

After the tree's repairs the third build stood at setup -183.1 ps (at
``u_slice2/scan_in[0]``, 369 endpoints, -31.0 ns) and functional hold
-117.5 ps, where the hold repair stopped after 13 buffers:

::

   final |      22 |    1051 |      124 |      5 |    82 |    +0.0% | -183.076 |  -393334.2 |   -31013.0 |    369 | u_slice2/scan_in[0]
   final |       0 |      13 |            0 |    +0.9% | -117.475 | -3569.430 | u_ingress/skid_fields[9]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The step moves only the ungated registers. The top's own clock gates hang
on the tree builder's macro tree with the slices' gates (CTS-0011 lists 71
macro sinks), so the gated registers, here the ingress skid buffer's behind
``u_ingress/skid_clk``, keep their arrival, and the paths into them from
ungated registers lose the 189 ps that the step takes off. This follows
from the tree's structure, and the two arrivals were not measured. Trial
``tv6`` (the step on the first build's placement) stopped its hold repair
at the same register, at -147.6 ps.
Shift hold ended at -227.5 ps at ``u_verdict_reset/u_stage2/RESETN``.

Global route on the routed slice's abstract then ended with 12 overflowed
edges, all in the 5 um gap between the keep-out and ``u_slice2``, where the
beat link's nets run east to the east column:

::

   Total          5712303       1034826           18.12%             2 /  3 / 12
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

The abstract of a routed slice closes most of M2 to M6 over the slices (the
resource fell from 9,534,339 in trial ``tv4`` to 5,712,303), so the
channels and pockets carry every horizontal crossing. Commit 1c7ae85
derates the top's layers by 20% (flow/top_fastroute.tcl), as the slice's,
and the build went on from global route.

Global route at the 20% derate ended without overflow (6,016,143 of
resource, 17.14% used). The legalization after the route's repair then
stopped on 25 long-wire buffers that the repair had put along routes over
the slices, more than the default 27 um from a free site (DPL-0036), and the
top's global route now lets that legalization move a cell 120 um (commit
c6c1b8e, flow/top_pre_global_route.tcl). With it, the setup repair after
global route ended at -637.5 ps (``u_dispatch/consumed[2]``, 1,580
endpoints, -334.4 ns), and the hold repair began at -737.9 ps at
``u_slice2/scan_in[6]``:

::

   final |    1417 |    1055 |       82 |      0 |    32 |    -0.1% | -637.499 |  -492785.5 |  -334384.1 |   1580 | u_dispatch/consumed\[2\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1873 endpoints with hold violations.
          20 |       0 |      36 |            0 |    +0.0% | -737.916 | -431249.594 | u_slice2/scan_in[6]

Trial ``tv7`` took the pass's placement (commit abee3ad) and, in place of
the register tree step, put a line of the tree's buffers ahead of each slice
clock gate (flow/slice_clock_delay.tcl, which the top's configuration does
not enable):

::

   Slice clock delay: top registers 1565.4 ps, slice registers 1360.1 ps, 205.3 ps late, 8 buffers ahead of each slice clock gate

.. list-table::
   :header-rows: 1

   * - Figure, tree step's setup repair
     - Pass, register tree step
     - Trial ``tv7``, slice gate delay
   * - Before the repair
     - -455.9 ps, 564 endpoints, -72.6 ns (first build, no step)
     - -439.8 ps, 322 endpoints, -55.9 ns
   * - During the repair
     - -183.1 ps, 369 endpoints, -31.0 ns at its end
     - -164.2 ps, 322 endpoints, -15.1 ns at iteration 920
   * - Hold after the tree
     - -117.5 ps, the repair stopped after 13 buffers
     - not reached

Trial ``tv7`` ran on 3 threads beside the pass and was stopped in the tree's
setup repair, so its hold, global route and routing were not seen. Its
worst path was still the enable of slice 1's clock gate.

The sixth build was stopped there, and the seventh (commit aacc2e0, whose
top configuration delays each slice clock gate by 8 buffers as in trial
``tv7``, and no longer pulls the register tree) started again from the
tree. Its setup repair after the tree ended at -164.3 ps at the enable of
slice 1's clock gate, with 211 endpoints and -8.1 ns, against -183.1 ps, 369
endpoints and -31.0 ns with the register tree step:

::

   Slice clock delay: top registers 1565.4 ps, slice registers 1360.1 ps, 205.3 ps late, 8 buffers ahead of each slice clock gate
   final |      11 |     740 |       39 |      2 |    17 |    +0.0% | -164.275 |    -6546.6 |    -8147.5 |    211 | gen_slice\[1\].u_clk_gate/u_icg/ENA
   [INFO RSZ-0046] Found 3371 endpoints with hold violations.

Its hold repair after the tree ended at -33.5 ps, at ``u_slice1/scan_in[0]``,
after 7,784 buffers, and the shift-mode hold repair began at -801.6 ps at
the cfg port's crossing registers, where the session ended the run:

::

       final |       0 |    7784 |            0 |    +1.1% | -33.507 | -215.077 | u_slice1/scan_in[0]
       [WARNING RSZ-0064] Unable to repair all hold checks within margin.
           0 |       0 |       0 |            0 |    +0.0% | -801.588 | -59124.715 | u_cfg_port/reg_wdata[31]$_SDFFE_PN0P_/D

The next session resumed the seventh build from its tree (commit
342d62b). Its shift-mode hold repair ended at -245.1 ps after 5,951 cells,
and global route ended without overflow, but the setup repair after global
route began at -1,070.6 ps at the cfg port's crossing registers
(``u_cfg_port/reg_addr``, ``reg_wdata``) and ``u_slice1/link_data[132]``.
In shift, tck reaches every register through the clock muxes, and the tree
builder had put 39 buffers ahead of the core register tree for the slices'
insertion delay, so the cfg port's registers stood about 586 ps ahead of
the core registers that read them (fast corner, the tree's database):

::

   -519.3 x16    u_cfg_port/port_addr[*]$_SDFF_PN0_/QN u_cfg_port/reg_addr[*]$_SDFFE_PN0P_/D
   -517.9 x32    u_cfg_port/port_wdata[*]$_SDFF_PN0_/QN u_cfg_port/reg_wdata[*]$_SDFFE_PN0P_/D
   -506.3 x1     u_tdr/bist_start_toggle$_SDFF_PN0_/QN u_bist_ctrl/u_start_sync/stage1$_SDFF_PN0_/D

The shift repair's delay cells, sized at the fast corner, then took those
crossings past their functional bound of 960 ps at the slow corner, which
the functional guard (paths within 700 ps of a miss) did not cover, since
the crossings had more slack than that after the tree. Commit 28c5572 and
its two corrections (flow/shift_lines.tcl) lengthen the tck and cfg delay
lines before the shift repair until each line's registers stand at the mean
arrival of the registers under the core clock mux:

::

   Shift lines: core registers 2077, mean 1655.0 ps at slow
   Shift lines: tck_regs, 30 buffers of 22.6 ps, 48 registers at a mean of 791.5 ps, 863.5 ps ahead of the core: 38 buffers added
   Shift lines: cfg_clock, 23 buffers of 22.6 ps, 92 registers at a mean of 891.1 ps, 763.9 ps ahead of the core: 33 buffers added

Shift hold then began at -261.0 ps (TNS -18.0 ns, against -801.6 ps and
-59.1 ns) and ended at -245.0 ps (TNS -1.1 ns) after 3,610 cells, at the
verdict reset synchronizer's removal check as before. Global route again
ended without overflow (663,539 um), but its setup repair went from
-758.9 ps (1,222 endpoints) to -423.9 ps (1,185 endpoints, TNS -223.3 ns),
and its hold repair began at -555.9 ps at ``u_slice2/scan_in[1]`` with
1,849 endpoints and gained about 5 ns of TNS in ten minutes; the build was
stopped there. A global route of the seventh build's tree in a session of
its own (fast corner, global route's parasitics) showed the causes:

- Each slice clock gate stood in the clamp strip on the slice's east edge,
  while the slice's ``core_clk`` pin lies on its west edge, so the gated
  clock crossed the slice: 353.8 ps from the gate's output to
  ``u_slice0/core_clk`` and 186.0 ps to ``u_slice1/core_clk``.
- Long register tree nets in the channels weave between M4 and M5: the
  net from ``clkbuf_4_6__f_clk_regs`` to its wire buffer runs 108 um along
  the west column's channel with 91 fF, and the two stages took 446.5 ps at
  the fast corner, where the placement estimate on M5 gives far less.
- The beat link's nets reach the slices with up to 653 ps of slew after the
  tree (``u_slice1/link_data[132]``), since the slice's views carry no slew
  limit on their pins.

Routing the clock on M6 and M7 alone, in the same session, took the
setup TNS from -330.8 ns to -144.7 ns but left the worst setup at
-979.8 ps (from -1,032.6) and made the worst hold -480.0 ps (from -402.9),
so the flow keeps the clock on M4 to M7. The eighth build (commit c973467)
puts each slice's clock gate and enable register in a 3 x 8 um box beside
the slice's clock pin, cut out of the west band for the west column, and
holds every pin to the kit's 320 ps slew limit from global route on. Its
tree step took 27 minutes:

::

   Slice clock delay: top registers 1394.5 ps, slice registers 1265.8 ps, 128.7 ps late, 5 buffers ahead of each slice clock gate
       final |      19 |     778 |       83 |      6 |    32 |    +0.0% |  -82.674 |  -343165.9 |    -2308.7 |     79 | u_slice2/scan_in[2]
       final |       0 |     103 |            0 |    +0.7% | -72.109 | -3868.611 | u_reorder/u_array/u_ram/wdata_in[20]
   Shift lines: tck_regs, 30 buffers of 22.5 ps, 48 registers at a mean of 1202.1 ps, 192.7 ps ahead of the core: 8 buffers added
   Shift lines: cfg_clock, 23 buffers of 22.5 ps, 92 registers at a mean of 1422.4 ps, -27.6 ps ahead of the core: 0 buffers added

With the slew limit on the slice's pins (commit c973467), global route's
repair_design buffered the long nets over the slices, and the legalization
that repair_design runs itself, which keeps the default displacement of
27 um, stopped on 17 of those buffers (DPL-0036). Commit 6ae5cd6 leaves the
limit unset. The build then passed global route without overflow (623,258
um), but its setup repair began at -1,701.5 ps (2,000 endpoints) at a
packet queue's clock gate enable and its hold repair at -1,072.8 ps, and it
was stopped. A global route of its tree in a session of its own showed the
core registers' clock latency at the slow corner spread from 1,137 to
1,391 ps with the placement estimate and from 1,227 to 2,545 ps with global
route's parasitics. The repair after the tree had cloned the core clock
mux into the east band and moved the mux from the north pocket, where
placement had put it (230.0, 244.1 um), into the west column's channel
(106.7, 139.3 um), 150 um from the tree's root buffer; that root net,
driven by the mux's AO22x2, took 1,287 ps:

::

   109.3  766.2  170.1  300.4 ^ u_core_clk_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
     9.5  138.6 1286.9 1587.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)

The ninth build (commit 5fda6b9) holds the clock muxes and gates from the
repairs after the tree. Its hold repair then stopped on a net into a
clock gate's enable (RSZ-3009), and the clearing of the clock nets' rules
after it crashed (signal 11 in ``dbNet::setNonDefaultRule``, in the
repair's open journal). The tenth build (commit ceb52f8) holds only the
clock muxes.

The clone was not made by the repairs. Held through
``repair_clock_inverters`` alone (commit bb14075), the mux was still cloned
(``clonenet_1_clk``, 65 sinks) before the tree builder listed its nets, in
the tree step itself, and held through the whole step it stopped the tree
builder (ODB-0370 on the mux's tck input, commit 932edf4). What clones it
was not found. The eleventh build (commit 91259ba) therefore keeps the
eighth's tree, with the clone and the moved mux, and routes it as it
stands: global route's repair fixes setup only, and no repair round runs
after routing.

.. list-table:: Eleventh build
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Placement (eighth build's)
     - 6
     - setup at the slow corner with ideal clocks -254.2 ps, TNS -21.5 ns
       (``make top-timing``); slice placed -20.7 ps
   * - Tree and its repairs
     - 21
     - setup -82.7 ps (79 endpoints, -2.3 ns), hold -72.1 ps at the
       reorder buffer's register file, placement estimate
   * - Shift lines and shift hold
     - 8
     - tck line +8 buffers, cfg line +0; shift hold -221.8 ps after 3,541
       cells
   * - Global route and setup repair
     - 15
     - no overflow (16.40% of the derated resource); setup -1,701.5 ps
       before the repair and -1,618.5 ps after (2,000 endpoints)
   * - Detailed route
     - 46
     - 64 iterations on 12 threads: 8,094 violations after the first,
       1,168 after the second, 5 from the seventeenth and 3 at the end,
       all shorts on M5 between top nets (``net2624``,
       ``link_len[2]``) and ``u_slice2``'s obstruction, 2 to 4 um inside
       its west edge; not converged
   * - Extraction after routing (no repair round)
     - 3
     - setup -1,012.4 ps (TNS -787.2 ns), hold -737.8 ps (TNS
       -927.0 ns), 305 slew, capacitance or fanout violations

Sign-off of the eleventh build
------------------------------

``make bump-sources`` wrote the bump feed points of the routed layout (the
table changed, and the new one is committed), and ``signoff run
signoff/kantele_acl.toml -j 12 --record`` then ran on the routed top, with
the top's rows of revision 1 taken out of signoff/pending. It took 21
minutes and ended:

::

   SIGNOFF FAIL kantele_acl (not signed off): 21 passed; failed: routing, ir, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

drc passed (3 of 3 items, on 200 of the die's 1,000 windows), mutants
passed (2 of 2; survivors 9, 17 and 26 as in runs/mutants.rst) and goals
passed (5 of 5). levels failed because the slice's sign-off run of the
pass had written its report to another folder than build/signoff/acl_slice,
which the check reads. The other checks:

::

   PASS  placement, size, structure, design, equiv, parasitics, corners,
         crossings, grid, bench, rtl, macros, coverage, exceptions,
         constrained, sdc, power, gatesim (24 of 24)
   FAIL  electrical   1 of 19 items passed
           fail slew/func/SS: 304 pins over; worst clkbuf_0_clk/A 1.772 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_core_clk_mux/u_mux/Y 108.7 fF (at most 92.16)
   FAIL  slack        39 of 66 items passed
           fail setup/func/SS: -0.99897 ns, u_slice0/vrd_valid to gen_slice[0].u_queue/gen_entry[7].u_verdict_gate/u_icg/ENA; 1985 of 9532 endpoints miss, by 770.2 ns in all
           fail hold/func/SS: -0.86002 ns, in_tdata[391] to u_ingress/skid_fields[7]$_DFF_P_/D; 2064 of 9524 endpoints miss, by 901 ns in all
           fail hold/func/FF: -0.70851 ns; 2294 of 9524 endpoints miss, by 914.4 ns in all
   FAIL  clocks       15 of 27 items passed
           fail port_skew/func/SS/core_clk: 0.7261 ns (at most 0.048); 736 of 739 port registers over
   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 33178 nets open: slice_return[355] (u_slice3/consumed on M4 at 354.402 24.540 um does not reach gen_slice[3].u_clamp/gen_bit[88].u_and/A)
   FAIL  routing      4 of 5 items passed
           fail rules/Short/M5: 3
   FAIL  ir           1 of 3 items passed
           fail drop/VSS: 2.8434 % (at most 2.1), 19.9 mV at u_reorder/u_array/u_ram (364.624, 103.008)
           fail drop/VDD: 4.3931 % (at most 2.1), 30.8 mV at clkbuf_1_0_1_clk (296.838, 100.71)

The rates and the latency on the netlists are those of the gatesim check,
whose 24 runs passed on the routed top's netlist.

Twelfth build: the clone of the core clock mux
----------------------------------------------

The clone comes from the tree builder itself (a ``cloneClockGaters`` step
is named in the OpenROAD binary), and it is made only while tck reaches
the core clock mux's B1 input without a buffer. Runs of
``clock_tree_synthesis`` alone on the eleventh build's placement (scratch
sessions on 4 threads, about 6 s of tree building each) showed it:

.. list-table::
   :header-rows: 1

   * - Before the tree
     - Clone
     - Core clock mux after the tree
   * - nothing (as built)
     - ``clone_1_u_core_clk_mux/u_mux`` at (386.9, 116.4) um, 65 sinks
     - moved from (230.0, 244.1) to (106.7, 127.9) um; its output net
       148.0 um long
   * - mux held (dont_touch)
     - made
     - the tree builder stopped on the held mux (ODB-0370 on B1)
   * - BUFx12 (the tree's own buffer) after the mux
     - none
     - the tree builder skipped the core clock, whose net already had a
       clock buffer (CTS-0105)
   * - BUFx4 on the mux's tck input
     - none
     - at (199.3, 129.3) um, next to the root buffer; output net 48.7 um
   * - the same, mux held
     - none
     - as above

flow/pre_cts.tcl (commit 368be55) now puts a BUFx4 ahead of each clock
mux's tck input (``CLOCK_MUX_TCK_BUFFER``), and the hold of the muxes
through ``repair_clock_inverters`` is gone. Global route's repair fixes
hold again (commit 694a399). The twelfth build took the eighth build's
placement and ran the tree step at commit 368be55 and global route on at
694a399. One repair round after routing (commit 60c5027) took hold from
-103.4 to -107.9 ps (TNS -10.6 to -2.0 ns) and the slew pins from 304 to
58, but setup from -131.3 to -145.6 ps, and its route of 4,115 changed
nets stopped at DRT-1231 after 40 minutes; the second attempt, with 5,798
more nets, ended with 341 violations against 3 before the round. The
round was dropped (commit 01b6a9a), and the build was finished from its
detailed route without it, with ``ROUTE_REPAIR_ROUNDS=0`` on make's
command line, which that commit sets. This is the build that the
sections below report.

.. list-table:: Eleventh and twelfth builds
   :header-rows: 1

   * - Stage
     - Eleventh
     - Twelfth
   * - Tree and its repairs (placement estimate)
     - setup -82.7 ps (79 endpoints), hold -72.1 ps
     - setup -65.9 ps (39 endpoints), hold -92.1 ps (TNS -2.99 ns) at
       the reorder buffer's register file
   * - Shift lines and shift hold
     - lines +8 and +0; -221.8 ps after 3,541 cells
     - lines +28 and +23; -190.4 ps (TNS -0.66 ns) after 3,162 cells,
       at the verdict reset's removal as before
   * - Global route
     - no overflow (16.40%); setup -1,701.5 ps before the repair,
       -1,618.5 ps after, hold not repaired
     - no overflow (15.97%); setup -121.7 ps before the repair, -77.8 ps
       after (TNS -7.5 ns), hold -105.3 ps (TNS -2.65 ns), 32 minutes
   * - Detailed route, 12 threads
     - 46 minutes, 8,094 violations after the first iteration, 3 M5
       shorts at ``u_slice2``'s west edge after the 64th
     - 57 minutes, 8,010 after the first, 3 M5 shorts at ``u_slice2``'s
       west edge (``link_data[38]`` twice, ``link_data[91]``) after the
       64th
   * - Extraction after routing
     - setup -1,012.4 ps, hold -737.8 ps, 305 electrical
     - setup -131.3 ps (TNS -10.4 ns), hold -103.4 ps (TNS -10.6 ns),
       304 electrical (the beat link's nets, up to 480 ps of slew)

The hold of -103.4 ps at the reorder buffer's register file comes from
the flow's session with both corners loaded. Its write clock hangs on
register tree leaf 170, which the tree reaches through two BUFx24 wire
buffers from a tap near the die's centre (380.9 ps of slew at the second
one's input at the tree step), so it is clocked about 300 ps after the
packet queues that write it, and setup on the same pins is short too
(-31.0 ps at the tree step). The tree's level-four taps of the east
band's leaves stand at about (190, 180) um, beside the die's centre. A
trial that gave the west and east bands' registers a root buffer of their
own before the tree changed the core registers' latency span only from
580-1,341 to 560-1,306 ps at the tree step and was not built.

Sign-off of the twelfth build
-----------------------------

``make bump-sources`` left the bump table as committed, and ``signoff run
signoff/kantele_acl.toml -j 4 --record`` ran on the routed top with the
eleventh build's rows in signoff/pending. It took 69 minutes (drc alone
68, on 200 windows) and ended:

::

   SIGNOFF FAIL kantele_acl (not signed off): 21 passed; failed: slack, clocks, electrical; open: routing, ir, lvs, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

slack, clocks and electrical failed as well on the eleventh build's rows
that nothing fails under any more (capacitance, setup at TT and FF, output
hold at SS and TT, tck port skew in shift). signoff/pending now holds the
run's 40 failed items in place of the eleventh build's 62, generated from
its report.json. The items:

.. list-table::
   :header-rows: 1

   * - Item
     - Eleventh build
     - Twelfth build
   * - setup, func, SS
     - -999.0 ps, 1,985 endpoints, -770.2 ns
     - -131.3 ps, 225 endpoints, -12.74 ns (``gen_slice[0].u_queue``'s
       head select to ``u_reorder/written[13]``)
   * - hold, func, SS
     - -860.0 ps, 2,064 endpoints
     - -22.1 ps, 5 endpoints (packet queue scan inputs)
   * - hold, func, FF
     - -708.5 ps, 2,294 endpoints
     - -103.4 ps, 421 endpoints, -10.04 ns (``u_reorder/u_array/u_ram``'s
       waddr_in and wdata_in)
   * - output hold, func, SS and FF
     - -412.0 ps at SS, -330.6 ps at FF, 157 of 194 endpoints
     - passes at SS; -7.1 ps at FF, 26 of 194 endpoints
   * - removal, shift, SS
     - -141.0 ps at ``u_verdict_reset/u_stage2/RESETN``
     - -144.1 ps at the same pin
   * - port skew, core_clk, func, SS
     - 726.1 ps
     - 70.6 ps (``u_action/out_data[47]``), 158 of 739 port registers
   * - clock slew, TT
     - 94.7 ps at ``u_beat_link/command_table_seen[2]``
     - 94.5 ps at the same pin
   * - slew, func, SS
     - 304 pins, 1.772 ns at ``clkbuf_0_clk/A``
     - 301 pins, 0.480 ns at ``u_beat_link/command_data_seen[52]/D``
   * - capacitance
     - 108.7 fF at the core clock mux
     - passes
   * - static drop, VDD and VSS
     - 4.39% and 2.84%
     - 2.76% and 3.40% (VDD_SLICE passes)
   * - LVS opens
     - ``slice_return[355]`` at ``u_slice3/consumed``
     - the same net
   * - routing
     - 3 M5 shorts at ``u_slice2``'s west edge
     - 3 M5 shorts there (``link_data[38]``, ``link_data[91]``)
   * - levels
     - the slice's report in another folder
     - the slice's own run is OPEN

Sign-off times the slices by their Liberty views, and flat timing of both
levels (``make report-flat-timing``, sign-off's netlists and parasitics,
4 threads) reads more:

::

   func   slow     setup   -224.3 ps   1352
   func   slow     hold     -22.1 ps      5
   func_off slow   setup   -131.3 ps    238
   shift  slow     hold    -128.7 ps      7

The worst flat setup path runs from ``u_beat_link/link_data[108]`` to
``u_slice3``'s input register ``beat_data[108]``, on the beat link's nets
whose slew reaches 480 ps, and the worst shift hold path from
``core_rst_n`` to ``u_ingress_reset/u_stage1``. The other reports
(``make report-utilization report-vt report-clocks report-ir``) gave the
free area used as 54.9% in the slice and 13.4% in the top (limit 70%), no
SLVT cells in either, a core register latency from 1,031.8 to 1,329.0 ps
at the slow corner in func, with the worst clock slew 410.8 ps at the wire
buffer ``wire3354``, and static drop at 1.25 times peak of 3.445% on VDD
and 4.465% on VSS against 3% (VDD_SLICE 2.830%, with the slice's share).
The clock report fails on its skew bars in func at both levels, and the IR
report fails on VDD and VSS.

Simulations of the routed netlists
----------------------------------

On the twelfth build and the routed slice:

::

   PASS scan shift: 36 chains, longest 1315 flops                       (make scan-sim, 1,679 s)
   netlist: PASS four-state: 1000 samples, every control output known after reset   (top, 72 s)
   netlist: FAIL four-state: 600 of 600 samples had an unknown control output      (slice)
   PASS off-on: 156 verdicts match the model (55 bypass), no unknown at the outputs or in 4041 watched top flops

The four-state simulation fails on the slice's routed netlist, where
``scan_out`` stays unknown after reset in every sample. The chains' last
flops have no reset, and no gate stands between them and the slice's
port, whereas on the slice's RTL every control output is known. The slice
has no ``scan_mode`` input, so the fix is a gate on each chain's end under
``scan_en`` in the slice's scan stitching, which needs a new slice build
and was not made. The miss stays listed. The eleventh build's netlists
gave the same results for the top's four-state and off-and-on runs.

The slice's sign-off run was repeated into build/signoff/acl_slice, where
the top's levels check reads it, on the same routed slice: ``SIGNOFF OPEN
acl_slice (not signed off): 23 passed; open: slack, clocks, electrical``,
with the same figures as before.

Not run on the twelfth build
----------------------------

On the twelfth build, ``make signoff`` had not run as one command from a
clean checkout on revision 2: the pass was carried forward build by build in one clone, and
the twelfth build was finished in a second clone from the first one's
detailed route. With the twelfth build's rows in signoff/pending, a run of
the failed checks alone (``signoff run signoff/kantele_acl.toml -j 6 --only
slack,clocks,electrical,routing,ir,lvs,levels`` into an output folder of
its own, 15 minutes) ended with every one of them open and no row left
without a failure:

::

   SIGNOFF PARTIAL kantele_acl (not signed off): 0 passed; open: routing, ir, lvs, slack, clocks, electrical, levels

A whole sign-off run with the rows has not been made.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=4`` ran as
one command in a fresh clone of commit 6dad04d with an empty build folder,
from 03:05 to 07:59 (UTC, by the machine's clock), 294 minutes. The RTL is that of 333ae09.
Against the twelfth build, the commit adds the slice's scan-out gates
(each chain leaves through an AND gate with ``scan_en``, so that
``scan_out`` is 0 in functional mode) and runs the steps after the builds
side by side: the slice's sign-off while the top is built, the simulations
of the placed netlists beside the top's sign-off, and the off-and-on
simulation and the reports after it, each with its log and exit code in
build/signoff/steps. The flow is the twelfth build's in every other file.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 31,545 cells
     - 1.3 min
   * - placement, ideal clocks, SS (``make slice-timing``)
     - func -20.8 ps (TNS -20.8 ps, ``u_context/consumed`` to the
       ``consumed`` port); shift +4,553.5 ps
     - 2.6 min (global placement)
   * - scan stitching
     - 8 chains, 1,308 to 1,315 flops, each through its scan-out gate
       (``make check-floorplan-slice`` passes on the placed slice)
     -
   * - global route
     - 0 overflowed edges, 50.04% used; setup -81.2 ps at the flow's
       report
     - 22.1 min
   * - detailed route
     - 50,654 violations after the first iteration, 0 after the 13th
     - 61.3 min on 12 threads
   * - repair after routing
     - no round (``ROUTE_REPAIR_ROUNDS = 0``); extracted setup -115.9 ps,
       339 electrical violations
     -

Sign-off (``signoff run signoff/acl_slice.toml -j 4 --record``, 36 minutes,
beside the top's tree and global route):

::

   SIGNOFF FAIL acl_slice (not signed off): 23 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Clocks failed only on the three pending rows of the earlier slice (port
skew in func at SS, clock slew at TT in func and shift), under which
nothing fails any more: the slice's clock items now pass. Setup is -115.9
ps at SS (278 of 21,354 endpoints, -8.689 ns; the element buffer's read
row into ``u_context``), hold -5.6 ps at FF (27 endpoints, ``scan_in[0]``
into its chain's first flop), slew 339 pins at SS (0.494 ns, the element
buffer's select nets); power 27.6 mW on the workload. Against the earlier
slice (-158.4 ps, 410 endpoints; -14.5 ps; 508 pins) every figure is
better. That slice was built on 6 threads to global route and 10 in
detailed route and without the scan-out gates; this run does not
separate the two differences. signoff/pending now holds the slice's rows of this run without the
three stale ones.

Top
~~~

The top was built on the slice's routed views from 04:44 to 06:48.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 17,017 cells (sign-off's count; the flow's synthesis report
       counts 17,024)
     - 0.6 min
   * - placement, ideal clocks, SS (``make top-timing``)
     - func -325.4 ps (TNS -29.98 ns), func_off -325.4 ps (TNS -26.97 ns),
       both from ``gen_slice[3].u_queue``'s head select to
       ``u_reorder/written[13]``; shift +1,334.8 ps
     - 1.4 min (global placement)
   * - tree and its repairs
     - setup -115.3 ps (170 endpoints, -4.49 ns at the endpoints; the
       verdict gate enable of a packet queue entry), hold -97.7 ps (TNS
       -5.52 ns) after 9 hold buffers, the reorder buffer's register file
       inputs; the core clock mux in one copy
     - 25.6 min
   * - shift hold (flow/shift_lines.tcl, flow/shift_hold.tcl)
     - -658.8 ps before, -207.6 ps with the delay lines lengthened, -207.5
       ps (TNS -0.66 ns) after 3,492 cells
     - 5 min
   * - global route
     - 0 overflowed edges at the 20% derate, 16.26% used; 297 slew
       violations found and 82 buffers inserted in 251 nets; setup -86.0
       ps (-9.42 ns at the endpoints) and hold -63.9 ps (TNS -2.87 ns)
       after the repair
     - 39.7 min
   * - detailed route
     - 6,697 violations after the first iteration, 0 after the fifth (the
       twelfth build left 3 M5 shorts after 64)
     - 40.6 min on 12 threads
   * - repair after routing
     - no round; extracted setup -129.9 ps (TNS -9.62 ns), hold -71.1 ps
       (TNS -4.62 ns) with both corners in one session, 294 electrical
       violations
     - 2 min

``make bump-sources`` left the bump table as committed. Sign-off
(``signoff run signoff/kantele_acl.toml -j 8 --record``, 42 minutes, drc
on 200 windows the longest at 2,497 s):

::

   SIGNOFF FAIL kantele_acl (not signed off): 20 passed; failed: routing, lvs, slack, constrained; open: ir, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Routing and lvs failed only on their pending rows, under which nothing
fails any more, and slack also on the three rows of output hold. The
items against the twelfth build:

.. list-table::
   :header-rows: 1

   * - Item
     - Twelfth build
     - ``make signoff`` at 6dad04d
   * - setup, func, SS
     - -131.3 ps, 225 endpoints, -12.74 ns
     - -129.9 ps, 207 endpoints, -8.558 ns (``gen_slice[2].u_queue``'s
       head select to ``u_reorder/written[15]``)
   * - hold, func, SS
     - -22.1 ps, 5 endpoints
     - -13.9 ps, 5 endpoints (scan inputs of ``u_regs``' read data
       registers)
   * - hold, func, FF
     - -103.4 ps, 421 endpoints, -10.04 ns
     - -71.1 ps, 270 endpoints, -4.779 ns (``u_reorder/u_array/u_ram``'s
       wdata_in)
   * - output hold, func, FF
     - -7.1 ps, 26 of 194 endpoints
     - passes
   * - removal, shift, SS
     - -144.1 ps at ``u_verdict_reset/u_stage2/RESETN``
     - -229.2 ps at the same pin
   * - hold, shift, SS
     - -57.4 ps, 6 endpoints
     - -31.9 ps, 15 endpoints (``u_table_seq`` into the TDR's fail
       registers)
   * - port skew, core_clk, func, SS
     - 70.6 ps, 158 of 739 port registers (``u_action``)
     - 69.7 ps, 3 of 739 (``u_verdict_reset/u_stage2``)
   * - clock slew, TT
     - 94.5 ps at ``u_beat_link/command_table_seen[2]``, 5 pins
     - 178.3 ps at ``gen_slice[3].u_queue/done[7]``, 7 pins
   * - slew, func, SS
     - 301 pins, 0.480 ns (the beat link)
     - 294 pins, 0.650 ns at ``scan_enable_spine1_6/A``, then the beat
       link (0.475 ns)
   * - static drop, VDD and VSS
     - 2.76% and 3.40%
     - 2.71% and 3.39% (VDD_SLICE passes)
   * - LVS opens
     - ``slice_return[355]`` at ``u_slice3/consumed``
     - none
   * - routing
     - 3 M5 shorts at ``u_slice2``'s west edge
     - none
   * - unconstrained endpoints, shift
     - none
     - 32: the scan outputs that carry the slices' chains
   * - levels
     - the slice's run OPEN
     - the slice's run FAIL (stale rows)

The 32 unconstrained endpoints come from the new scan-out gates: the
slice's views were written with the slice's functional SDC, which holds
``scan_en`` low, so each gate held ``scan_out`` at 0 and the views had no
arc to ``scan_out`` (the earlier slice's view had one from ``core_clk``).
Commit 2499de1 writes the views with ``scan_en`` free; views rewritten in a
scratch folder from this run's routed slice gained a combinational arc
from ``scan_en`` and a clock arc at each of the 8 ``scan_out`` pins and
``scan_en``'s setup and hold, and kept every other arc as it was. With
those views, a run of the check alone on this run's routed top
(``signoff run signoff/kantele_acl.toml -D slice_build=<scratch views>
--only constrained -j 4`` into an output folder of its own, 12 minutes)
passed, with 26,958 timed endpoints against 26,926:

::

   PASS  constrained  26 of 26 items passed, 737 s

The top itself was built on the earlier views, whose arcs differ only at
those pins; no whole sign-off run has used the new views.

Why the LVS open and the shorts went: the top's route differs from the
twelfth build's. The open was traced on the twelfth build: the slice's
abstract gave ``consumed`` the whole obstruction from 155.142 to 156.156
um on its M4 track, the net's own M4 in the routed slice runs from 155.616
um, and the top's via to the pin stood at 155.262 um (slice coordinates),
where the slice has no metal. The abstract of this run has the same
obstruction, and the top's via now stands at 155.694 um, on the net's
metal. Commit 369d464 gives
a pin only the part of such an obstruction that its own net covers;
written from this run's routed slice, the abstract gives ``consumed``
155.616 to 156.156 um and keeps the rest as obstruction. No top has been
built on it.

signoff/pending now holds the top's 36 failed items of this run (from its
report.json) and the slice's 9, without the stale rows.

Simulations and reports
~~~~~~~~~~~~~~~~~~~~~~~

Beside the top's sign-off, on the routed databases of both levels:

::

   PASS scan shift: 8 chains, longest 1315 flops                        (slice, 403 s)
   PASS scan shift: 36 chains, longest 1315 flops                       (top with four slices, 1,822 s)
   PASS four-state: acl_slice on the rtl and the netlist                (600 samples each)
   PASS four-state: kantele_acl on the rtl and the netlist              (1,000 samples each)

The slice's four-state simulation, which failed on the twelfth build's
slice with ``scan_out`` unknown after reset, now passes on its netlist:
every chain ends in its scan-out gate, and ``scan_en`` is 0 there. Chain 7
of each slice, with 1,308 flops, does not invert; the others, with 1,315,
do.

After the top's sign-off, on sign-off's final netlists and parasitics:

::

   PASS off-on: 156 verdicts match the model (55 bypass), no unknown at the outputs or in 4041 watched top flops

   func     slow   setup   -295.4 ps   1345      (flat timing, make report-flat-timing)
   func     slow   hold     -13.9 ps      5
   func     fast   setup    +45.3 ps      0
   func     fast   hold     -71.0 ps    265
   func_off slow   setup   -129.9 ps    176
   func_off slow   hold     -13.9 ps      5
   func_off fast   setup    +62.5 ps      0
   func_off fast   hold     -71.0 ps    231
   shift    slow   setup  +1283.1 ps      0
   shift    slow   hold    -207.0 ps     19
   shift    fast   setup  +1528.2 ps      0
   shift    fast   hold    -145.6 ps     38

The worst flat setup path runs from ``u_beat_link/link_data[31]`` to
``u_slice3``'s input register ``beat_data[31]``, the beat link's class of
the twelfth build (-224.3 ps there), and the worst shift hold from
``core_rst_n`` to ``u_ingress_reset/u_stage1``. Utilization of the free
area is 54.6% in the slice and 13.4% in the top (limit 70%), neither level
has an SLVT cell, and the clock report gives the top's core registers a
latency of 1,022.3 to 1,272.1 ps at the slow corner in func (skew 249.8 ps
against the bar of 48, worst clock slew 323.7 ps at the wire buffer
``wire3147``) and the slice's 450.4 to 593.7 ps (worst 449.8 ps at the
clock port's first buffer). Static drop at 1.25 times peak is 3.382% on
VDD and 4.449% on VSS against 3% (VDD_SLICE 2.874% with the slice's
share). The flat timing, clock and IR reports fail; the utilization and
Vt reports pass.

The target ended at 07:58:42, 294 minutes after it started, with:

::

   slice-signoff: 1
   top-signoff: 1
   simulations: 0
   off-on: 0
   reports: 2
   Failed steps: slice-signoff top-signoff reports

Every step ran. The sign-off runs and the reports fail on the misses
listed above and in signoff/pending; the builds, the simulations and the
bump table pass.
