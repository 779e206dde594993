Kantele-ACL integration
=======================

Kantele-ACL is delivered as one hard block, ``kantele_acl``, that contains
four copies of the hardened slice ``acl_slice``. You place one block for each
400G port. The block has three clocks, three resets, two supplies and a
shared ground. The slice supply ``VDD_SLICE`` comes from a board regulator
that the block itself enables, and the rest of the block runs from the
always-on ``VDD``. Ports and registers are defined in *Kantele-ACL
interface*, and the floorplan and timing targets in *Kantele-ACL
specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
   * - ``core_clk``
     - 4/3 of the MAC's 781.25 MHz bus clock
   * - ``cfg_clk``
     - the clock of the register bus that drives the register port
   * - ``tck``
     - the chip's TAP clock

Their frequencies are given in *Kantele-ACL interface*, Clocks and resets.
The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. ``core_clk`` enters on the north edge at the
north end of the vertical channel. In scan mode ``tck`` clocks every
register, and ``core_clk`` and ``cfg_clk`` are not used.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``tap_trst_n`` are active low and may be
asserted asynchronously. Their minimum lengths and the outcome of each one
alone are given in *Kantele-ACL interface*, Clocks and resets. Every register
resets synchronously, so the clock of a domain must run for the whole
minimum length. No order is required between the three. At power-up, hold
all three low until ``VDD`` is stable and the clocks run, then release them
in any order. After ``core_rst_n`` the slices are Off and ``pwr_slice_en`` is
low, so the slice rail need not be up at power-up. ``tck`` may stay stopped
while ``tap_trst_n`` is held low, as on a board without a JTAG master. The TAP
data register then keeps its power-up state, which never starts BIST.

Slice rail and regulator
------------------------

The block drives the regulator enable and reads its rail-good.

.. list-table::
   :header-rows: 1

   * - Signal
     - Block side
     - What the regulator must do
   * - ``pwr_slice_en``
     - Driven from a flop. Low from reset until software requests On, and
       high in scan mode.
     - Bring ``VDD_SLICE`` up while it is high and switch it off while it is
       low.
   * - ``pwr_slice_good``
     - Asynchronous, passes a two-flop synchronizer on ``core_clk``.
     - Be high only while ``VDD_SLICE`` is in regulation, and fall when the
       rail leaves regulation.

After an off, the block keeps ``pwr_slice_en`` low until it has seen good
low, and only then raises it. Good that is already low counts, so after a rail
failure with an On request waiting, ``pwr_slice_en`` can rise one ``core_clk``
cycle after it falls. A regulator whose good follows the rail delays
the next On until the rail has discharged, and one that pulls good low as
soon as the enable falls lets it start at once. A good that never falls holds the block in
Wait for rail low. The block has no time-out while it waits for good to rise,
so software can end either wait with an Off request. Because good is
sampled on ``core_clk``, each of its levels must last at least two
``core_clk`` cycles to be seen.

A fall of good while the slices are on is taken as a rail failure (see
*Kantele-ACL interface*, Power control). Scan test needs ``VDD_SLICE`` up,
because the slices are scanned with the rest of the block.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``cfg_clk``,
defined in *Kantele-ACL interface*, Register port. Address, write flag and
write data must stay stable while ``cfg_req`` is high.

A typical bring-up from reset is:

#. Write POWER = 1. The write is acknowledged at once.
#. Read STATUS until the state is On and the four ready bits are set.
#. Load the tables through DATA0 to DATA3 and TABLE.
#. Write CONTROL = 1 to start classification.

Before you switch the slices off, write POWER = 0. The write is
acknowledged once the slices are drained and isolated. After every On the
slice tables are empty, and after a BIST run every SRAM is. CONTROL.enable is
cleared when the slices leave On and when BIST starts, so reload the tables
and then set it again.

TAP data register
-----------------

The block holds one 21-bit test data register for BIST. Connect it to the
chip's TAP as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Connect to
   * - ``tap_select``
     - the TAP's decode of the instruction that selects this register
   * - ``tap_capture``, ``tap_shift``, ``tap_update``
     - the controller's Capture-DR, Shift-DR and Update-DR states
   * - ``tap_tdi``
     - TDI
   * - ``tap_tdo``
     - the TAP's TDO multiplexer
   * - ``tap_trst_n``
     - TRST, or the TAP's Test-Logic-Reset
   * - ``tck``
     - TCK

