Top physical closure: beat link, slew, register file clock, clock tree
======================================================================

The full pass at commit 6dad04d (runs/revision2_pass.rst) left four misses
on the physical side of the top. Flat timing missed setup by 295.4 ps on
the beat link into ``u_slice3``, where the hierarchical run passed. 294
pins were over the slew limit at the slow corner. The reorder buffer's
register file inputs missed hold by 71.1 ps at the fast corner. The core
registers' clock arrivals spread over 249.8 ps. This record follows the
five trial builds (``tp1`` to ``tp5``) that answer them; ``tp5`` is the
flow as committed. Every build took
the RTL of 333ae09 and the routed slice's views of 6dad04d, written with
scan_en free, ran on 4 threads and stopped after global route
(``5_1_grt.odb``); no build was routed in detail. The figures of the
6dad04d column come from that pass's routed layout and sign-off run.

.. list-table::
   :header-rows: 1

   * - Build
     - Commits
     - What changed
     - Where it ended
   * - ``tp1``
     - 80fbad7
     - link buffers held, BUFx4f at each pin, BUFx8 repeaters every
       80 um; clock trunk with one tap for the east band's 65 gates;
       scan trees on planned paths; repair margins of 20%
     - global route, setup -961.6 ps on a link net that global route
       sent 580 um round a slice
   * - ``tp2``
     - aeb4847, c046319
     - link strip in the regions, BUFx2 at each pin, repeaters every
       90 um; a clock tap for each 32 um tile of gates
     - the tree; not taken further, its link nets were still held
   * - ``tp3``
     - fdaa72f, 38d0142
     - link buffers free for the repairs, BUFx12f trunk buffers at the
       channel mouth and the branch point only; leaves lined up to their
       95th percentile
     - global route
   * - ``tp4``
     - 8746a33 (tree and global route, on ``tp3``'s placement)
     - a BUFx24 at each slice clock pin; leaves lined up to the latest
     - global route
   * - ``tp5``
     - 6639215
     - a pin buffer at each of the slices' other inputs (``rst_n``,
       ``bist_start``, ``scan_in``)
     - global route

Beat link
---------

The link register drives every link pin of all four slices. In the 6dad04d
pass an INVx4 drove 98 fF to the four slices with 316 ps of slew, and the
slice's view gives each link pin a scalar setup and 2.12 fF, so the
hierarchical run charged nothing for the slow edge or for the slice's own
wire behind the pin. The same path, hierarchical and flat, on that pass's
routed top (flow SPEF, slow corner):

::

   hier  u_slice3/link_data[31] (acl_slice)   1882.65 1905.78  -23.14 (VIOLATED)
         ^ u_slice3/link_data[31]  slew 1570.5 ps at the pin
   flat  u_slice3/beat_data[31]$_SDFF_PN0_/D                   -295.4 (VIOLATED)
         ^ u_slice3/hold7755/Y     763.7 ps for the slice's first cell

flow/top_link_buffers.tcl buffers the link as planned wires after global
placement. Every link pin gets a BUFx2 just outside the slice edge, in a
1.5 um strip that the regions leave beside the pins (``LINK_STRIP``). The
link register's own net drives the west column's pin buffers directly and
a BUFx12f at the west mouth of the west column's horizontal channel, which
drives a BUFx12f at the branch point in the vertical channel (161 um),
which drives the east column's pin buffers. 300 nets took 1,140 pin
buffers and 580 trunk buffers.

``tp1`` held the buffers and the nets between them (dont_touch) and placed
a repeater every 80 um, packed into blocks of the channel's rows. Global
route overflowed at those blocks for 30 iterations and then sent one held
net 580 um round a slice: 99.9 fF on ``beat_link_channel_1139_1``, 1,071 ps
on the stage, setup -961.6 ps at ``u_slice3/link_select``, with no repair
allowed on it. ``tp3`` leaves every link buffer free for the repairs, keeps
only the two trunk stages and spreads a station's columns 2.5 um apart.
Its global route still needed 30 iterations, now in the middle of the
channel, where the 280 east-bound link nets meet the dispatcher's and the
queues' nets, and ended without overflow.

