Kantele-ACL specification
=========================

Kantele-ACL classifies the SRv6 packets of one 400G port. The header parser
sends each packet as 128-bit words, four to a 512-bit beat. The block turns
every word into an element, classifies the elements of a packet in one of
four identical slices, keeps the packet's best rule and sends a 160-bit
verdict east, in the order in which the packets arrived. The slices sit on a
rail that the board regulator can switch off. The top stays on the always-on
rail and keeps issuing default verdicts while the slices are off.

The block is built in ASAP7 with OpenROAD-flow-scripts for a core clock of
0.96 ns (1.042 GHz). It has two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Rail
   * - Block top
     - ``kantele_acl``
     - one
     - ``VDD``, always on
   * - Slice partition, hardened once
     - ``acl_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``VDD_SLICE``, switched by the board

What you see at the pins (ports, registers, formats and the outcome of every
request) is defined in *Kantele-ACL interface*. The slice ports and the link
protocol are defined in *Slice partition interface*. This specification does
not repeat them, and where it refers to a rule of theirs it names the section.

Data path
---------

A packet passes these units, west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
   * - Ingress register
     - ``acl_ingress``
     - top
   * - Dispatcher
     - ``acl_dispatch``
     - top
   * - Packet queues, one for each slice
     - ``acl_packet_queue``
     - top
   * - Beat link register
     - ``acl_beat_link``
     - top
   * - Slice input register, element buffer and header queue
     - ``acl_slice``, ``slice_buffer``, ``slice_header_queue``
     - slice
   * - Slice pipeline
     - ``slice_context``, ``prefix_table``, ``slice_lookup``,
       ``packet_merge``
     - slice
   * - Merge
     - ``acl_merge``
     - top
   * - Reorder buffer
     - ``acl_reorder``
     - top
   * - Action table and verdict register
     - ``acl_action``
     - top

Ingress
~~~~~~~

Every ingress input is registered at the west edge, and ``in_tready`` is
driven from a flop. A skid register behind the ingress register takes the
beat that arrives in the cycle in which the dispatcher starts to hold one,
so ``in_tready`` may fall a cycle late and no beat is lost. The reasons for
a hold are listed in *Kantele-ACL interface*, Ingress.

The BIST controller in the north pocket and the top's BIST engine in the
east band, which also clears the top's SRAMs after reset, each send a hold
that the ingress registers on arrival. ``in_tready`` therefore falls two
cycles after either hold is raised. It is gated by a reset synchronizer of
its own (``u_ingress_reset``), so it still falls as soon as ``core_rst_n``
is asserted.

Dispatcher
~~~~~~~~~~

The dispatcher takes the words of a beat in lane order and skips lanes with
``in_tkeep`` low. A beat is packed. A packet may start in any lane, the tail
of one packet and the head of the next may share a beat, and at most one
packet starts in a beat, so one beat feeds at most two slices.
With packed beats four elements a cycle are possible for every list length,
and eight-SID packets keep all four slices busy, which is the peak load for
IR drop. A beat with two first words is an interface error (see
`Error cases`_).

On a first word the dispatcher decides whether the packet is classified or
takes the bypass, following the rule of *Kantele-ACL interface*,
Classification. A classified packet goes to the least-loaded slice among
those with a free credit and room in its element buffer, and ties are broken
round robin. The choice and the load update form a one-cycle loop. Every
packet, bypassed or not, is given a 6-bit reorder tag.

Load and room come from one count for each slice: the entries sent to it
(masked lanes and close markers) less the ``consumed`` pulses received from
it. A slice has room when its count is at most ``ELEMENT_ENTRIES - 5`` (123),
which leaves space for a full beat and a close. The test reads a flag for
each slice, registered from the count that includes the cycle's own entries,
so a slice with room can take any beat in the next cycle. A packet starts
only on a slice with room, and a beat of the open packet waits in the
ingress while its slice has none. The count includes the entries in flight
both ways, so it is never below the buffer's occupancy and no buffer can
overflow. The load compare is also registered, so it reads every count as
it stood after the cycle before, and the tail words of the beat in which a
packet starts are left out of it.

The dispatcher counts the words of the open packet against its list length.
A packet is complete after ``n + 1`` words. It also runs the gap
timer and detects the malformed cases listed under `Error cases`_.
The ingress reports each port cycle to the gap timer one cycle late, as a
word taken or as ``in_tready`` high with no word, so the timer counts the
cycles as the pins see them. When it runs out, a beat still held in the
ingress register was taken before and is consumed into the packet first,
and the close then holds the next beat back, whose words are stray.

The dispatcher also keeps its own counts of what the east band frees, so
that no loop through the choice leaves the west band. It counts each slice's
credits (see `Packet queues and credits`_), the reorder tags in flight, and
the entries of the merge's bypass queue (see `Merge`_). A tag is released by
the reorder buffer's issue, which the dispatcher registers before it counts
it.

Every control from the north pocket is registered in the dispatcher on
arrival: the close at power-off or BIST start, ``rail_fail``, the slice
reset, CONTROL.enable, the On state and BIST busy, and with them the table
command's fields and the sequencer's request pulse. They all arrive one
cycle late and together, so the dispatcher sees events in the order in which
the controllers raised them. A close therefore acts one cycle after the
controller raises it. A packet whose first word is taken in that cycle can
still go to a slice, and it is closed in the next cycle, with ``truncated``
if it is incomplete. From a BIST start the registered BIST busy keeps the
close in force until the run ends. The ingress still takes beats until
``in_tready`` falls. A packet that opens from them takes the bypass and is
closed in the cycle after it opens, and its later words, whether the ingress
still holds them or they arrive after the run, are discarded. The run's wait
for an idle block then always ends.

Packet queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a packet queue (``acl_packet_queue``) of 8 entries. An
entry holds the packet's reorder tag, list length, ``sl_range`` and
``format`` flags and ``truncated`` mark, and then the slice's verdict. The
queues stand in the east band beside the merge, because in the west band the
loop of their pop through the merge missed setup by 878 ps after placement.
The dispatcher sends each push and each truncate mark from a register, and
the queue registers it again on arrival, long before the slice's verdict
can follow. A slice
returns its verdicts in its own packet order, so each verdict is paired with
the oldest entry of its queue that has none, and the merge takes the head of
a queue once its verdict is in.

Each queue gives the merge its head's tag, its ready flag and the flags
that the grant reads, all from registers, so that the pop loop through the
merge starts at flops rather than behind the 8:1 select of the head entry.
The ready register loads the next cycle's value exactly, from the
next head, count and done flags, so it adds no cycle. In every cycle the
tag register loads the tag of the entry that is the head in the next cycle,
the present head or the entry after it when the queue pops, and three
flags register whether that tag equals the reorder buffer's head tag and
the two tags after it. A push into that entry in the same cycle leaves the
tag register and its flags one cycle stale. The same push clears the
entry's done flag, so the head is not ready in that cycle, and whenever it
is ready the registers hold the head entry's tag and its compares.

