Slice partition interface
=========================

The slice ``acl_slice`` is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). Every input is registered in the slice and
every output comes from a slice flop, so each path across the partition edge
has exactly one register on each side. The top drives the beat link from the
flops of one register unit (``acl_beat_link``, instance ``u_beat_link``)
with no logic between them and the slice inputs, and every slice output
passes an isolation clamp (``iso_clamp``, an AND gate with the slice's own
isolation control ``slice_iso_n[s]``) before it reaches a top flop.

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
   * - ``link_data[255:0]``
     - in
     - Four 64-bit elements, lane ``i`` in ``[64*i+63:64*i]``, each
       ``{locator[47:0], function A[7:0], function B[7:0]}``. In a table
       command, lane 0 carries the write data. Shared by the four slices.
   * - ``link_first[3:0]``
     - in
     - Bit ``i`` high when lane ``i`` holds the first element of a packet.
       Shared.
   * - ``link_len[7:0]``
     - in
     - List length ``n`` of the packet that starts in this beat. Entry index
       in a table command. Shared.
   * - ``link_sl[7:0]``
     - in
     - Segments-left of the packet that starts in this beat. Table code in
       ``[2:0]`` in a table command (0 prefix, 1 field A, 2 field B,
       3 combine, 4 combination). Shared.
   * - ``link_cmd[1:0]``
     - in
     - ``LINK_ELEMENT`` (0, no command), ``LINK_WRITE`` (1), ``LINK_READ``
       (2), ``LINK_CLOSE`` (3). Shared.
   * - ``link_lane[1:0]``
     - in
     - With ``LINK_CLOSE``, the lane before which the close takes effect.
       Shared.
   * - ``link_mask[3:0]``
     - in
     - Lanes of this beat that this slice takes. Own to each slice.
   * - ``link_select``
     - in
     - A ``LINK_READ`` or ``LINK_CLOSE`` is addressed to this slice. Own to
       each slice.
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
     - One-cycle pulse when a table command has been applied, once for each
       write and once for each read.
   * - ``rsp_data[63:0]``
     - out
     - Entry read, zero above the entry's width. Zero after a write.
   * - ``consumed``
     - out
     - One-cycle pulse for every entry that the slice takes from its element
       buffer, an element or a close marker.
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
   * - ``scan_in[7:0]``
     - in
     - Chain inputs. Slice ``s`` takes top ``scan_in[8*s+11:8*s+4]``.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, to top ``scan_out[8*s+11:8*s+4]``.

Pins
----

Every input stands on the slice's west edge, beside the beat link, with
``core_clk`` at the middle of that edge. Every output, ``scan_out``
included, leaves on the east edge. No other edge faces open space in every
instance, because the north edge of ``u_slice0`` lies at the die's north
edge and the south edge of ``u_slice3`` at its south edge. The wire count of
the top's channels (*Kantele-ACL specification*, Floorplan) needs the link
pins at least 26.92 um above the slice's south edge and the ``vrd_*``,
``rsp_*``, ``consumed``, ``ready`` and ``bist_*`` pins at least 26.92 um
below its north edge.

Beat link
---------

The beat link carries one dispatched beat a cycle from ``u_beat_link`` to
all four slices. The shared signals (``link_data``, ``link_first``,
``link_len``, ``link_sl``, ``link_cmd`` and ``link_lane``, 280 bits) are one
net each to the four slice inputs, and each slice has its own ``link_mask``
and ``link_select`` (5 bits). The unit therefore drives 300 nets, and each
slice receives 285 of them on its west side.

Every link signal leaves a top flop and enters a slice input flop with only
wire and repeaters between, so a path is the flop's clock-to-output, the
wire and the slice's port buffer and setup. The west column's branches leave
the west band across its east edge. The branches to the east column run
through the west column's horizontal channel and down or up the vertical
channel to the west side of ``u_slice3`` and ``u_slice1``, which makes them
the longest signal paths of the top. For a die of about 400 x 250 um the
branch to ``u_slice3`` is about 280 um long, or about seven repeated stages
of about 40 um (58 ps each at the slow corner), roughly 520 ps with the
flop's clock-to-output. That must stay within the top's share of the cycle
for the slice inputs, which *Timing constraints*, Partition links gives.

The latency budget of *Kantele-ACL specification*, Latency meets the bound
exactly, because the merge's registered grant takes the one cycle that the
bound left spare. The branches to the east column must therefore cross in
one cycle, and the link may not take a second register.

Beats and the stream
~~~~~~~~~~~~~~~~~~~~

The top keeps these rules.

* At most one packet starts in a beat. ``link_len`` and ``link_sl``
  belong to the lane whose ``link_first`` bit is set.