The comparison uses scripts/flat_timing.tcl's method: the top's netlist
and global route's parasitics written from ``5_1_grt.odb``
(``estimate_parasitics -global_routing -spef_file``), the slice's routed
netlist and SPEF of 6dad04d read under each slice instance for the flat
run, and the slice's slow view for the hierarchical run, both at the slow
corner in ``func``, as sign-off reads the constraints. The worst setup
path through the link pins of each slice (ps):

.. list-table::
   :header-rows: 1

   * - Slice
     - 6dad04d routed, hier
     - 6dad04d routed, flat
     - ``tp3`` global route, hier
     - ``tp3`` global route, flat
     - ``tp4`` global route, hier
     - ``tp4`` global route, flat
     - ``tp5`` global route, hier
     - ``tp5`` global route, flat
   * - ``u_slice0``
     - +286.9
     - +130.6
     - +316.7
     - +273.0
     - +300.0
     - +260.2
     - +301.9
     - +261.8
   * - ``u_slice1``
     - +66.1
     - -192.0
     - +29.5
     - -12.1
     - +18.4
     - -18.8
     - +28.8
     - -8.3
   * - ``u_slice2``
     - +211.0
     - +28.0
     - +328.1
     - +282.2
     - +319.1
     - +281.4
     - +317.6
     - +274.3
   * - ``u_slice3``
     - -23.1
     - -295.4
     - +5.9
     - -34.6
     - -19.6
     - -58.2
     - +7.1
     - -37.4

On ``tp3`` the data arrived at ``u_slice3/link_data[65]`` at the same time
in both runs (1,429.6 and 1,430.1 ps) with 22 ps of slew; the two runs
parted on the capture clock. The slice clock gate's ICGx8DC saw the
view's 42 fF at the pin in the hierarchical run (45.4 ps) and the slice's
distributed clock wire in the flat run (25.1 ps), and the view's internal
latency stood 20.7 ps above the flat run's, which took the pin's 98 ps of
slew into the slice's first clock buffer (148 ps). ``tp4`` drives each
slice clock pin from a BUFx24 beside it (``CLOCK_SLICE_DRIVER``).
On ``tp4`` the worst link path, ``link_mask[15]`` into ``u_slice3``,
again reached the pin at the same time in both runs (1,461.5 and
1,462.1 ps), and the runs still parted by 38.6 ps on the capture side:

::

   hier  ^ .../gen_slice_3__u_clk_gate_u_icg_driver4412/Y (BUFx24)   41.4  1298.0
         ^ u_slice3/core_clk (acl_slice)                              5.9  1303.9
                                              158.1 1442.5   library setup time
   flat  ^ .../gen_slice_3__u_clk_gate_u_icg_driver4412/Y (BUFx24)   32.4  1289.0
         ^ u_slice3/delaybuf_9_core_clk/Y (BUFx24_ASAP7_75t_L)      133.4  1422.4
         ^ u_slice3/beat_mask[3]$_SDFF_PN0_/CLK                             1666.0

About 15 ps is the driver and pin wire into the view's lumped 42 fF
against the slice's distributed clock wire, and 24 ps is the view's setup
constraint against the slice's own clock and data paths to that register
(377.0 ps of clock, 227.1 ps of data and 16.2 ps of setup behind the pin,
133.7 ps in all, where the view gives 158.1 ps). Both lie in the slice's
view of its clock pin, which the top's flow does not write. Hierarchical
and flat timing agree on the link's data to within 1 ps, and on its slack
to within 39 to 41 ps on every slice, against the 10 ps goal, which is not
met; until the slice's views carry its clock pin as flat timing sees it,
the link needs that margin in the hierarchical run. The slack itself is
-19.6 ps hierarchical and -58.2 ps flat on ``tp4``. On ``tp5`` the worst
hierarchical link path is ``link_data[131]`` into ``u_slice3`` (+7.1 ps)
and the worst flat one ``link_mask[15]`` into it (-37.4 ps); on one path
(``link_data[69]`` into ``u_slice1``) the two runs read +28.8 and -8.3 ps,
37.1 ps apart.

Clock tree
----------

The tree builder centres its tree on the die, where the slices leave only
the vertical channel. In the 6dad04d pass every level-four tap of the
register tree stood in that channel, each leaf net crossed up to 160 um of
channel to the bands, and the builder's own wire repeaters (BUFx24,
``wire3142`` to ``wire3162``) buffered those nets. 24 delay buffers stood
ahead of the register tree's root, and the core clock mux stood beside the
root at the die's centre, 124 um from its port, whose net then took 101 ps
with 203 ps of slew.