The free entries of a queue are the slice's credits, and the dispatcher
counts them. A slice's count rises by one when a packet is dispatched to it
and falls by one with the queue's pop pulse, which the merge registers in
the east band and the dispatcher registers again in the west band. The count
includes the packets on their way to the queue and the pops on their way
back, so a queue never overflows.

A packet holds its credit from dispatch (cycle 1 of the latency budget)
until its pop at the merge (cycle ``10 + n``) has passed both registers,
which is cycle ``12 + n``, so 15 at most for packets of 0 to 3 SIDs. At one
packet a cycle about 15 packets are in flight across the four slices, under
4 a slice on average, and the 8 entries cover the imbalance of random
lengths.

On a rail failure every entry still without a verdict is marked
``bypass`` and ``rail_fail``. The queue does this 3 cycles after the
failure, because the dispatcher sees the failure a cycle late and its
pushes take two registers to arrive, so that pushes on their way are
marked too.

Beat link
~~~~~~~~~

The beat link register (``acl_beat_link``, instance ``u_beat_link``) in the
west band drives every dispatched beat to all four slices: four 64-bit
elements, a first flag for each lane, the list length and segments-left of
the packet that starts in the beat, and a command field, with a lane mask
and a select of its own for each slice. It goes from the top's flops to each
slice's input register with no logic between them. The slice derives every
element's context from the list length and segments-left that come with the
first element. The signals and rules are given in *Slice partition
interface*, Beat link, and the count under `Dispatcher`_ keeps every slice
within its buffer, so a slice never refuses a beat.

Closes
~~~~~~

The top sends a close on the beat link to the slice of the open packet in
these cases:

* the gap timer expires,
* power-off or a BIST start closes the open packet,
* a first word arrives before the open packet is complete, and the new
  packet goes to another slice or to the bypass.

When the new packet goes to the same slice, the top sends no close. The
slice closes the packet itself when the new first element reaches its read
side, and takes that element one cycle later. A close names the lane before
which it takes effect, so the tail of one packet, its close and the head of
the next can share a beat. In every case the packet queue marks the packet
``truncated``. A close at power-off or BIST start acts one cycle after the
controller raises it, and the BIST close stays in force until the run ends
(see `Dispatcher`_).

Table commands
~~~~~~~~~~~~~~

The table sequencer (``acl_table_seq``) sends a slice-table command on the
beat link in a cycle without a beat, for which the dispatcher holds the
ingress one cycle. A close has priority over a command in the same cycle. A
write is sent once to all four slices and completes when every slice has
pulsed ``rsp_valid``. A read selects one slice and completes with that
slice's ``rsp_valid``. The sequencer sends no other command before that.

Each slice holds the command and applies it at its next packet boundary,
when the packet open at its read side has been taken to its last element or
its close and before the next first element is taken. Applying takes one
cycle in which the slice takes no entry. Every packet whose first element is
taken after that cycle sees the new table, and every earlier one the old, so
each packet sees one table state. A slice applies a command at most one
longest packet and one cycle after it arrives, 129 cycles for 127 SIDs, as
long as the words of its open packet keep arriving. The acknowledge bound at the register port is given in *Kantele-ACL interface*,
Table commands.

Bypass
~~~~~~

A packet that is not classified goes from the dispatcher straight to the
merge with ``bypass`` set, rule 0 and priority 0. It takes no credit and no
element buffer entry, but it has a reorder tag and an entry of the merge's
bypass queue, so it leaves in order with the classified packets around
it. In Drain the older packets finish in the
slices while new ones take the bypass.

Element buffer
~~~~~~~~~~~~~~

Each slice keeps the items of its stream (elements and close markers) in an
element buffer of ``ELEMENT_ENTRIES`` = 128 entries, in four lane banks of
32. An entry is 66 bits: the 64-bit element, a first flag and a close flag,
so the buffer is 8,448 flops, the largest group of cells in the slice. Item
``k`` of the stream, counted over all time, is written to bank ``k mod 4``
at row ``(k / 4) mod 32``. A cycle gives a slice at most four items, so each
bank takes at most one write a cycle, and an entry needs no write
multiplexer, only the 4:1 select of its bank. Each entry is written on a
gated clock of its own. One entry a cycle is read, in stream order.

A header queue of 8 entries holds the list length and segments-left of each
packet whose first element has arrived, and is read when that element is
read. A slice holds at most 8 packets without a verdict, the credits of its
packet queue, so 8 entries are enough. When the buffer is empty, the next
item passes from the input register straight to the buffer output register,
so an idle slice adds no cycle of latency.

The depth comes from line rate. At 400 Gb/s and 1.042 GHz the port delivers
48 bytes a cycle, three 128-bit words, so a packet of ``n`` SIDs arrives in
no less than ``(n + 1) / 3`` cycles, while its slice needs ``n + 1`` cycles
to read it. The buffer absorbs the difference, ``2(n + 1) / 3`` entries,
which is 86 for the 127 SIDs that a segment routing header can hold. A
packet goes whole to the least-loaded slice, and that slice may still hold a
backlog when a long packet starts. In a repeating mix of 118, 78, 52 and 127
SIDs at three words a cycle, every slice holds about 35 elements when the
127-SID packet starts, which brings the need to about 121 entries. With the
entries that the registered ``in_tready`` and the round trip of the
``consumed`` pulse let in, the buffer is 128 entries, 32 a bank.

Slice pipeline
~~~~~~~~~~~~~~

Each slice has one pipeline, and its element buffer stands between the
first two stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Input register
     - Link inputs registered. The beat's items are formed in stream order
       and written to the element buffer.
   * - Buffer output register
     - Item read from the buffer, or from the input register when the buffer
       is empty. The context of an element is formed. A close marker, or a
       first element behind an incomplete packet, closes the open packet.
   * - Lookup 1
     - Field tables A and B read. Prefix match, first stage.
   * - Lookup 2
     - Combine table read. Prefix match, second stage, gives the locator
       class.
   * - Lookup 3
     - Combination table read.
   * - Result register
     - Priority and rule index of the element.
   * - Packet merge
     - Best result of the packet so far.
   * - Verdict output register
     - ``vrd_*`` after the last element or a close.

An SRAM read result drives the next SRAM's address in the same cycle (clock
to output 0.22 ns, setup 0.05 ns, typical view only). The prefix table is
held in flops, ``PREFIX_ENTRIES`` entries of which 20 to 32 are accepted.

A table command waits in a command register for the slice's next packet
boundary (see `Table commands`_), and ``rsp_*`` follows a fixed number of
cycles after it is applied. After ``rst_n`` rises the slice's
BIST engine (``slice_bist``) clears its SRAMs and prefix table, then raises
``ready``.

Merge
~~~~~

The merge (``acl_merge``) has five sources: the heads of the four packet
queues, each holding its slice's verdict (taken after the clamps) beside
the tag, length and flags of its packet, and a bypass queue of 8 entries.
It writes one verdict a cycle into the reorder buffer. The order in which
waiting sources are served does not change the output order, because the
reorder buffer restores it.

