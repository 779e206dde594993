Slice partition interface
=========================

The slice ``acl_slice`` is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). Every input is registered in the slice and
every output comes from a slice flop, so each link has exactly one register on
each side of the partition edge. The top drives the link inputs from its own
flops with no logic between, and every slice output passes an isolation
clamp (an AND gate with the top's ``iso_n``) before any top logic.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Gated slice clock from the top. Named ``tck`` in ``shift``.
   * - ``rst_n``
     - in
     - Synchronous reset from the power controller, active low.
   * - ``link_valid``
     - in
     - Link word valid.
   * - ``link_cmd[1:0]``
     - in
     - 0 element, 1 table write, 2 table read, 3 close.
   * - ``link_first``
     - in
     - The element is the first word of a packet.
   * - ``link_data[63:0]``
     - in
     - Element ``{locator[47:0], function A[7:0], function B[7:0]}``, or
       the table entry for a write.
   * - ``link_len[7:0]``
     - in
     - List length with a first element. Entry index for a table command.
   * - ``link_sl[7:0]``
     - in
     - Segments-left with a first element. Table code ``[2:0]`` for a table
       command (0 prefix, 1 field A, 2 field B, 3 combine, 4 combination).
   * - ``vrd_valid``
     - out
     - One packet's result, in the slice's packet order.
   * - ``vrd_priority[6:0]``
     - out
     - Winning priority.
   * - ``vrd_rule[8:0]``
     - out
     - Winning rule index.
   * - ``rsp_valid``
     - out
     - Table read data valid, one cycle.
   * - ``rsp_data[63:0]``
     - out
     - Entry read, zero above the entry's width.
   * - ``ready``
     - out
     - SRAMs cleared after reset or BIST, tables usable.
   * - ``bist_start``
     - in
     - Level. A rise starts a march test of the four SRAMs, followed by a
       clear. ``ready`` is low from the rise until the clear ends.
   * - ``bist_done``
     - out
     - High from the end of the run until the next rise of ``bist_start``.
   * - ``bist_fail[3:0]``
     - out
     - Fail of field A, field B, combine and combination, valid with
       ``bist_done``.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[3:0]``
     - in
     - Chain inputs.
   * - ``scan_out[3:0]``
     - out
     - Chain outputs.

Link protocol
-------------

The top sends at most one link word a cycle to a slice, and the slice never
stalls. A packet is a first element followed by its SID elements, in order.
The slice counts the elements of a packet from ``link_len``: a packet with
list length ``n`` is complete after ``n + 1`` elements. A close command ends
the open packet early, and the slice then returns the result of the elements
it has. A close is only sent to a slice with an open packet.

Table commands are sent only between packets, never inside one. A table
write updates the entry so that the next element sees it. A table read
returns ``rsp_valid`` with the entry 4 cycles after the read sits in the
slice input register (5 after the top drives the link), and the top sends no
other read until it has returned.

``vrd_valid`` carries one result for each packet, in the order the packets
were sent. It is registered 6 cycles after the packet's last element or its
close sits in the slice input register (7 after the top drives the link). A slice in reset or not
ready returns nothing, and the top sends it nothing but BIST control.

Reset and clear
---------------

The slice registers ``rst_n`` once and resets every other register from
that copy, so the reset acts one cycle after ``rst_n`` falls and lifts one
cycle after it rises. In reset ``ready``, ``vrd_valid``, ``rsp_valid`` and
``bist_done`` are low. The prefix entries reset to zero. After ``rst_n`` rises, the slice's BIST
engine writes zero to every address of its four SRAMs, and ``ready`` rises
259 cycles after ``rst_n``. A BIST run leaves the prefix entries as they
were.
