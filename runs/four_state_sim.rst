Four-state reset simulation
===========================

The slice was simulated in Icarus from unknown state, once as RTL and once
as the netlist written from its placed database (``3_place.odb``)::

   python3 scripts/four_state_sim.py --level acl_slice --rtl
   python3 scripts/four_state_sim.py --level acl_slice

``rst_n`` is held low for 16 ``core_clk`` cycles, the length that the power
controller gives it, and every control output (``ready``, ``vrd_valid``,
``rsp_valid``, ``bist_done``, ``scan_out``) is then sampled on each falling
edge for 600 cycles. The link data inputs are driven unknown while
``link_valid`` is low.

.. list-table::
   :header-rows: 1

   * - View
     - Before reset
     - After reset
     - ``ready``
     - Time
   * - RTL
     - ``ready``, valids unknown
     - 600 of 600 samples known
     - 1 by cycle 600
     - 0.2 s
   * - Netlist
     - every output unknown
     - 600 of 600 samples known
     - 1 by cycle 600
     - 5 s

::

   1.92 ns: before reset vrd_valid x rsp_valid x ready x bist_done x scan_out xxxx
   17.28 ns: rst_n released
   PASS four-state: 600 samples, every control output known after reset

Reset never applied
-------------------

A copy of the slice netlist in which the ``rst_n`` input buffer takes a
constant 1 fails with exit code 1::

   17.28 ns: unknown output vrd_valid 0 rsp_valid 0 ready x bist_done x scan_out xxxx
   FAIL four-state: 600 of 600 samples had an unknown control output

Top level
---------

The top was run on the netlist written from its database after global
placement and resizing (``3_4_place_resized.odb``), with the slice netlist
in the four slice instances. The three resets are asserted together and each
is released after its minimum length (4 cycles of ``core_clk``, ``cfg_clk``
and ``tck``). Then ``in_tready``, ``out_tvalid``, ``cfg_ack``, ``tap_tdo``,
``pwr_slice_en`` and ``scan_out`` are sampled on 1,000 ``core_clk`` falling
edges. The run takes 29 s::

   1.92 ns: before reset in_tready x out_tvalid x cfg_ack x tap_tdo x pwr_slice_en x
   40.00 ns: tap_trst_n released after 4 tck cycles
   PASS four-state: 1000 samples, every control output known after reset

An earlier version of the testbench pulsed ``core_rst_n`` before the cfg
domain had been reset. ``pwr_slice_en`` then stayed unknown, because the
power controller took an unknown request from the register port crossing.
That is the pessimism of a four-state simulation rather than a fault, so the
resets now overlap.

In revision 1 Icarus could not compile the top's RTL (``acl_merge.sv``
assigned ``status[4]`` in a process and the other elements of ``status``
continuously, which Icarus refuses), so the RTL option covered the slice
only. Revision 2's ``acl_merge.sv`` is legal for Icarus, and the script now
runs the RTL and then the netlist by default. On the RTL of commit 590351e
the top passed with 1,000 samples, every control output known after reset:

::

   rtl: PASS four-state: 1000 samples, every control output known after reset
   PASS four-state: kantele_acl on the rtl

Revision 2 has no netlist after the flow yet, so its netlist runs have not
been made.