The merge grants one source a cycle, in this order of priority:

#. the source whose head tag is the reorder buffer's head tag,
#. the source whose head tag follows the head tag,
#. the lowest ready source.

The reorder buffer registers the grant before it uses it (see `Reorder
buffer`_), so a head granted in one cycle issues in the next, while the head
tag still names it. Every tag in flight is unique, so when no source holds
the head tag, that verdict is already in the reorder buffer or still in a
slice, and the tag after it is the next one the reorder buffer needs.
Preferring it keeps one verdict a cycle issuing when packets finish in tag
order across the slices.

The grant is made from registered flags alone. Each source registers its
ready flag and the compares of its head tag with the reorder buffer's head
tag and the two tags after it, which the reorder buffer keeps in registers
of their own. The compares are a cycle old when the grant reads them, and
the reorder buffer's registered issue of that cycle says whether the head
has moved on by one, so it selects between them. The grant is formed from
the same flags by the merge, for its write to the reorder buffer, and by
each packet queue, for its own pop (``acl_pkg::merge_grant``), so a pop
never crosses the east band twice in one cycle.

The bypass queue takes the verdicts of bypassed packets, at most two a
cycle (the open bypassed packet as it ends, and a new one that ends in its
first beat). They come from the dispatcher's registers and are registered
again on arrival. Like a packet queue, the bypass queue keeps its ready
flag, its head's tag and that tag's compares in registers, loaded for the
slot read in the next cycle. A push that lands in that slot in the same
cycle is forwarded into them, so they hold the head entry's values whenever
the queue is not empty. The merge returns each pop of a packet queue and of the bypass queue to the dispatcher
as a registered pulse. The dispatcher's count of the bypass queue includes
the entries on their way, and a beat that may need an entry waits unless
the count leaves three entries free, one of them for a close that comes
without a beat. The queue holds 8 entries, so that bypass traffic keeps its
rate over this loop of several registers.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer is a 64x64 1R1W register file, written at the verdict's
tag and read in tag order. It registers the merge's grant (valid, tag and
status) on arrival, beside the array, and drives the written flags, the
array's write port and the head bypass from that arrival register. A
verdict in the arrival register whose tag equals the head tag bypasses the
array, whatever else the buffer holds. The buffer makes that compare itself,
between the arrival register and its own head tag. Without this head bypass
a long packet followed by a short one would leave at ``n + 16`` or later
(see *Kantele-ACL design review*, R6).

Action table
~~~~~~~~~~~~

The action table holds 512 rules of 128 bits in two 256x128 SRAMs, banked by
bit 8 of the rule index. The read takes two cycles. A write from the register
port holds the reorder head for one cycle to get its slot.

Verdict register
~~~~~~~~~~~~~~~~

The 160-bit verdict is the 128-bit action and the 32-bit status, registered
at the east pins. ``out_tvalid`` comes from a flop through the reset gate
described under `Resets`_. There is no ready, and the queue manager takes
at most one verdict a cycle.

Contexts and tags
-----------------

Two different things are called a tag in this design. The *context tag* of
an element is 0 for the outer source and 1, 2 or 3 (visited, active,
pending) for a SID, from its index and segments-left. With the *final* flag
it forms the 3-bit context ``{final, tag}``. The table of contexts is in
*Kantele-ACL interface*, Element context. ``slice_context`` computes it from
the packet's list length and segments-left in the header queue and the
element's position in the packet.

The *reorder tag* is the 6-bit number that the dispatcher gives a packet.
It addresses the reorder buffer and travels in the packet queue.

Priorities and the merge rule
-----------------------------

The rule that picks a packet's result is given in *Kantele-ACL interface*,
Classification. Every element of a packet is classified in the same slice,
so only the slice's packet merge compares priorities. The top merge orders
verdicts and never compares them.

The packet merge is a one-cycle loop. It compares the 16-bit value
``{priority, ~rule}`` of the new result with the held one and keeps the
larger, which gives the higher priority and, among equal priorities, the
lower rule index. The first element of a packet loads the register without
a compare.

Tables
------

The entry layouts, the addressing of each table and the order of the
lookups are defined in *Kantele-ACL interface*, Classification and Table
commands. The table below gives where each table is kept.

.. list-table::
   :header-rows: 1

   * - Table
     - Level
     - Storage
     - Entries x bits
   * - Prefix
     - slice
     - flops
     - ``PREFIX_ENTRIES`` x 59
   * - Field A, field B
     - slice
     - ``fakeram7_256x32``, one each
     - 256 x 32
   * - Combine
     - slice
     - ``fakeram7_256x32``
     - 256 x 32
   * - Combination
     - slice
     - ``fakeram_256x64``
     - 256 x 64
   * - Action
     - top
     - two ``fakeram_256x128``
     - 512 x 128

A write to a slice table goes to all four slices, and a read names one.
Every SRAM is cleared after its domain's reset, so a small rule set that
you load is a complete one.

Register port and its crossing
------------------------------

The register port runs on ``cfg_clk`` and is split into a cfg half
(``acl_cfg_port``) and a core half (``acl_regs``). The cfg half registers the
four-phase handshake of *Kantele-ACL interface*, Register port, and passes a
request level to the core through a two-flop synchronizer. The address,
write flag and write data are held stable while the request is high, so the
core samples them as held values without synchronizers. The core carries out
the access, returns a done level with the read data held, and the cfg half
raises ``cfg_ack`` from a flop.

The held buses are bounded with ``set_max_delay`` to less than the
synchronizer's delay, with no hold check. A core idle flag crosses back
through its own synchronizer, and the cfg half passes on no new request
until it is high. This keeps a late done of a request that a ``cfg_rst_n``
withdrew from ending the first request after that reset.

``acl_regs`` makes the immediate checks of a table command and ends it with
STATUS[9] where *Kantele-ACL interface*, Table commands, says so. Slice-table
commands go to the table sequencer and the beat link, and action-table
commands go to the action table.

The table sequencer and the action table stand in the east band and
register a command on arrival. The sequencer sends the dispatcher a request
pulse, the dispatcher answers with a registered pulse once the command is on
the beat link, and the sequencer registers each slice's ``rsp_valid`` and
``rsp_data`` before it uses them. ``acl_regs`` in turn registers what comes
back from the bands: a command's done, error and read data, the slices'
ready, the busy flag of STATUS[8] and the dispatcher's error pulses. Each of
these registers adds a cycle to a command, and STATUS and ERRORS show an
event in the bands a cycle or two after it. The acknowledge bound of
*Kantele-ACL interface*, Table commands, includes them.

Power sequence
--------------

The power controller (``acl_power_ctrl``) switches the slice rail through
``pwr_slice_en`` and watches ``pwr_slice_good`` through a two-flop
synchronizer. The state codes and the outcome of every request and event
during a sequence are defined in *Kantele-ACL interface*, Power control. The
normal cycle is summarized here.