flow/clock_trunk.tcl builds the tree from a plan before the tree builder
runs, and flow/clock_balance.tcl delays it after:

- The core clock mux and its wrapper stand at the ``core_clk`` port, with
  a root buffer beside them, and nothing else on the mux's output.
- The sinks of the root net form groups, each with a tap buffer: each
  slice clock gate, each SRAM (beside its clock pins), each 32 um tile of
  the top's clock gates, and the other registers of the west band, the
  east band, the north pocket and the channels.
- The root buffer drives the slice gates' taps. Every other tap hangs on
  a delay line at the root. Trunk buffers (BUFx12) stand along the
  shortest path through the free area (a 2 um grid round the slices,
  SRAMs and keep-out), at most 70 um apart and at every fork.
- The tree builder builds only the trees below the register taps, behind
  the top's own clock gates and of ``cfg_clk`` and ``tck``
  (``-clk_nets``), with ``-repair_clock_nets`` left out. The trunk's 34
  long nets take a rule of twice the width and spacing; the other clock
  nets take none, as before.
- After the tree, every tap is delayed to the latest tap mean, which is a
  slice's registers: its clock pin plus the middle of the view's shortest
  and longest clock tree path (315.3 and 482.2 ps at the slow corner).
  The part that every register tap needs goes into the delay line, the
  rest ahead of each tap. Then every leaf (a leaf buffer, an SRAM tap or a
  clock gate that drives register clock pins) is delayed to the latest
  leaf, in BUFx12 steps of about 23.6 ps.

