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
   * - Element buffers, one for each slice
     - ``acl_elem_buffer``
     - top
   * - Packet queues, one for each slice
     - ``acl_packet_queue``
     - top
   * - Element links
     - ``acl_link_tx``
     - top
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
driven from a flop. Because ``in_tready`` is decided one cycle ahead, it
falls while any condition below could stop the next beat:

* the element buffer of the open packet's slice has no room for the beats
  in flight,
* no slice has a free credit while packets are classified,
* no reorder tag is free,
* ``core_rst_n`` is asserted, or BIST holds the ingress.

Dispatcher
~~~~~~~~~~

The dispatcher takes the words of a beat in lane order and skips lanes with
``in_tkeep`` low. A beat is packed. A packet may start in any lane, the tail
of one packet and the head of the next may share a beat, and at most one
packet starts in a beat, so one beat writes at most two element buffers.
With packed beats four elements a cycle are possible for every list length,
and eight-SID packets keep all four slices busy, which is the peak load for
IR drop. A beat with two first words is an interface error (see
`Error cases`_).

On a first word the dispatcher decides whether the packet is classified or
takes the bypass, following the rule of *Kantele-ACL interface*,
Classification. A classified packet goes to the least-loaded slice among
those with a free credit. The load of a slice is the number of elements
already committed to it, and ties are broken round robin. The choice and the
load update form a one-cycle loop. Every packet, bypassed or not, is given a
6-bit reorder tag.

The dispatcher counts the words of the open packet against its list length.
A packet is complete after ``n + 1`` words. It also runs the gap
timer and detects the malformed cases listed under `Error cases`_.

Element buffers
~~~~~~~~~~~~~~~

Each slice has a buffer of 28 elements, written up to four a cycle and read
one a cycle. An entry holds the 48-bit locator, the two function bytes and a
first flag (65 bits). The four buffers are 7,280 flops, the largest group of
cells in the top. Their depth is derived under `Throughput`_.

Packet queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a packet queue of 8 entries. An entry holds the packet's
reorder tag, list length, segments-left and error flags, and is written when
the packet is dispatched. The free entries of a queue are the slice's
credits. A slice returns its verdicts in its own packet order, so the merge
pairs each slice verdict with the head of that slice's queue and frees the
entry.

A packet holds its credit from dispatch (cycle 1 of the latency budget) to
the merge queue (cycle ``10 + n``), so until cycle 13 at most for packets of
0 to 3 SIDs. At one packet a cycle about 13 packets are in flight across the four
slices, 3.3 a slice on average, and the 8 entries cover the imbalance of
random lengths.

Element links
~~~~~~~~~~~~~

Each slice has one link. It carries one word a cycle (an element, a table
write, a table read or a close) from a top flop to a slice input flop, with
no logic between them. The first element of a packet carries its list
length and segments-left, taken from the packet's queue entry, and the slice
derives every element's context from them. A slice never stalls.

A pending table command takes each slice's next packet boundary ahead of
buffered elements, so it waits at most one longest packet, and every packet
sees one table state. The acknowledge rules are in *Kantele-ACL interface*,
Table commands.

Bypass
~~~~~~

A packet that is not classified goes from the dispatcher straight to the
merge with ``bypass`` set, rule 0 and priority 0. It takes no credit and no
element buffer entry, but it has a reorder tag, so it leaves in order with
the classified packets around it. In Drain the older packets finish in the
slices while new ones take the bypass.

Slice pipeline
~~~~~~~~~~~~~~

Each slice has one pipeline, timed from the cycle in which the element is in
the slice input register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Input register
     - Link word registered. The context of the element is formed.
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

A table write reaches the tables between packets, and a table read returns
``rsp_*`` a fixed number of cycles later. After ``rst_n`` rises the slice's
BIST engine (``slice_bist``) clears its SRAMs and prefix table, then raises
``ready``.

Merge
~~~~~