.. list-table::
   :header-rows: 1

   * - State
     - Left when
     - Next
   * - Off
     - On request
     - Wait for rail low
   * - Wait for rail low
     - synchronized good is seen low
     - Wait for rail high
   * - Wait for rail high
     - synchronized good is high
     - Reset
   * - Reset
     - slice reset has been held for its length
     - On
   * - On
     - Off request
     - Drain
   * - Drain
     - every packet held by the slices has its verdict, and no table command
       is in flight
     - Off

A rail failure in Reset, On or Drain skips Drain. Isolation asserts at once
and the sequence goes down to Off as from Drain, while the merge issues the
verdicts of the packets that the slices held.

Wait for rail low is the state that makes an On request after a short off
safe. A rail that still holds its charge would otherwise give a stale good,
and the slices would be released on a rail that then drops. The controller
keeps ``pwr_slice_en`` low until good has been seen low.

In Reset the slice clocks run while slice reset is held. Reset is lifted
first and isolation is released after it. On the way down isolation asserts
first, then slice reset, clock stop and ``pwr_slice_en`` low, and the Off
request is acknowledged last.

The controller registers the idle flag of the bands, which is high when
every credit is back at the dispatcher and no table command is in flight. In
Drain it waits 5 cycles before it trusts the flag, because the close reaches
the dispatcher a cycle after Drain starts and the flag takes two registers
to come back.

``pwr_slice_en``, the isolation controls and the slice clock enables are
driven from flops and forced on by ``scan_mode`` in gates after those flops.
Scan shift data in the controller's flops can then never cut the slice rail
or close the clamps. The isolation control and the clock enable of each
slice come from copies of the controller's registers beside the slice
(``acl_enable_stage``), each of which takes the same next value and reset as
its original and so holds the same value in every cycle.

.. list-table::
   :header-rows: 1

   * - Copy
     - Of
     - Drives
     - Beside it, because
   * - ``gen_slice[s].u_iso_enable``
     - ``connect_q``
     - ``slice_iso_n[s]``, the slice's 89 clamp gates
     - the single ``connect_q`` in the north pocket reached the 356 clamp
       gates through 585 ps of buffers in the placed top of 6dad04d
   * - ``gen_slice[s].u_clk_enable``
     - ``clock_q``
     - the slice clock gate's enable
     - the gate is clocked ahead of the registers by the slice's own clock
       latency, and the enable from the north pocket missed setup at the
       gates by 79.5 ps after global route in trial ``tv3``

Resets
------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``tap_trst_n`` enters through a
synchronizer (``reset_sync``, two DFFASRHQNx1 cells). It asserts at once,
releases on its own clock, and is bypassed in ``scan_mode``. Every register
behind it resets synchronously, because the kit's scan flops have no
asynchronous reset. The port of a domain is gated by its synchronized reset,
so no port takes a transfer while the logic behind it is in reset.

The core reset's synchronizer (``u_core_reset``) stands in the north
pocket. The west and east bands take its output through a one-flop stage
each (``acl_reset_stage``, instances ``u_west_reset`` and ``u_east_reset``),
which ``scan_mode`` holds released as it does the synchronizer, so the bands
enter reset and leave it one cycle after the north pocket. ``in_tready`` and
``out_tvalid`` are gated by synchronizers of their own on ``core_rst_n``
(``u_ingress_reset`` in the west band, ``u_verdict_reset`` in the east band),
so both still fall as soon as ``core_rst_n`` is asserted.

A copy of the core reset's synchronizer in ``cfg_clk`` (``u_core_reset_cfg``)
tells the register port's cfg half that the core is in reset. Since it
asserts at any time, one flop alone samples it: the acknowledge flop, which
is not set while the copy is asserted. The request and the read word follow
from flops that do not see it, and no synchronizer stage on the way to that
flop is reset by it. A request whose acknowledge is stopped stays up, and the
core carries it out again after its reset. At the edge at which the reset
asserts, a request is either acknowledged or carried out again, never both.

Each reset's minimum length, and what a reset of one domain alone does, are
defined in *Kantele-ACL interface*, Clocks and resets. The clock of a domain
must run during its reset. A synchronous reset clears every register of its
domain at the first edge after the synchronizer asserts, or at the second
in the bands, so each minimum length leaves margin for its domain. Each side
of a crossing is reset by its own domain, and the outcome on the other side
is the one stated for a reset of one domain alone.

The slices have a fourth reset, ``rst_n`` from the power controller. It is
held in Off, in both Wait states and in Reset, where the slice clock runs.
After ``rst_n`` rises each slice clears its SRAMs and prefix table before it
raises ``ready`` (see *Slice partition interface*, Reset and clear).

Error cases
-----------

The outcome of each malformed packet and of each failed register command is
defined in *Kantele-ACL interface*, Malformed packets, Table commands and
Power control. This section says where each is found.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Carried by
   * - First word before the open packet is complete, gap timer expired,
       Off request or BIST start with a packet open
     - dispatcher
     - close on the beat link, or the slice's own close (see `Closes`_),
       ``truncated`` in the packet queue
   * - Word with no packet open
     - dispatcher
     - ERRORS.stray
   * - Two first words in one beat
     - dispatcher
     - ERRORS.format, ``format`` in the packet queue
   * - Segments-left out of range
     - dispatcher, at the first word
     - ``sl_range`` in the packet queue
   * - Rail failure
     - power controller
     - ``bypass`` and ``rail_fail`` on every packet in the packet queues,
       STATUS[7]
   * - Table command that cannot be carried out
     - ``acl_regs``, or ``acl_table_seq`` on a rail failure
     - STATUS[9]

The packet queues carry the flags beside each packet, so the merge joins
them to the slice verdict and the status is complete without widening the
returns. On a rail failure the merge issues the verdicts of the packets in the
queues in order, without waiting for slice returns.

Latency
-------

The latency bound is stated in *Kantele-ACL interface*, Latency and
throughput. The budget below reaches ``n + 15``, the bound itself.

.. list-table::
   :header-rows: 1

   * - Cycle after the first word is taken
     - Where the first element is
   * - 1
     - dispatcher decides, beat link register in the top
   * - 2
     - slice input register
   * - 3
     - buffer output register, through the element buffer or its bypass
       when the buffer is empty
   * - 4 to 6
     - field, combine and combination reads
   * - 7
     - result register
   * - 8 + n
     - packet merge holds the last element's result
   * - 9 + n
     - slice verdict output register
   * - 10 + n
     - merge queue in the top, after the clamp
   * - 11 + n
     - merge grant registered beside the reorder buffer
   * - 12 + n
     - reorder buffer write or head bypass
   * - 13 + n to 14 + n
     - action table read
   * - 15 + n
     - verdict register