``tap_tdo`` changes on the rising ``tck`` edge, so the TAP must retime it on
the falling edge before the TDO pin. To run BIST, shift in bit 0 = 1 and
update, then capture and shift out until done is set. The fields are given
in *Kantele-ACL interface*, TAP test data register.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_mode``
     - High for the whole scan test, low in functional operation
   * - ``scan_en``
     - High to shift, low to capture
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36 chains, assigned as in *Kantele-ACL interface*, Scan

A load takes as many ``tck`` cycles as the longest chain has flops, at most
15 us at 100 MHz with the chain limit of *Kantele-ACL specification*, Test.
Every port is timed on ``tck`` in scan mode. ``scan_out`` is low in
functional modes. ``scan_in`` is read by nothing in functional modes, so
it is bounded there only as a static input (960 ps from the port), and you
may leave it at any value.

In scan mode the reset synchronizers are bypassed, so ``core_rst_n``,
``cfg_rst_n`` and ``tap_trst_n`` reach their registers straight from the
port. The shift mode is timed with all three held high, so you must keep them
high from the rise of ``scan_en`` to its fall. A scan test runs in this
order:

#. Raise ``scan_mode`` while ``scan_en`` is low. It stays high for the whole
   test.
#. Release the three resets before ``scan_en`` rises.
#. Raise ``scan_en`` and shift each pattern in while the previous one shifts
   out.
#. Lower ``scan_en`` for the capture cycles. A reset may be driven low only
   while ``scan_en`` is low, and must be high again before it rises.
#. After the last unload, lower ``scan_en`` and then ``scan_mode``, and
   reset the block with all three resets for their minimum lengths, because
   every register still holds pattern data.

The scan shift simulation (``make scan-sim``) applies this order, and fails
if a reset is low at any time while ``scan_en`` is high.

Port electrical
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
   * - every input, clocks included
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``out_*``
     - 10 fF
   * - every other output
     - 5 fF

The timing budgets of each port group are in *Kantele-ACL specification*,
Timing targets.

Pins, keep-out and bumps
------------------------

Ingress pins are on the west edge, verdict pins on the east edge, and the
register port, TAP, power control, scan, clocks and resets on the north
edge. The south edge has no pins. Pin counts are in *Kantele-ACL
specification*, Floorplan.

The keep-out on the south edge is left for the chip's voltage and process
monitor. Its size and place are given in *Kantele-ACL specification*,
Floorplan, and the final coordinates are those of the delivered LEF. The
block places no cell there and routes nothing on M1 to M7. Its M8 and M9
power straps cross it, so the monitor must use M7 and below.

The bump assignment (``VDD_SLICE`` over the partitions, ``VDD`` elsewhere,
``VSS`` offset by half a pitch) is given in *Kantele-ACL specification*,
Power grid and IR drop. The chip's bump map must keep it, because the IR
sign-off feeds each rail at those positions.

Hand-off views
--------------

The Makefile builds these views for the block and for the slice.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout
   * - LEF
     - abstract with pins and obstructions, open on M1 to M7 over the
       keep-out. The slice's abstract gives its obstructions as routed, so
       the free tracks of M4 and M6 over a slice stay open to the top. The
       slice's pins are on its west edge (inputs) and east edge
       (outputs).
   * - Liberty
     - timing model, one file for each sign-off corner (SS, FF, and TT for
       power), written from the routed slice in a session of its own for
       each corner, from constraints without a driving cell on the ports
   * - Netlist
     - final Verilog netlist, scan chains stitched
   * - SPEF
     - extracted parasitics, one file for each level, which serves the SS,
       TT and FF corners alike, because the platform has a single
       extraction rule set (``rcx_patterns.rules``)
   * - SDC
     - constraints for each mode (``func``, ``func_off``, ``shift``, and
       ``func`` and ``shift`` for the slice)
   * - UPF
     - supplies ``VDD``, ``VDD_SLICE`` and ``VSS``, the always-on and slice
       domains, and the isolation that the clamps in the RTL implement
       (clamp low, control from the power controller, on the always-on
       side)

The UPF has no power switch, because the board regulator switches
``VDD_SLICE``, and no level shifters or retention, because both rails are at
0.7 V and the slices keep no state through an off. IR maps of both rails
come from the sign-off run. The SRAM timing and power in these views rest on
typical-only macro models, so they are estimates.
