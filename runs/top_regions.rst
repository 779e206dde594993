Top of revision 2: unit regions, crossings and the first clock tree
===================================================================

Revision 2's top keeps each unit in a region of its own (flow/top_regions.tcl):
the ingress, dispatcher and beat link in the west band, the merge, reorder
buffer, action table and table sequencer in the east band, the register
port, TDR, BIST and power controllers in the north pocket, and each slice's
clamps in a strip at its east edge. This record covers the top's placement
and first clock tree on slice views taken from the slice's placement. No
run here reached global route of the top.

Placement timing
----------------

The first placement with the regions (die 412.56 x 257.85 um, slice views of
163.674 x 102.33 um) kept every unit in its region, but missed setup by a
full period, because one-cycle paths crossed the 360 um between regions:

::

   Startpoint: u_bist_ctrl/enable_clear$_SDFF_PN0_
   Endpoint: u_reorder/outstanding[4]$_SDFFE_PN0P_
     u_dispatch/wire3111/Y (BUFx12_ASAP7_75t_R)   162.6   435.0
     u_reorder/wire770/Y (BUFx16f_ASAP7_75t_R)    124.5  1564.1
                            -1001.6   slack (VIOLATED)

The other crossings were the packet queues' pop loop through the merge
(-878 ps with the queues in the west band, -675 ps at the push and credit
loop with them in the east band) and the power controller's outputs to the
registers and queues (-444 ps).

Commit 590351e made every crossing flop to flop. The dispatcher registers
every control from the north pocket and keeps its own counts of credits,
tags and bypass entries from registered release pulses, the packet queues'
storage moved to the east band, and each band takes its reset through a
one-flop stage. The bench's figures did not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - first
     - regions, RTL of 66d6fec
     - -1001.6
     - -410
     - BIST enable to the reorder buffer's count
   * - flop
     - crossings registered
     - -371.6
     - -40.9
     - core reset to the west band
   * - flop2
     - and reset stages for the bands
     - -186.0
     - -25.6
     - ``iso_n`` to the clamps
   * - flop3
     - and the command data masked in the beat link (590351e)
     - -299.9
     - -29.4
     - ``u_reorder/head_tag`` through the merge's grant, inside the east band

All four are after placement at the slow corner with ideal clocks. The
worst paths left are inside the east band (the merge's tag compare and
grant into the reorder buffer, -300 ps) and on ``iso_n``, whose 356 clamp
gates take about 520 ps to reach (-208 ps). Neither is fixed.

First clock tree
----------------

Run ``tv`` (the slice's clock, reset, BIST start and scan pins on its north
edge) stopped in the clock tree step:

::

   [INFO DPL-0035]  delaybuf_31_tck
   [ERROR DPL-0036] Detailed placement failed.

The tree's delay buffers for tck stood at y = 256.698 um, on ``u_slice0``'s
north edge, which is the core's edge: the west column reaches the north
edge, so ``u_slice0``'s north pins face no free site. Every input of the
slice now stands on its west edge and every output on its east edge
(flow/slice_pins.tcl), the only edges that face free space in all four
instances.