Each partition link has one register on each side. The registered merge
grant takes the one cycle that the bound left spare, so no partition link
can take a second register. The budget
holds when the slice's buffer is empty. Elements of earlier packets still in
it are contention, which the bound excludes. Bypassed packets do not pass
the slices, and *Kantele-ACL interface* sets no bound on their latency.

Throughput
----------

Each slice takes one element a cycle, so a packet of ``n`` SIDs costs
``n + 1`` slice cycles, and four slices give four elements a cycle. At
400 Gb/s long lists need three elements a cycle. A packet goes whole to one
slice, and its element buffer lets that slice take the packet at line rate
up to 127 SIDs, with the backlog derived under `Element buffer`_. Longer
lists, up to 255 SIDs, are classified correctly but may run below line rate,
since the ingress waits whenever the slice's buffer is full. The packet rate
is set by the credits (see `Packet queues and credits`_) and by the
dispatcher's one-cycle choice.

The testbench prints each rate and the latency as a FIGURE line. The goals
are those of *Kantele-ACL interface*, Latency and throughput.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Run
     - Traffic
     - Measured
   * - ``sustained_elements_per_kcycle``
     - ``test=workload``
     - eight-SID packets, a full beat every cycle
     - 4000
   * - ``sustained_packets_per_kcycle``
     - ``test=short_packets``
     - random packets of 0 to 3 SIDs, one packet a beat
     - 1000
   * - ``long_list_elements_per_kcycle``
     - ``test=long_lists``
     - random mix of 8 to 32 SIDs, a full beat every cycle
     - 4000
   * - ``very_long_list_elements_per_kcycle``
     - ``test=over_32``
     - the lowest of four parts, each at a full beat every cycle:
       back-to-back packets of 63 SIDs (4000) and of 127 SIDs
       (4000), the repeating mix of 118, 78, 52 and 127 SIDs
       (3469) and that of 108, 72, 48 and 127 SIDs
       (3545)
     - 3469
   * - ``verdict_latency_over_n_max``
     - ``test=latency``
     - single packets of 0 to 32 SIDs with gaps, short packets right behind
       long ones, counted only for packets with no earlier verdict
       outstanding
     - 15

The rate figures count elements or packets over a thousand cycles. The
measured column is the bench on the RTL of commit aa716e4.

Test
----

Every SRAM has a march BIST. Each slice has an engine for its four SRAMs
(``slice_bist``), and the top has one for its three (``acl_top_bist``). The
engine's write path also clears the SRAMs after reset. The BIST controller
(``acl_bist_ctrl``) runs in ``core_clk`` and is started from the TAP data
register (``acl_tdr``) on ``tck``. The start crosses as a pulse of one
``tck`` cycle through a two-flop synchronizer, and the controller starts a
run on its rising edge. Neither the synchronizer nor the edge detector is
reset, so through a core reset they follow the request, and a request left
high from power-up or held by a TAP reset with ``tck`` stopped never starts a
run. Busy and done cross back through one two-flop synchronizer and one more
register, and the 19 fail bits are captured while the synchronized done is
high. For three ``tck`` cycles after a start the data register reports busy
and not done, until the core's answer has come back. The controller
registers the engines' done and fail bits and the idle flag of the bands on
arrival. After it raises the ingress hold it waits 6 cycles before it trusts
the idle flag, because the hold reaches the ingress a cycle late and the
flag takes two registers to come back, so that a beat taken as
``in_tready`` falls is counted. A packet that opens from such a beat is
closed by the dispatcher, whose BIST close stays in force for the whole run
(see `Dispatcher`_), so the idle flag always rises. The register
fields and the run's effect on traffic are defined in *Kantele-ACL
interface*, TAP test data register.

Scan has 36 chains: four in the top and eight in each slice, none over 1,500
flops. The scan ports are declared in the RTL, the flow stitches the chains,
and the top's ``scan_out`` is gated by ``scan_mode``, so it is constant in
functional modes. Inside each slice the flow ends every chain with an AND
gate under ``scan_en``, so that the slice's ``scan_out`` is 0 in functional
mode as well, since the chains' last flops have no reset. A slice needs eight chains because it holds 10,513 flops,
8,448 of them in the element buffer and ``59 x PREFIX_ENTRIES`` in the prefix
table. The top, with 4,060 scan flops at placement (commit aa716e4), needs
four. The flow's stitching gives chains of 1,015 flops in the top and 1,308
to 1,315 in a slice, so a load takes 1,315 ``tck`` cycles. What
``scan_mode`` forces is listed in *Kantele-ACL interface*, Scan.

Memories
--------

The block has 19 SRAMs. The power figures are used for IR drop only. The
macros have typical views only, so every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - Function
     - Rows x bits
     - Macro
     - Size (um)
     - Count
     - Power for IR (mW each)
   * - Field tables A and B, combine table
     - 256 x 32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 12
     - 1.5
   * - Combination table
     - 256 x 64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2.5
   * - Action table
     - 256 x 128
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 4.0
   * - Reorder buffer
     - 64 x 64, 1R1W
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 1.5

Every pin of these macros is on the left edge, on M4. The kit's behavioural
models do not fit (the fakerams OR their writes, and the register file model
has the wrong ports), so the project has its own models. The RTL reaches
each macro through a wrapper (``sram_256x32``, ``sram_256x64``,
``sram_256x128``, ``regfile_64x64``). A slice holds 7 mW of SRAM and the top
9.5 mW.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 0.96 ns
     - data path, tables, BIST, power controller
   * - ``cfg_clk``
     - 4 ns, asynchronous to ``core_clk``
     - register port
   * - ``tck``
     - 10 ns, asynchronous to ``core_clk``
     - TAP data register and scan shift

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Conditions
   * - ``func``
     - top and slice
     - slices on, all three clocks
   * - ``func_off``
     - top
     - slices off, isolation asserted, bypass verdicts
   * - ``shift``
     - top and slice
     - ``scan_mode`` and ``scan_en`` high, every register on ``tck``

At the slice level ``shift`` names its clock ``tck`` on the slice's
``core_clk`` port.

In ``scan_mode`` a clock mux in the top (``clk_mux``) replaces ``core_clk``
and ``cfg_clk`` with ``tck``. The slice clocks pass one clock gate each
(``clk_gate``) in the top, which the power controller closes in Off. Clock
muxes, clock gates and synchronizers are wrapper modules around kit cells,
and no other module instantiates a clock or synchronizer cell.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Structure
   * - register request, core idle
     - ``cfg_clk``, ``core_clk``
     - ``core_clk``, ``cfg_clk``
     - ``sync_2ff``, held buses beside it
   * - register done and read data
     - ``core_clk``
     - ``cfg_clk``
     - ``sync_2ff``, held data beside it
   * - ``pwr_slice_good``
     - board
     - ``core_clk``
     - ``sync_2ff``
   * - BIST start
     - ``tck``
     - ``core_clk``
     - pulse through ``sync_2ff`` without reset, rising edge detected
   * - BIST busy, done and fail
     - ``core_clk``
     - ``tck``
     - ``sync_2ff``, fail bits captured with done
   * - resets
     - pins
     - each domain
     - ``reset_sync``