The four slice returns (after their clamps) and the bypass each feed a short
queue. The merge writes one verdict a cycle into the reorder buffer, with the
tag, length and flags joined from the packet queue. The credits bound what a
slice queue can hold, so no verdict is lost. The order in which waiting
queues are served does not change the output order, because the reorder
buffer restores it.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer is a 64x64 1R1W register file, written at the verdict's
tag and read in tag order. A verdict whose tag is the head bypasses the
array, whatever else the buffer holds. Without this head bypass a long
packet followed by a short one would leave at ``n + 15`` or later (see
*Kantele-ACL design review*, R6).

Action table
~~~~~~~~~~~~

The action table holds 512 rules of 128 bits in two 256x128 SRAMs, banked by
bit 8 of the rule index. The read takes two cycles. A write from the register
port holds the reorder head for one cycle to get its slot.

Verdict register
~~~~~~~~~~~~~~~~

The 160-bit verdict is the 128-bit action and the 32-bit status, registered
at the east pins. ``out_tvalid`` comes from a flop through the reset gate
described under `Resets`_. There is no ready, and the queue manager takes at most one
verdict a cycle.

Contexts and tags
-----------------

Two different things are called a tag in this design. The *context tag* of
an element is 0 for the outer source and 1, 2 or 3 (visited, active,
pending) for a SID, from its index and segments-left. With the *final* flag
it forms the 3-bit context ``{final, tag}``. The table of contexts is in
*Kantele-ACL interface*, Element context. ``slice_context`` computes it from
``link_len``, ``link_sl`` and the element's position in the packet.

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
commands go to the element links, and action-table commands go to the action
table.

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
     - synchronized good rises
     - Reset
   * - Reset
     - slice reset has been held for its length
     - On
   * - On
     - Off request
     - Drain
   * - Drain
     - every packet held by the slices has its verdict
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

``pwr_slice_en``, ``iso_n`` and the slice clock enables are driven from
flops and forced on by ``scan_mode`` in gates after those flops. Scan shift
data in the controller's flops can then never cut the slice rail or close the
clamps.

Resets
------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``tap_trst_n`` enters through its
own synchronizer (``reset_sync``, two DFFASRHQNx1 cells). It asserts at once,
releases on its own clock, and is bypassed in ``scan_mode``. Every register
behind it resets synchronously, because the kit's scan flops have no
asynchronous reset. The port of a domain
is gated by its synchronized reset, so no port takes a transfer while the
logic behind it is in reset.

Each reset's minimum length, and what a reset of one domain alone does, are
defined in *Kantele-ACL interface*, Clocks and resets. The clock of a domain
must run during its reset. A synchronous reset clears every register of its
domain at the first edge after the synchronizer asserts, so each minimum
length leaves margin for its domain. Each side of a crossing is reset by
its own domain, and the outcome on the other side is the one stated for a
reset of one domain alone.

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
       Off request with a packet open
     - dispatcher
     - close command to the slice, ``truncated`` in the packet queue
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
     - ``acl_regs``, or the link on a rail failure
     - STATUS[9]

The packet queues carry the flags beside each packet, so the merge joins
them to the slice verdict and the status is complete without widening the
links. On a rail failure the merge issues the verdicts of the packets in the
queues in order, without waiting for slice returns.

Latency
-------

The latency bound is stated in *Kantele-ACL interface*, Latency and
throughput. The budget below reaches ``n + 14``, one cycle inside it.

.. list-table::
   :header-rows: 1

   * - Cycle after the first word is taken
     - Where the first element is
   * - 1
     - dispatcher writes the element buffer
   * - 2
     - link register in the top
   * - 3
     - slice input register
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
     - reorder buffer write or head bypass
   * - 12 + n to 13 + n
     - action table read
   * - 14 + n
     - verdict register

Each partition link has one register on each side. A link that cannot cross
in one cycle may take the spare cycle, and no second link can. Bypassed
packets do not pass the slices, and *Kantele-ACL interface* sets no bound
on their latency.

Throughput
----------

Each slice takes one element a cycle, so a packet of ``n`` SIDs costs
``L = n + 1`` slice cycles, and four slices give four elements a cycle. At
400 Gb/s long lists need three elements a cycle.

