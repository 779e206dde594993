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

RTL of the select copies
------------------------

Icarus 13 does not compile ``rtl/slice_buffer.sv`` since the select copies.
Line 249 takes a part select after a variable index of a packed array
(``entry[b][r][HIGH:LOW]``, with ``r`` the loop variable), and Icarus
expects every index before the part select to be constant::

   rtl/slice_buffer.sv:249: error: A reference to a net or variable (`r') is not allowed in a constant expression.
   rtl/slice_buffer.sv:249: error: Array index expressions must be constant here.

No option helps. The same errors come with ``-g2005-sv``, ``-g2009``,
``-g2012``, ``-gstrict-expr-width``, ``-gno-shared-loop-index`` and
``-gxtypes``, and a define cannot act because the file has no conditional
text. The slice is signed off, so the file stays as it is.

The script therefore compiles the RTL from a copy in
``build/netsim/rtl_icarus/`` in which that select is written as a shift and
a cast, ``(HIGH - LOW + 1)'(entry[b][r] >> LOW)``. The two forms give the
same bits, and unknown bits pass through both alike, which a small Icarus
case with an unknown entry bit showed. The rewrite is listed in
``ICARUS_REWRITES`` with its expected count, and the run stops when a source
matches a different number of times. A copy of ``slice_buffer.sv`` with
that select spaced differently gives::

   FAIL four-state: rtl/slice_buffer.sv has 0 of pattern entry\[b\]\[r\]\[HIGH:LOW\], expected 1

The netlist runs of the top had also stopped when both netlists were
given by path, because both are named ``6_final.v`` and their simulation
copies overwrote each other (``Module acl_slice was already declared``).
The copies are now numbered.

On the final netlists of the signed-off slice and the first routed top on
it, with the build folder outside the repository::

   python3 scripts/four_state_sim.py --level acl_slice --netlist SLICE/6_final.v --build DIR
   python3 scripts/four_state_sim.py --level kantele_acl --netlist TOP/6_final.v --slice-netlist SLICE/6_final.v --build DIR

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Result
     - Compile and run
   * - Slice
     - RTL
     - 600 samples, every control output known
     - 0.1 s and 0.1 s
   * - Slice
     - Netlist
     - 600 samples, every control output known
     - 5.2 s and 6.6 s
   * - Top
     - RTL
     - 1,000 samples, every control output known
     - 0.4 s and 0.5 s
   * - Top
     - Netlist
     - 1,000 samples, every control output known
     - 22.8 s and 28.9 s

::

   PASS four-state: acl_slice on the rtl and the netlist
   PASS four-state: kantele_acl on the rtl and the netlist

``make four-state`` writes its netlists from the latest databases and was
not run as such, since it writes into the repository's build folder.