Clock trees
-----------

The slice's tree is the tree builder's own, from the ``core_clk`` pin at the
middle of the west edge. The top's core tree is planned
(flow/clock_trunk.tcl and flow/clock_balance.tcl) before the tree builder
runs:

- The core clock mux stands at the ``core_clk`` port at the north end of the
  vertical channel, with a root buffer beside it and nothing else on its
  output.
- The root's sinks form groups, each with a tap buffer: each slice clock
  gate, each SRAM (beside its clock pins), the top's clock gates in tiles
  of 32 um, and the other registers of the west band, the east band, the
  north pocket and the channels.
- The root buffer drives the slice gates' taps, and every other tap hangs
  on a delay line at the root. BUFx12 trunk buffers stand along the
  shortest free path, at most 70 um apart and at every fork, and the
  trunk's long nets take twice the spacing. Each slice clock pin is driven
  by a BUFx24 beside it.
- The tree builder builds only the trees below the register taps and
  behind the top's own clock gates, with no wire repeater on a clock net.
- After the tree, every tap is delayed to the slices' registers (the slice
  pin plus the middle of the view's clock tree paths), and every leaf to
  the latest leaf, in steps of one BUFx12 (about 23.6 ps at SS).

``tck`` and ``cfg_clk`` take the tree builder's trees behind delay lines of
30 and 23 BUFx12 (flow/clock_delay.tcl), so that their registers meet the
core tree's in shift and at the register port's crossings.

.. list-table:: Insertion delay and skew, SS, ``func``
   :header-rows: 1

   * - Tree
     - Expected
     - Routed top on the signed-off slice
   * - slice, ``core_clk`` pin to its port registers
     - about 345 ps, port registers within 48 ps of their mean (5% of the
       period)
     - 344.2 ps mean, port skew 18.4 ps (the slice's sign-off at 672c659,
       and the same on its rebuild signed off at 00f1980)
   * - top, ``core_clk`` port to the top's port registers
     - the slices' registers (a slice's pin plus its own tree), port
       registers within 48 ps of their mean, every leaf within half a
       BUFx12 step of the latest
     - 637.8 ps mean, port skew 35.5 ps (the top's sign-off at e1b34d7,
       runs/bist_close_build.rst; 608.2 ps and 45.0 ps at 8214744)
   * - top, ``core_clk`` port to the four slice clock pins
     - within 10 ps of each other
     - 396.0 to 407.7 ps (11.7 ps, over the bound; ``make report-clocks``
       at e1b34d7)
   * - ``cfg_clk`` and ``tck`` port registers
     - within 5% of their periods (200 ps and 500 ps) of their mean
     - port skew 1.3 ps and 1.7 ps (sign-off at e1b34d7)

The top's tree reaches every register clock pin within 60 ps of slew at TT
(43.8 ps at worst at e1b34d7). On build ``ndr`` one leaf net reached the two isolation
copies of the east strip over 167 um (114.2 ps), and the route ECO gives
each a leaf buffer halfway along its wire.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contains
   * - Always on
     - ``VDD``, 0.7 V
     - the top, clamps and power controller included
   * - Slice
     - ``VDD_SLICE``, 0.7 V, switched by the board regulator
     - ``u_slice0`` to ``u_slice3``

Both domains share ``VSS``, which must be joined in metal between the
partitions and the top. Every slice output passes an AND clamp
(``iso_clamp``) on the always-on side, held low while isolated, so valid,
ready and data all clamp low. The clamps are open in ``scan_mode``. Both
rails are at the same voltage, so there are no level shifters, and the
slices keep no state through an off.

Floorplan
---------

The die is a 1.6:1 rectangle of 399.6 x 249.75 um, sized from the
partitions (see `Sizes`_). The four partitions, each 156.222 x 98.28 um,
stand in two columns with 12 um channels between them, with the top's bands
to the west and east and its pockets to the south and north. Every slice is
placed R0.

The outline follows from the partition width ``w`` and height ``h``, the
west band ``b`` of 30 um, the channels of 12 um and the south pocket of
40 um. The die is ``H`` high, the west column's ``52 + 2h`` and the core
margin of 1.08 um, rounded up to whole rows, and ``W`` = 1.6 ``H`` wide,
rounded up to whole sites. The east band takes the rest of the width,
``e = W - b - 2w - 12``. The table gives the lower left corners from these
rules. ``place_macro`` aligns a slice's pins to the tracks, which can move
it by a few hundredths of a um.

.. list-table:: Outlines, lower left corner (um)
   :header-rows: 1

   * - Object
     - x
     - y
     - Size
   * - West band
     - 0
     - 0
     - ``b`` x ``H``
   * - ``u_slice2``
     - ``b`` (30)
     - 40
     - ``w`` x ``h``
   * - ``u_slice0``
     - ``b`` (30)
     - ``52 + h`` (150.28)
     - ``w`` x ``h``
   * - Vertical channel
     - ``b + w`` (186.222)
     - 0
     - 12 x ``H``
   * - ``u_slice3``
     - ``b + w + 12`` (198.222)
     - 1.08, the core edge
     - ``w`` x ``h``
   * - ``u_slice1``
     - ``b + w + 12`` (198.222)
     - ``13.08 + h`` (111.36)
     - ``w`` x ``h``
   * - East band
     - ``b + 2w + 12`` (354.444)
     - 0
     - ``e`` x ``H``, ``e`` = 45.156
   * - Keep-out
     - ``0.4 W - 17.5`` (142.34)
     - 0
     - 35 x 35

The west column stands on the south pocket and reaches within 1.19 um of
the die's north edge. The east column stands on the core's south edge and
leaves a north pocket of ``H - 13.08 - 2h`` (40.11 um) above ``u_slice1``.

The keep-out for the chip's voltage and process monitor is 35 x 35 um on the
south edge, centred 40% from the west edge. It gets a placement blockage and
routing blockages on M1 to M7, so only M8 and M9 cross it. It lies in the
south pocket, 5 um under ``u_slice2``, which requires ``0.4 W - 17.5`` to be
at least ``b`` and ``0.4 W + 17.5`` at most ``b + w``.

Global placement keeps each of the top's units in a region, chosen by
instance name.