A packet goes whole to one slice, so a long packet is limited by its
slice's element buffer. A buffer of ``B`` entries that is filled at four and
drained at one fills in ``B/3`` cycles, in which it accepts about ``4B/3``
elements. The rest of the packet then enters at one a cycle, so the packet
takes ``B/3 + (L - 4B/3) = L - B`` cycles and runs at ``L / (L - B)``
elements a cycle. Three a cycle needs ``B >= 2L/3``.

.. list-table::
   :header-rows: 1

   * - SIDs
     - ``L``
     - Elements a cycle with ``B`` = 28
   * - up to 32
     - up to 33
     - at least 3 (``B`` needed 22)
   * - 41
     - 42
     - 3, the last list length that holds it
   * - 63
     - 64
     - 1.8
   * - 127
     - 128
     - 1.3

So 28 entries hold three elements a cycle up to 32 SIDs with margin, and up
to 41 SIDs at the limit. Longer lists, up to the 127 SIDs that an SRH can
hold, are classified correctly at the lower rate. This shortfall is open
(see *Kantele-ACL design review*, C6).

Note that ``B`` is the depth at which ``in_tready`` falls, not the 28
entries. Because ``in_tready`` comes from a flop and the inputs are
registered, the buffer must keep room for the beats in flight. A 32-SID list
needs ``B`` of at least 22, so the ready logic may keep at most six entries
in reserve. With four kept, ``B`` = 24 holds three a cycle up to ``L`` = 36
(35 SIDs).

The packet rate is set by the credits (see `Packet queues and credits`_) and
by the dispatcher's one-cycle choice. The testbench prints each rate and the
latency as a FIGURE line (see `Verification`_).

Test
----

Every SRAM has a march BIST. Each slice has an engine for its four SRAMs
(``slice_bist``), and the top has one for its three (``acl_top_bist``). The
engine's write path also clears the SRAMs after reset. The BIST controller
(``acl_bist_ctrl``) runs in ``core_clk`` and is started from the TAP data
register (``acl_tdr``) on ``tck``. The start crosses as a toggle through a
two-flop synchronizer, done and busy cross back the same way, and the 19
fail bits are captured when the synchronized done is high. The register
fields and the run's effect on traffic are defined in *Kantele-ACL
interface*, TAP test data register.

Scan has 24 chains: four in each slice and eight in the top, none over 1,500
flops. The scan ports are declared in the RTL, the flow stitches the chains,
and ``scan_out`` is gated by ``scan_mode``, so it is constant in functional
modes. The top needs eight chains because the element buffers alone are
7,280 flops, more than four chains of 1,500 can hold. A slice's prefix table
is 1,652 flops of its 6,000. What ``scan_mode`` forces is listed in
*Kantele-ACL interface*, Scan.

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
     - toggle through ``sync_2ff``
   * - BIST busy, done and fail
     - ``core_clk``
     - ``tck``
     - ``sync_2ff``, fail bits captured with done
   * - resets
     - pins
     - each domain
     - ``reset_sync``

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

The die is a 1.6:1 rectangle, planned at 320 x 200 um. The four partitions
stand in two columns with 12 um channels between them, with the top's bands
to the west and east and its pockets to the south and north. Every slice is
placed R0, so the west column's verdict outputs and the east column's link
inputs both face the vertical channel.

.. list-table:: Planned placement, lower left corner (um)
   :header-rows: 1

   * - Object
     - x
     - y
     - Size
   * - West band (ingress, dispatcher, element buffers)
     - 0
     - 0
     - 30 x 200
   * - ``u_slice2``
     - 30
     - 40
     - 116 x 72
   * - ``u_slice0``
     - 30
     - 124
     - 116 x 72
   * - Vertical channel
     - 146
     - 0
     - 12 x 200
   * - ``u_slice3``
     - 158
     - 0
     - 116 x 72
   * - ``u_slice1``
     - 158
     - 84
     - 116 x 72
   * - East band (merge, reorder buffer, action table, verdicts)
     - 274
     - 0
     - 46 x 200
   * - Keep-out
     - 110.5
     - 0
     - 35 x 35