The plan expects, at the slow corner, the slices' clock pins at about
370 ps: about 40 ps for the port's net and the mux, 25 ps for the root
buffer, 100 ps along the slice trunk, up to 110 ps of each slice tap's
delay line, which evens out the four trunk lengths, and 70 ps for the gate
and the pin's BUFx24. The top's registers then stand at the slices'
registers, the pin plus 399 ps, about 790 ps, and the leaf step leaves
their skew at the spread inside a leaf and half a buffer, within the 48 ps
bar. The top's registers follow the slice's own insertion delay because
both directions across the slice edge need it: the link's hold (about
230 ps at the slice pin) and the consumed pulse's setup into the
dispatcher (+50.6 ps on ``tp3``, from a slice output 612 ps after the
slice's clock pin).

Figures from scripts/clock_report.tcl on global route's parasitics
(``make report-clocks`` with ``CLOCK_TOP_ODB`` the build's
``5_1_grt.odb`` and ``CLOCK_TOP_SPEF`` its written SPEF), in ``func``; the
port skew and the slew at register clock pins come from a session of the
same kind:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6dad04d routed
     - ``tp1``
     - ``tp3``
     - ``tp4``
     - ``tp5``
   * - core registers, SS
     - 1,022.3 to 1,272.1 ps (249.8)
     - 757.4 to 792.9 ps (35.5)
     - 733.0 to 787.6 ps (54.6)
     - 766.6 to 819.1 ps (52.4)
     - 773.4 to 809.8 ps (36.4)
   * - core registers, FF
     - 609.5 to 785.6 ps (176.1)
     - 444.8 to 479.3 ps (34.5)
     - 428.5 to 473.5 ps (45.0)
     - 450.5 to 501.9 ps (51.5)
     - 453.2 to 493.4 ps (40.2)
   * - core registers, TT
     - not run
     - 557.8 to 591.2 ps (33.4)
     - 539.1 to 583.6 ps (44.5)
     - 565.4 to 616.6 ps (51.2)
     - 570.0 to 607.5 ps (37.5)
   * - slice clock pins, SS
     - 779.4 to 829.2 ps (49.8)
     - 351.1 to 357.4 ps (6.3)
     - 353.8 to 359.2 ps (5.4)
     - 367.3 to 388.1 ps (20.8)
     - 370.1 to 379.2 ps (9.1)
   * - SRAM clock pins, SS
     - 1,228.1 to 1,276.4 ps
     - 760.4 to 773.9 ps
     - 751.2 to 759.7 ps
     - 773.9 to 793.1 ps
     - 773.8 to 797.4 ps
   * - worst clock slew at any clock pin, SS
     - 323.7 ps, ``wire3147/A``
     - 95.9 ps, ``u_slice2/core_clk``
     - 97.6 ps, ``u_slice3/core_clk``
     - 94.5 ps, ``clkbuf_leaf_10_clock_tap_net_9/A``
     - 88.3 ps, ``clkbuf_leaf_10_clock_tap_net_9/A``
   * - port registers from their mean, SS
     - 69.7 ps (sign-off)
     - 20.1 ps
     - 24.7 ps
     - 27.1 ps
     - 20.2 ps
   * - register clock pin slew, TT
     - 178.3 ps (sign-off)
     - 49.3 ps
     - 57.4 ps
     - 57.0 ps
     - 71.7 ps, ``u_bist_ctrl/u_start_sync/q``, 1 pin over 60
   * - wire repeaters on clock nets
     - 22
     - 0
     - 0
     - 0
     - 0

``tp3`` lined the leaves up to their 95th percentile, which ``tp2`` had
suggested (one leaf 30 ps after the rest set 761 buffers), and the leaves
above it stayed late: 54.6 ps at the slow corner. ``tp4`` lines them up to
the latest again, and its registers still spread over 52.4 ps on global
route's parasitics, the earliest behind a packet queue's push gate
(``gen_slice[1].u_queue/gen_entry[7].header[12]``), the latest in the
dispatcher (``u_dispatch/open_entry[1]``). The balance measures the tree on
the placement estimate with clock wires on M5, and global route's wires
move the leaves by up to about 20 ps against each other; ``tp1``, on
another placement, came out at 35.5 ps. The skew bar is met at every
corner on ``tp1``, missed at the slow corner on ``tp3`` (54.6 ps) and at
every corner on ``tp4`` (51.2 to 52.4 ps). A second
leaf step on global route's parasitics, in the global route stage, was
not tried. On ``tp1`` the east band's 65 gates shared one tap, and
the tree builder left a leaf buffer 77 um from six of them (172 ps of slew
at the slow corner, placement estimate); from ``tp2`` on each 32 um tile
of gates has a tap. The clock report reads the tree step's placement
estimate with the platform's clock wire figure (51 ohm/um), and there
``tp3``'s registers spread over 64.1 ps; the flow's own steps estimate
clock wires on M5.

Register file clock
-------------------

The trunk gives each SRAM a tap beside its clock pins, balanced to the
registers like any other leaf. The register file's pins stood at 751.2 ps
on ``tp3``, 774.0 ps on ``tp4`` and 773.8 ps on ``tp5`` at the slow
corner, inside the core
registers' spread, where in the 6dad04d pass they hung on a leaf reached
through two wire buffers from a tap near the die's centre. Global route's
repair met hold at its 15 ps margin on every build (65 buffers on
``tp1``, 103 on ``tp3``, 374 on ``tp4``, 45 on ``tp5``, both corners in one
session). In
a session of the fast corner alone, as sign-off reads it, the register
file's inputs are the worst hold endpoints and pass:

::

   tp3  u_reorder/u_array/u_ram/wdata_in[21] (fakeregfile_64x64)  506.06  520.19   14.13 (MET)
   tp4  u_reorder/u_array/u_ram/wdata_in[20] (fakeregfile_64x64)  519.01  536.12   17.10 (MET)
   tp5  u_reorder/u_array/u_ram/wdata_in[15] (fakeregfile_64x64)  518.94  537.29   18.35 (MET)

against -71.1 ps, 270 endpoints, at sign-off of the 6dad04d pass. The
writers' registers stay where the RTL puts them.

Slew
----

The 294 pins of the 6dad04d pass were the beat link's drivers (248),
the scan enable tree (``scan_enable_spine1_6/A`` at 0.650 ns) and about
45 long nets that global route's repair had left at its estimate. The
spine buffer stood in a 192 um tile of the enable tree whose buffers sat
on both sides of ``u_slice2``, and its driving net ran from the west
column's horizontal channel round the slice into the south pocket. Above
its two tile levels (8 and 32 um) each scan tree now follows the shortest
free paths from its port (flow/top_paths.tcl, flow/scan_buffers.tcl), with
a buffer at every fork and after every 80 um: 30 buffers for scan_en and
16 for scan_mode on ``tp3``. The repairs now fix slew and capacitance to
80% of the limits (``SLEW_MARGIN``, ``CAP_MARGIN``).

Global route's repair found 131 slew violations on ``tp1`` and 258 on
``tp3`` (331 buffers in 251 nets). After it, the slow and fast corners in
one session read 20 pins over on ``tp1`` and 18 on ``tp3``, among them:

::

   u_dispatch/_3325_/B                      320.00  464.72 -144.72 (VIOLATED)
   u_beat_link/command_data_seen[40]$_DFF_P_/D  320.00  407.12  -87.12 (VIOLATED)
   gen_slice[3].u_queue/wire2652/A          320.00  343.04  -23.04 (VIOLATED)

The command data reach the link register from ``u_regs`` in the north
pocket through about 400 um of channels, and the repair's last buffer
(``wire11831``, BUFx16f, 38.3 fF) still ended in 407 ps. On ``tp1``
``scan_mode_path_12/A`` read 2.51 ns: global route had sent one of the
scan mode tree's nets round a slice, and no repair sees it, since
scan_mode is constant in every mode. ``tp3`` has no scan tree pin over
the limit. On ``tp4`` the slow corner alone read 23 pins over: the dispatcher's
long nets (``u_dispatch/wire12019/A`` at 453 ps), 12 of the command data
bits, two link branch buffers (331 ps) and repair buffers of long nets.
On ``tp5`` it read 30, led by a scan enable path net that global route
sent round a slice:

::

   scan_enable_branch_23/A               320.00 1998.11 -1678.11 (VIOLATED)
   scan_enable_path_22/A                 320.00 1998.07 -1678.07 (VIOLATED)
   u_dispatch/wire11970/A                320.00  441.38 -121.38 (VIOLATED)
   u_ingress_reset/u_stage1/SETN         320.00  395.39  -75.39 (VIOLATED)
   slice_pin_buffer_3/A                  320.00  372.98  -52.98 (VIOLATED)

then the core reset into the ingress reset synchronizer, the command data,
two of the new pin buffers' inputs and the repairs' own long-wire
buffers. The scan trees' nets, like the held link nets of ``tp1``, are at
global route's mercy, since both trees are constant under case analysis
and no repair sees them. Against the 297 violations that global route's
repair found in the 6dad04d pass, the beat link's drivers are gone, but
the long nets outside the link (about 25 on every build) remain.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner unless named
     - 6dad04d
     - ``tp1``
     - ``tp3``
     - ``tp4``
     - ``tp5``
   * - placed setup, ideal clocks (``make top-timing``)
     - -325.4 ps (TNS -29.98 ns)
     - -328.2 ps (TNS -42.80 ns)
     - -337.8 ps (TNS -36.93 ns)
     - as ``tp3``
     - -338.3 ps (TNS -37.55 ns)
   * - setup after the tree's repair
     - -115.3 ps (170 endpoints)
     - -59.8 ps (28 endpoints)
     - -30.2 ps (15 endpoints)
     - -14.6 ps (16 endpoints)
     - -24.9 ps (22 endpoints)
   * - hold after the tree's repair, both corners
     - -97.7 ps
     - +15.0 ps (1,450 buffers)
     - +15.0 ps (1,848 buffers)
     - -13.0 ps (700 buffers, RSZ-0064)
     - +15.0 ps (4,638 buffers)
   * - shift hold after its repair
     - -207.5 ps
     - -112.9 ps
     - -125.6 ps
     - -145.2 ps
     - -145.1 ps
   * - global route
     - 0 overflow, 16.26%
     - 0 overflow, 16.83%, 644,703 um
     - 0 overflow, 16.99%, 649,309 um
     - 0 overflow, 17.33%, 666,857 um
     - 0 overflow, 16.94%, 648,245 um
   * - setup after global route's repair
     - -86.0 ps (TNS -9.42 ns)
     - -961.6 ps (TNS -4.05 ns)
     - -203.3 ps (43 endpoints, TNS -1.85 ns)
     - -279.6 ps (63 endpoints, TNS -2.06 ns)
     - -91.8 ps (38 endpoints, TNS -0.81 ns)
   * - hold after global route's repair
     - -63.9 ps (TNS -2.87 ns)
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps
     - +15.0 ps

The placed misses are the RTL's: the packet queues' head select into the
reorder buffer's written flags, and the power controller's ``connect_q``
into the queues and the dispatcher. After global route the worst path on
``tp3`` is ``connect_q`` through ``gen_slice[1].u_clamp`` to
``u_dispatch/consumed[1]`` (-225.2 ps in a session of its own), which the
RTL's copy of ``connect_q`` for each slice answers, and the next are the
top's scan inputs into the slices (``u_slice2/scan_in[6]``, -203 ps): the
port buffer drives 75.6 fF across the die, the slice pin sees 971 ps of
slew, and no repair acts on it because the view gives the slice's pins no
slew limit. On ``tp4``, in a session of the slow corner alone, the worst
is a scan hop into the ingress skid register
(``u_ingress/skid_element[147]/SI``, -284.1 ps, the hold repair's buffers
on a chain hop), then the scan inputs into ``u_slice2`` (-214.4 ps), the
consumed pulses (-73.4 ps) and the slices' ``rst_n`` (-55.1 ps); hold
passes at both corners (+17.1 ps at SS, +14.1 ps at FF), and setup at the
fast corner misses only on the scan hop (-107.9 ps).

On ``tp5``, whose pin buffers let the repairs see the slices' other
inputs, the slow corner alone reads -91.0 ps (28 endpoints, TNS
-0.55 ns): ``connect_q`` into ``u_dispatch/consumed[1]`` again, then the
scan inputs into the slices (-73.0 ps at ``u_slice2/scan_in[2]``), whose
ports take 384 ps of their 960 outside the block on the north edge and
cross the die to the slices' west edges, then the dispatcher's counter
(-16.8 ps). Hold passes at both corners (+17.9 ps at SS, +10.9 ps at FF,
the register file's inputs +18.4 ps there), and setup at the fast corner
passes (+87.6 ps). The shift hold misses on every build are the verdict
reset synchronizer's removal in ``shift``
(``u_verdict_reset/u_stage2/RESETN``), the class of the 6dad04d pass.

Not run, and open
-----------------

- No build was routed in detail or signed off; every figure after the
  tree comes from global route's parasitics, and the electrical and clock
  figures of sign-off, which reads extracted ones, may differ.
- The floorplan check (``make check-floorplan-top``) fails on every
  placement here and on the 6dad04d pass's: 13 of the west band's 5,657
  cells (``tp3``; 17 on 6dad04d) stand outside its region, link register
  inverters in the gap cut round ``u_slice0``'s clock gate box. The check
  reads the regions without the link strip, a larger box than the flow's.
- Global route detoured one scan mode path net on ``tp1`` (2.51 ns of
  slew) and one scan enable path net on ``tp5`` (2.0 ns). Leaving scan_en
  free in the flow's sessions (``SCAN_EN_FREE``), so that the repairs
  see its tree, or a rule on those nets, was not tried; scan_mode is held
  in every mode.
- About 25 long nets outside the link stay over the slew limit after
  global route's repair at 80% of the limit: the command data from
  ``u_regs`` into the link register, the dispatcher's and the queues'
  returns. Planned paths for them, as the link has, were not built.
- One register clock pin (``u_bist_ctrl/u_start_sync/q``) reads 71.7 ps
  of slew at the typical corner on ``tp5``, against 60; its leaf net was
  not traced.
- The hierarchical and flat runs part by 37 to 41 ps on the link, in the
  slice's view of its clock pin (see Beat link); the slice's views were not
  rewritten.
- The clock balance measures the tree on the placement estimate; a leaf
  step on global route's parasitics was not tried.
- The two ingress clock gates stand on input paths and are clocked about
  120 ps before the port registers' mean by design; if sign-off counts a
  clock gate as a port register, the port skew fails on them.
- Flat timing of the whole top in ``func`` at the slow corner
  (``make report-flat-timing`` on the written netlist and parasitics) read
  -394.5 ps on ``tp3`` (980 endpoints, the BIST start into ``u_slice0``),
  -300.4 ps on ``tp4`` (983 endpoints, ``scan_in[26]`` into ``u_slice2``)
  and -115.9 ps on ``tp5`` (960 endpoints, hold -11.8 ps at 2), where the
  worst path is the slice's own element buffer read into ``u_context``,
  the miss of the slice's sign-off; most endpoints lie inside the slices.
  Flat timing at the fast corner and in the other modes was not run.