.. list-table:: Regions of the top's units
   :header-rows: 1

   * - Region
     - Units
   * - West band
     - ingress register ``u_ingress``, dispatcher ``u_dispatch``, beat link
       register ``u_beat_link``, the band's reset stage ``u_west_reset`` and
       the ``in_tready`` reset synchronizer ``u_ingress_reset``, with the
       ingress pins on the west edge
   * - East band
     - merge ``u_merge``, reorder buffer ``u_reorder`` with its register
       file, action table ``u_action`` with the two action SRAMs and the
       verdict register at the east pins, top BIST engine ``u_top_bist``,
       table sequencer ``u_table_seq``, the four packet queues, the band's
       reset stage ``u_east_reset`` and the ``out_tvalid`` reset
       synchronizer ``u_verdict_reset``
   * - North pocket, above the east column
     - ``u_cfg_port``, ``u_regs``, ``u_power``, ``u_tdr``, ``u_bist_ctrl``,
       ``u_scan_out``, the reset synchronizers ``u_core_reset``,
       ``u_core_reset_cfg``, ``u_cfg_reset`` and ``u_tap_reset``, and the
       two clock muxes, under their north pins
   * - A strip of 3 um beside each slice's east edge
     - that slice's clamps, on the always-on side
   * - A box of 3 x 8 um beside each slice's ``core_clk`` pin on its west
       edge, cut out of the west band for the west column
     - that slice's clock gate and clock enable stage, so that the gated
       clock does not cross the slice (in the revision 2 pass, with the
       gate in the east strip, its output took 354 ps of wire at the fast
       corner to ``u_slice0``'s clock pin under global route's parasitics)
   * - South pocket
     - the keep-out, and no cells, so that no net runs east through the gap
       between the keep-out and ``u_slice2`` (runs/top_routing.rst)

The east band's three SRAMs stand in one column, from south to north the
action table's low bank, the reorder buffer and the action table's high
bank. They are mirrored, so that their pins face the logic east of them, and
the reorder buffer stands level with the east column's horizontal channel,
where the west column's returns arrive.

Every slice input stands on the slice's west edge, beside the beat link,
with ``core_clk`` at the middle of that edge, and every output leaves on the
east edge (see *Slice partition interface*, Pins). No other edge faces open
space in every instance, because the north edge of ``u_slice0`` lies at the
die's north edge and the south edge of ``u_slice3`` at its south edge.
``core_clk`` enters the die at the north end of the vertical channel.

The west column takes the beat link straight across the west band's east
edge. The east column takes it through the west column's horizontal channel
and the vertical channel, and the west column's returns reach the east band
through the vertical channel and the east column's horizontal channel. The
table counts the top's wires in each channel against the tracks of M4 to M7
across its 12 um (M4 at 0.048 um, M5 at 0.048 um, M6 at 0.064 um and M7 at
0.064 um), and leaves M2 and M3 to the cells. Each slice's 89 returns are
counted as crossing to the east band, which is a bound for ``consumed`` and
``ready``, since they turn back to the dispatcher. The 12 inputs of a slice
besides the beat link (``core_clk``, ``rst_n``, ``bist_start``, ``scan_en``
and ``scan_in``) come from the clock gate, the north pocket and the scan
ports, and are counted in every channel through which they may reach the
slice's west edge.

.. list-table:: Channel wires
   :header-rows: 1

   * - Channel
     - Wires
     - Tracks
   * - West column's horizontal channel
     - 314 at most, the beat link to the east column (280 shared, 5 own for
       each east slice) and the 24 other inputs of ``u_slice0`` and
       ``u_slice2``
     - 437 on M4 and M6
   * - Vertical channel, between the two horizontal channels
     - 394, the branch of the beat link to ``u_slice3`` (285) with its 12
       other inputs, the returns of ``u_slice0`` (89) and the 8 scan outputs
       of ``u_slice2`` on their way to the north pocket
     - 437 on M5 and M7, less the M7 supply straps
   * - East column's horizontal channel
     - 178, the returns of ``u_slice2`` and ``u_slice0``
     - 437 on M4 and M6

The vertical channel stays within 394 wires only if the branch to
``u_slice1`` and the returns of ``u_slice2`` keep out of its part between
the two horizontal channels, which is 26.92 um high. A slice's link pins must
therefore stand at least 26.92 um above its south edge, and its returns at
least 26.92 um below its north edge. Each other input of ``u_slice1`` that
stands lower adds one wire. The counts hold without the slice's M6
corridors.

Inside a slice the element buffer stands at the link inputs on the west
side, the four SRAMs stand in a row with pin channels between them
(41.8 um of macro width, 42 um high), the prefix table is near the input
side and the packet merge near the output side.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``in_*``
     - 522
   * - East
     - ``out_*``
     - 161
   * - North
     - ``cfg_*``, ``tap_*``, ``pwr_*``, ``scan_*``, clocks and resets
     - 171
   * - South
     - none
     - 0

.. list-table:: Bumps on the 50 um grid of each rail
   :header-rows: 1

   * - Rail
     - Where
     - Bumps
   * - ``VDD_SLICE``
     - supply positions over the partitions
     - 24
   * - ``VDD``
     - the other supply positions
     - 16
   * - ``VSS``
     - offset by half a pitch from the supply positions
     - 32

.. list-table:: Layers
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - partition signals and grid, with the partition's supply pins on M6,
       and top signals in the channels and on the tracks that a slice's
       abstract leaves free on M4 and M6
   * - M7
     - top signals, over the partitions too, and the top's M7 supply straps
   * - M8, M9
     - power straps of the top, fed from the bumps

Power grid and IR drop
----------------------

Each partition has its own grid up to M6. The top adds M8 and M9 straps of
2 um every 3.125 um over the whole die, supply and ``VSS`` alternating, fed
from bumps, so that no cell draws its current along one layer from far
away. Over the slices two supply tracks in every eight carry ``VDD``, so
``VDD`` crosses each slice every 25 um in both directions, and each SRAM
has dense straps of its own on M5 to M7 (runs/top_grid.rst). Each rail has
its bumps on a 50 um grid. The supply bumps over
the partitions carry ``VDD_SLICE`` and the others ``VDD``, and the ``VSS``
bumps stand on the same pitch, offset by half a pitch. Sign-off feeds each
rail at its bump positions over the pad's area, never at every strap. An
early IR run on the placed top checks this before routing.

The limit is a static drop of 3% of supply at 1.25 times peak power, where
peak is every slice taking one element a cycle on eight-SID packets (the
workload run). Static drop scales with current, so the limit is 2.4% at
peak. The drops of the two levels add on ``VDD_SLICE``, so the share is:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - At 0.7 V
   * - Slice
     - 0.3%
     - 2.1 mV
   * - Top
     - 2.1%
     - 14.7 mV
   * - Sum
     - 2.4%
     - 16.8 mV

At peak the slices draw about 1.5 W/mm2, so each ``VDD_SLICE`` bump feeds
3.75 mW (one 50 x 50 um cell). This is close to the density at which a 50 um
grid has given 1.3% with a pad's area as the feed, so the mesh of wide M8
and M9 straps covers the die rather than only the bumps. The SRAM power is
taken from the memory table.

Timing targets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 29 ps of
uncertainty, and hold at SS and FF with 8 ps. The macros have typical views
only and are derated 10%. SLVT cells are at most 25% of the cell count.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Left inside the block
   * - ``in_*``
     - ``func``, ``func_off``
     - 0.384 ns, inputs and ``in_tready``
     - 0.547 ns, flop setup included
   * - ``out_*``
     - ``func``, ``func_off``
     - 0.48 ns
     - 0.451 ns, clock to output included
   * - ``cfg_*``
     - ``func``, ``func_off``
     - 1.8 ns of 4 ns
     - 2.171 ns
   * - ``tap_*``
     - every mode
     - 4 ns of 10 ns
     - 5.971 ns
   * - every port
     - ``shift``
     - 4 ns of 10 ns
     - 5.971 ns