The sizes add up as follows. The width is 30 + 116 + 12 + 116 + 46 = 320 um.
A column is 40 + 72 + 12 + 72 = 196 um high, within the 200 um that 1.6:1
gives, so the north pocket above ``u_slice1`` is 44 um and 4 um remain above
``u_slice0``. The partitions are sized at 53% utilization (see `Sizes`_).

The keep-out for the chip's voltage and process monitor is 35 x 35 um on the
south edge, centred 40% from the west edge (x = 128 um at 320 um). It gets a
placement blockage and routing blockages on M1 to M7, so only M8 and M9 cross
it. It lies under the west column's footprint in the south pocket, 5 um below
``u_slice2`` and 12.5 um west of ``u_slice3``. The pocket west of it (x from
30 to 110.5 um) holds top logic.

The west band holds the ingress registers, the dispatcher and the element
buffers. The links to the east column run along the west column's
horizontal channel and then the vertical channel, because the keep-out fills
the east end of the south pocket. The longest link, to ``u_slice3``, is
about 130 um east and 50 um south, and must cross in one cycle.

The east band holds the merge, the reorder buffer and the two action SRAMs
with their pins facing the logic, and the verdict registers at the east pins.
The three macros are at most 16.72 um wide and 196 um tall together, so they
can stand in one column and leave about 29 um of the band for logic.

The north pocket holds the register port, the TAP data register, the BIST
controller and the power controller under their north pins. ``core_clk``
enters at the north end of the vertical channel.