Run ``tv2`` (slice views from the placement of slice run v4, 156.222 x
98.28 um, die 399.6 x 249.75 um) placed with WNS -373.6 ps and TNS
-38.3 ns, and passed the clock tree step, but the tree balanced the core
clock with 2,025 delay buffers (revision 1's top had 117), and the hold
repair after it stood at -2,670.9 ps at ``u_slice2/link_select`` after 5,380
iterations:

::

   [INFO CTS-0036]  inserted 2025 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 2032
   [INFO RSZ-0046] Found 5525 endpoints with hold violations.

The run was stopped there. The views came from the slice's placement, as
CI takes them, where the slice's clock net is not yet buffered: the slow
Liberty gives ``core_clk`` a pin capacitance of 1,318 fF, against 18.2 fF in
views of the same slice after its clock tree (trial v5). Each slice clock
gate of the top then drove 1.3 pF, the tree balanced every other sink to
that late arrival, and the slices' link inputs saw their clock ns after the
beat link's. The top's clock tree therefore needs views from the slice's
tree or routed layout, which is what ``make signoff`` takes (6_final).

Run ``tv3`` took the views of slice trial v5 after its clock tree. It
placed with WNS -331.2 ps and TNS -30.5 ns, and the tree balanced the core
clock with 175 delay buffers. After the tree's repairs, setup stood at
-80.5 ps (TNS -303.3 ns, worst at the reorder buffer's register file write
data) and functional hold at -52.0 ps after 635 hold buffers:

::

   final |  15 |  853 |  120 |  2 |  60 | +0.0% | -80.457 | -303331.8 | ... | u_reorder/u_array/u_ram/wdata_in[18]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 635 hold buffers.

The shift-mode hold repair (flow/shift_hold.tcl) then started at
-457.9 ps, at the BIST start synchronizer, and had not ended when this
record was written. The run did not reach global route.

SRAM clocks on the register tree
--------------------------------

After trial ``tv3``'s global route (its setup repair ended at -110.1 ps),
the worst path ran from a packet queue's head through the merge's grant into
the reorder buffer's register file, and the register file's clock arrived
322 ps before the queue's:

::

   1367.8   clock network delay (propagated)   gen_slice[3].u_queue/head_select[7]/CLK
   1046.0   clock network delay (propagated)   u_reorder/u_array/u_ram/wclk
   -239.1   slack (VIOLATED)                   (placement parasitics)

The tree builder had put the two action SRAMs and the register file on its
tree for macros, with the clock gates and the slices, and balanced it
coarsely against the registers. The top now takes the SRAMs' clock pins off
before the tree and hangs each on the leaf net of its nearest register on
the same clock after it (flow/macro_clock_detach.tcl,
flow/macro_clock_attach.tcl). Each slice clock gate also takes its enable
from a copy of the power controller's register beside it
(``acl_enable_stage``), since the enable from the north pocket missed the
gates by 79.5 ps.

Trial ``tv4`` took ``tv3``'s placement with the SRAM change:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tv3``
     - ``tv4``
   * - Setup after the tree's repair
     - -80.5 ps, 132 endpoints
     - -62.0 ps, 88 endpoints
   * - Hold buffers after the tree
     - 635
     - 3,448
   * - Shift hold after its repair
     - -201.8 ps
     - -179.6 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup after global route (repair's table)
     - -110.1 ps
     - -98.5 ps
   * - Hold after global route
     - +15.0 ps
     - +15.0 ps

The extra hold buffers stand at the SRAMs' inputs, whose Liberty asks
50 ps of hold, now that the SRAMs are clocked with their registers. Read
with ``tv4``'s route guides, the worst setup paths after global route are
the scan inputs into the slices in functional mode (``scan_in`` to
``u_slice2/scan_in``, -159.7 ps), then the packet queues' results into the
reorder buffer's bypass register (-62.9 ps) and register file (-54.2 ps).
At the scan inputs the port's budget counts from the top registers' mean
arrival, and the slice pin's required time leaves about 9 ps for the wire
from the port to the slice, where the budgets plan 192 ps. That is as if the
slices' registers were clocked about 180 ps before the top's; the figure
follows from the budgets, and the slices' internal arrivals were not
measured. Trial ``tv4``
ran on views of slice trial v5 after its tree and was not routed further.

Not run
-------

Global and detailed route of the top with the clock tree, the shift-mode
hold repair, sign-off, and the early IR estimate on revision 2's final
outline. On the first outline the placed top routed globally without
overflow before any clock tree (674,736 um of wire), and the early IR
estimate (scripts/ir_estimate.tcl, activity 0.2, each slice drawing 25 mW
at one node) gave these drops against the top's 2.1%:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD, cells
     - 1.70%
     - ``u_slice3``'s clock gate
   * - VDD, SRAMs
     - 1.52%
     - reorder buffer
   * - VSS
     - 1.39%
     - over ``u_slice0``
   * - VDD_SLICE
     - 2.29% (over the top's share)
     - over ``u_slice1``

The slice figures overstate the drop, because each slice's whole current
hangs on one node at its centre. SRAM power is typical only, so all four are
estimates.