The figures inside the block are the period less the budget and the setup
uncertainty. Driver and loads at the ports are given in *Kantele-ACL
integration*, Port electrical. Two SRAMs in series take 1.1 x (0.22 + 0.05)
= 0.297 ns, which leaves 0.634 ns of the cycle for the wire between them.
Every timing exception has a written reason in the constraints.

Sizes
-----

The floorplan is sized from the synthesis of revision 2, with
``PREFIX_ENTRIES`` at 20, and runs/floorplan.rst derives the
sizes from it. The estimates are the customer's, and the planned counts
follow from the units of revision 2. A slice grows from its former 17,843
cells mainly by the element buffer's 8,448 flops and its read multiplexer,
and the top loses the four element buffers and links that it held. The
measured counts are the flow's synthesis in the full pass of revision 2
(slice at commit 8b2488b, top at commit abee3ad), read by ``make
slice-cell-count`` and ``make top-cell-count``, and the flows' synthesis
reports of the closure's RTL (slice at 72bc689, top at 0f8fdf9). The
partition and die stay as frozen; the slice's select copies add about 3%
to its cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Estimate
     - Measured
   * - ``ELEMENT_ENTRIES``
     - see `Element buffer`_
     - 128, 8,448 flops
     - fixed
   * - ``PREFIX_ENTRIES``
     - the value within 20 to 32 that brings the cell counts nearest the
       estimates
     - 28 planned
     - 20
   * - Slice cells
     -
     - 24,000 (30,000 to 36,000 planned)
     - 32,522 with the element buffer's select copies (31,545 at 6dad04d,
       of which 10,513 flops)
   * - Top cells
     -
     - 14,000 (about 16,000 planned)
     - 18,943 with the registered merge grant, the isolation copies and the
       dispatcher's count choices, by the flow's synthesis report at
       a156ce7 (17,017 at 6dad04d, of which 3,970 flops)
   * - Block cells
     - 4 x slice + top
     - 110,000 (136,000 to 160,000 planned)
     - 149,031 (143,197 at 6dad04d)
   * - Slice SRAM area
     - 3 x 351.12 + 702.24 um2
     - 1,755.6 um2
     - fixed
   * - Top SRAM area
     - 2 x 1,404.48 + 234.08 um2
     - 3,043.0 um2
     - fixed
   * - Partition
     - core of (slice cell area + scan swap + slice SRAM area) / 0.53,
       plus a margin of 1.08 um on each side
     -
     - 156.222 x 98.28 um
   * - Die height ``H``
     - ``52 + 2h + 1.08``, rounded up to whole rows
     - about 250 um
     - 249.75 um
   * - Die width ``W``
     - 1.6 ``H``, rounded up to whole sites
     - about 400 um
     - 399.6 um
   * - East band ``e``
     - ``W - b - 2w - 12``
     -
     - 45.156 um

The cell ceilings of the specification's limits are twice the estimates,
48,000 for a slice and 28,000 for the top. Note that at the planned counts
the block exceeds the customer's 110,000 cells, because the element buffers
that line rate needs are 33,792 flops in all.

Verification
------------

The self-checking testbench (``tb_kantele_acl``) is written from this
specification and *Kantele-ACL interface* against the reference model
(``acl_model``). Each run ends with BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``test=workload``
     - the traffic of ``sustained_elements_per_kcycle`` (see `Throughput`_),
       and the activity for power
   * - ``test=short_packets``
     - the traffic of ``sustained_packets_per_kcycle``
   * - ``test=long_lists``
     - the traffic of ``long_list_elements_per_kcycle``
   * - ``test=over_32``
     - lists of 33 to 127 SIDs and of 255 SIDs with correct verdicts, then
       the traffic of ``very_long_list_elements_per_kcycle``
   * - ``test=latency``
     - the traffic of ``verdict_latency_over_n_max``
   * - ``test=table_traffic``
     - table writes and reads during the very-long-list traffic and during
       sustained traffic, every verdict against the model, the wait bound of
       *Kantele-ACL interface*, Table commands, one table state for each
       packet, wide entries under traffic, every prefix entry filled, read
       back, probed bit by bit and read again after a power cycle
   * - ``test=malformed``
     - every case of Malformed packets and every status field, a truncated
       packet followed in the same beat by the next packet on the same
       slice, and gap-timer closes during traffic
   * - ``test=power``
     - off and on, short off with a slowly discharging rail, rail failure
       while on, table access while off or clearing, slice-table writes right
       after On and in ``func_off``, ``scan_mode`` check
   * - ``test=reset_single``
     - each reset alone in mid-traffic at its minimum length, an access in
       the first cycle after it ends
   * - ``test=reset_all``
     - resets together from a random start state, in each cycle of a
       crossing transfer
   * - ``test=bist``
     - BIST through the data register, done and fail capture, no slice
       ready while BIST is busy
   * - ``test=power_events``
     - Off and On requests swept across the power sequence, rail failures
       swept across On requests and slice-table commands, table commands
       behind an open packet at a failure

Besides the testbench, the project runs a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, flat timing across the two levels, and an off-and-on
simulation on the final netlist. In the last, no unknown from the off slices
reaches a block output or always-on state, bypass verdicts continue, and
after the reload of a small rule set the verdicts match the reference model.

RTL freeze
----------

The RTL of revision 1 was frozen at commit ``cc09ea8``. From the freeze on,
every RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. Revision 2 is such a change. Its reasons
are C6 and V1 to V5 of *Kantele-ACL design review*, and the first routed
top (runs/top_routing.rst and runs/top_clock_tree.rst), where placement
spread the top's element buffers over the die, global route overflowed and
the buffers' clock-gate enables missed setup. The change that those runs
asked for in the buffers' write enables lapses, because revision 2 removes
the buffers from the top.

The first routed runs also call for this change:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Load the action table's read bank and verdict status only with a
       valid verdict
     - runs/off_on_sim.rst: an unknown from the reorder buffer's unread
       output register reaches them before the first verdict

Revision 2's RTL is frozen again at commit ``6dad04d``, the commit of its
full pass, whose RTL files are those of ``333ae09``, with the die of 399.6 x
249.75 um and the slice of 156.222 x 98.28 um that `Floorplan`_ states.
Commit ``333ae09`` gave each slice clock gate its enable from a copy of the
power controller's register beside it, because the enable from the north
pocket missed setup at the gates (trial ``tv3``). The full pass of revision
2, ``make signoff`` as one command from a clean checkout of commit
``6dad04d``, built both levels to GDS and ran every sign-off step
(runs/revision2_pass.rst).