* A slice takes the lanes of its ``link_mask``. A lane goes to at most one
  slice, so a beat feeds at most two slices (the tail of the open packet and
  the head of the next).
* A packet is a first element and its ``n`` SID elements in order. The
  slice counts them from ``link_len``, and the packet is complete after
  ``n + 1`` elements.
* The top sends a slice a packet only while the slice has fewer than 8
  packets without a verdict (its credits), and a beat only while its count
  of the slice's entries leaves room (see `Buffer room`_).

The slice turns each cycle's input into at most four items, in this order:
the masked lanes below ``link_lane``, the close marker when ``LINK_CLOSE``
is selected to it, then the masked lanes at or above ``link_lane``. Without
a close the items are the masked lanes in lane order. Item ``k`` of the
slice's stream, counted over all time, is written to bank ``k mod 4`` of its
element buffer (*Kantele-ACL specification*, Element buffer). The buffer is
read one item a cycle in stream order.

Closes
~~~~~~

``LINK_CLOSE`` with ``link_select`` high closes the open packet of that
slice. The elements that the slice takes from lanes below ``link_lane``
belong to the closed packet, and those at or above it follow the close. The
top sends a close only to a slice whose packet is open on the link, and never
with more than three masked lanes for that slice in the same cycle.

A first element that reaches the read side while the packet before it is
still incomplete closes that packet. The slice spends one cycle on the close
and takes the first element in the next cycle. The top relies on this when
the next packet goes to the same slice, and sends no close then.

A packet closed either way is returned with the result of the elements it
received. *Kantele-ACL specification*, Closes lists when each is used.

Table commands
~~~~~~~~~~~~~~

A ``LINK_WRITE`` goes to every slice and ignores ``link_select``. A
``LINK_READ`` is taken by the slice with ``link_select`` high. In a command
cycle every ``link_mask`` is zero, ``link_len`` holds the entry index,
``link_sl[2:0]`` the table code and ``link_data[63:0]`` the write data. The
top sends no other command until every addressed slice has answered with
``rsp_valid``.

The slice holds the command and applies it at its next packet boundary,
the first cycle in which no packet is open at its read side (the last element
or the close of the packet before has been taken) and before the next first
element is taken. Applying takes one cycle in which no entry is taken.
Packets whose first element is taken after that cycle see the new entry, and
earlier ones the old. A slice therefore applies a command at most one
longest packet and one cycle after it arrives, as long as the words of its
open packet keep arriving. ``rsp_valid`` pulses a fixed number of cycles
after the command is applied, with the entry for a read and zero for a
write.

Returns
-------

The returns are 89 bits a slice: ``vrd_*`` (17), ``rsp_*`` (65),
``consumed``, ``ready``, ``bist_done`` and ``bist_fail`` (4). Each leaves a
slice output flop on the east edge, passes its clamp in the 3 um strip
beside that edge, on the always-on side, and is registered in the top before
any top logic uses it. ``vrd_*`` go to the slice's packet queue and
``rsp_*`` to the table sequencer, both in the east band, which the east
column's returns enter directly and the west column's reach through the
vertical channel and the east column's horizontal channel. ``consumed`` and
``ready`` go back to the dispatcher in the west band, and ``bist_done`` and
``bist_fail`` to the BIST controller in the north pocket.

``vrd_valid`` carries one result for each packet, in the order in which the
packets' first elements were sent. It is registered 6 cycles after the
packet's last element or its close is in the slice's buffer output
register, which is 8 cycles after the top drives that element when the
buffer is empty.

Buffer room
~~~~~~~~~~~

The slice never refuses a beat, so the top keeps one count for each slice:
the entries it has sent (masked lanes and close markers) less the
``consumed`` pulses it has received. The count includes the entries in
flight in both directions, so it is never below the buffer's occupancy, and
the rule of *Kantele-ACL specification*, Dispatcher keeps it at or below
``ELEMENT_ENTRIES``. A slice also stalls one cycle for every command it
applies, which a count that mirrors the slice's reads cannot see, so the
count uses ``consumed`` alone.

Reset and clear
---------------

The slice registers ``rst_n`` once and resets every other register from
that copy, so the reset acts one cycle after ``rst_n`` falls and lifts one
cycle after it rises. In reset ``ready``, ``vrd_valid``, ``rsp_valid``,
``consumed`` and ``bist_done`` are low and the element buffer is empty. The
prefix entries reset to zero. After ``rst_n`` rises, the slice's BIST engine
writes zero to every address of its four SRAMs, and ``ready`` rises 259
cycles after ``rst_n``. A BIST run leaves the prefix entries as they were. A
slice in reset or not ready returns nothing, and the top sends it nothing but
BIST control.