Inside a slice the four SRAMs stand in a row with pin channels between them
(41.8 um of macro width, 42 um of the partition's 72 um height), with the
prefix table near the input side and the packet merge near the output side.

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
     - 147
   * - South
     - none
     - 0

The 522 ingress pins on the 200 um west edge are one pin every 0.38 um.

.. list-table:: Layers
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - partition signals, partition grid with pins on M6
   * - M7
     - top signals, the only layer on which top nets cross a partition
   * - M8, M9
     - power straps of the top, fed from the bumps

Power grid and IR drop
----------------------

Each partition has its own grid up to M6. The top adds M8 and M9 straps fed
from bumps. Each rail has its bumps on a 50 um grid. The supply bumps over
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
grid has given 1.3% with a pad's area as the feed, so the top's straps under
the bumps must be wide. The SRAM power is taken from the memory table.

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

The floorplan is sized from the first synthesis. The planned values below
follow from the estimates. The measured column comes from the first
synthesis of each level (run ``base``, ``PREFIX_ENTRIES`` at 32), and
runs/floorplan.rst derives the sizes from it.

Both levels are off the estimates. A slice counts about three quarters of
its 24,000, although ``PREFIX_ENTRIES`` is at the largest accepted value,
and the prefix table is most of it. The top counts more than twice its
14,000 and exceeds the ceiling of 28,000 of the specification's limits.
Most of the top's flops (7,756 of 11,269) are in the element buffers. The
block as a whole is within 5% of 110,000.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Estimate
     - Measured
   * - Slice cells
     -
     - 24,000 (12,000 to 15,000 counting the planned units)
     - 17,843, of which 10,829 logic, 2,351 flops, 2,282 buffers and 2,381
       inverters
   * - Top cells
     -
     - 14,000 (15,000 to 20,000 counting the planned units, element buffers
       about 9,700)
     - 33,127, of which 16,714 logic (183 clock gates), 11,269 flops, 2,519
       buffers and 2,625 inverters
   * - Block cells
     - 4 x slice + top
     - 110,000
     - 104,499
   * - Slice SRAM area
     - 3 x 351.12 + 702.24 um2
     - 1,755.6 um2
     - fixed
   * - Top SRAM area
     - 2 x 1,404.48 + 234.08 um2
     - 3,043.0 um2
     - fixed
   * - Partition core
     - (slice cell area + slice SRAM area) / 0.53
     - 116 x 72 um (8,352 um2)
     - 112.32 x 69.66 um (7,824 um2, scan flops counted)
   * - Die width
     - west band + 2 x partition width + 12 um + east band
     - 320 um
     - 316.98 um
   * - Die height
     - width / 1.6, at least 40 um + 2 x partition height + 12 um
     - 200 um
     - 198.18 um
   * - Keep-out x
     - 0.4 x die width -/+ 17.5 um
     - 110.5 to 145.5 um
     - 109.29 to 144.29 um

At 116 x 72 um and 53%, a partition has 0.53 x 8,352 - 1,755.6 = 2,671 um2
for cells, 0.111 um2 a cell at the estimate of 24,000. If the first synthesis
gives about 15,000 cells of that size, the same partition starts near 42%, so
it is resized then. The cell ceilings of the limits are twice the estimates
(48,000 a slice, 28,000 the top).

Verification
------------

The self-checking testbench (``tb_kantele_acl``) is written from this
specification and *Kantele-ACL interface* against the reference model
(``acl_model``). Each run ends with BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
     - FIGURE
   * - ``test=workload``
     - eight-SID packets, a full beat every cycle, power activity
     - ``sustained_elements_per_kcycle``
   * - ``test=short_packets``
     - random packets of 0 to 3 SIDs, one packet a beat
     - ``sustained_packets_per_kcycle``
   * - ``test=long_lists``
     - random mix of 8 to 32 SIDs, a full beat every cycle
     - ``long_list_elements_per_kcycle``
   * - ``test=latency``
     - single packets of 0 to 32 SIDs with gaps, short packets right behind
       long ones
     - ``verdict_latency_over_n_max``
   * - ``test=table_traffic``
     - table writes and reads during sustained traffic, the wait bound, one
       table state for each packet, wide entries under traffic, every prefix
       entry filled, read back, probed bit by bit and read again after a
       power cycle
     -
   * - ``test=malformed``
     - every case of Malformed packets, every status field
     -
   * - ``test=over_32``
     - lists of 33 SIDs or more, correct verdicts, rate measured (its goal
       of 3000 is open, see *Kantele-ACL design review*, C6)
     -
   * - ``test=power``
     - off and on, short off with a slowly discharging rail, rail failure
       while on, table access while off or clearing, ``scan_mode`` check
     -
   * - ``test=reset_single``
     - each reset alone in mid-traffic at its minimum length, an access in
       the first cycle after it ends
     -
   * - ``test=reset_all``
     - resets together from a random start state, in each cycle of a
       crossing transfer
     -
   * - ``test=bist``
     - BIST through the data register, done and fail capture, no slice
       ready while BIST is busy
     -
   * - ``test=power_events``
     - Off and On requests swept across the power sequence, rail failures
       swept across On requests and slice-table commands, table commands
       behind an open packet at a failure
     -

The rate figures count elements or packets over a thousand cycles, and
their goals are the rates of *Kantele-ACL interface*, Latency and
throughput. The latency figure is held to the bound given there.

Besides the testbench, the project runs a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, flat timing across the two levels, and an off-and-on
simulation on the final netlist. In the last, no unknown from the off slices
reaches a block output or always-on state, bypass verdicts continue, and
after the reload of a small rule set the verdicts match the reference model.

RTL freeze
----------

The RTL of both levels is frozen at commit ``cc09ea8``. Its last changes
came from failing runs of the testbench (``test=power_events``: a lost On
request after a rail failure, and a slice-table command that was never
answered when accepted in the cycle after a failure). From the freeze on,
every RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason.

The first routed runs already call for two changes, each with its report:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Take the element buffers' write enables from registers, so that the
       entry clock gates and write pointers no longer sit at the end of the
       path from the packet queues' credits through the dispatcher
     - runs/top_clock_tree.rst: the gate enables miss by up to 434 ps and the
       write pointers by 70 ps after the tree, at the slow corner
   * - Load the action table's read bank and verdict status only with a
       valid verdict
     - runs/off_on_sim.rst: an unknown from the reorder buffer's unread
       output register reaches them before the first verdict

