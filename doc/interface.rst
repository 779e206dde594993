Kantele-ACL interface
=====================

Kantele-ACL is seen from outside as five groups of ports: the ingress stream
from the header parser, the verdict stream to the queue manager, the register
port, the TAP test data register and the power control pair. Scan, clocks and
resets complete the pin list. This page gives every port and register fully
enough to verify the block from its pins. Where two requests can meet on one
address or resource, it gives the outcome, or says that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.042 GHz (0.96 ns). Data path, tables, BIST and power
       controller.
   * - ``cfg_clk``
     - in
     - Register port clock, 250 MHz (4 ns), asynchronous to ``core_clk``.
   * - ``tck``
     - in
     - TAP clock, 100 MHz (10 ns), asynchronous to ``core_clk``. In scan
       mode it clocks every register.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous assertion.
   * - ``cfg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion.
   * - ``tap_trst_n``
     - in
     - TAP data register reset, active low, asynchronous assertion.

Each reset is applied through a synchronizer that asserts at once and releases
two clock edges of its own domain after the pin rises. Every register behind
it resets synchronously. The top's units from the ingress register to the
verdict register, the table sequencer and the top's BIST engine take the
core reset through one more register, so they enter reset and leave it one
cycle after the register port's core half and the power and BIST
controllers. While a reset is asserted, the port of its domain takes no
transfer: ``in_tready`` and ``out_tvalid`` are low from the assertion of
``core_rst_n``, ``cfg_ack`` is low during ``cfg_rst_n`` and ``tap_tdo`` is
low during ``tap_trst_n``.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Ingress, dispatcher, packet queues, beat link, merge, reorder
       buffer, verdict register, core half of the register port, BIST
       engines, power controller. The top's SRAMs are cleared after release.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - cfg half of the register port.
   * - ``tap_trst_n``
     - 4 ``tck`` cycles
     - TAP data register and the ``tck`` half of the BIST crossing.

A reset of one domain alone has these outcomes.

* ``core_rst_n`` alone. Every packet in the block is lost without a verdict.
  The power controller returns to Off, so ``pwr_slice_en`` falls and the
  slices are isolated and held in reset. CONTROL and the staging registers
  return to zero. A register request that the cfg side holds during or after
  the reset is carried out once the core leaves reset, and is then
  acknowledged. Action-table commands also wait for the clear of the top's
  SRAMs. A request whose acknowledge has not reached ``cfg_ack`` when
  ``core_rst_n`` falls is carried out again after the reset, so a write is
  never acknowledged and then undone by the reset.
* ``cfg_rst_n`` alone. A request that the cfg side had passed to the core is
  still carried out by the core, but is never acknowledged. The cfg side
  passes on no new request until the core reports idle through a
  synchronized flag, so the first request after the reset is never ended by
  the acknowledge of an older one. Traffic is not affected.
* ``tap_trst_n`` alone. The data register returns to zero. A BIST run in
  progress is completed by the core, and its result is captured by the
  next capture after the reset. Traffic is not affected.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_tdata[511:0]``
     - in
     - Four 128-bit words. Lane ``i`` is ``in_tdata[128*i+127:128*i]``.
   * - ``in_tkeep[3:0]``
     - in
     - Bit ``i`` high when lane ``i`` carries a word.
   * - ``in_tuser[3:0]``
     - in
     - Bit ``i`` high when lane ``i`` carries the first word of a packet.
       Ignored where ``in_tkeep[i]`` is low.
   * - ``in_tvalid``
     - in
     - Beat valid.
   * - ``in_tready``
     - out
     - Driven from a flop. A beat is taken on a rising ``core_clk`` edge with
       ``in_tvalid`` and ``in_tready`` high.

``in_tready`` falls while the block holds a beat for one of these reasons:

* the beat continues the open packet, and the element buffer of that
  packet's slice lacks room for it,
* the beat starts a classified packet, and no slice has both a free credit
  and room in its element buffer,
* the beat starts a packet, and no reorder tag is free,
* the beat starts a packet or continues a bypassed one, and the merge's
  queue for bypass verdicts lacks room,
* ``core_rst_n`` is asserted, BIST holds the ingress, or the top's SRAMs
  are cleared after a core reset.

A slice-table command takes the beat link for one cycle without a beat, so
``in_tready`` can also fall for one cycle when a command is sent. A skid
register stands behind the ingress register, so ``in_tready`` falls one beat
after the hold starts and no beat is lost. The two registers hold at most the
last two beats taken. The bypass choice and a close at power-off, BIST start
or rail failure act on words as the dispatcher takes them from there, so
words still held there when such a close acts count as arriving after it.

Words are taken in lane order, lane 0 first, and a lane with ``in_tkeep``
low is skipped. A beat may hold the tail of one packet and the head of the
next. A packet may start in any lane.

.. list-table:: First word of a packet
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:32]``
     - Outer source address, bits 127 to 32
   * - ``[31:16]``
     - Ignored
   * - ``[15:8]``
     - List length ``n``, the number of SIDs that follow (0 to 255)
   * - ``[7:0]``
     - Segments-left ``SL``

The ``n`` words that follow carry the SIDs in segment list order: the first
word after the first word is Segment List[0], the last is Segment List[n-1].

Every word, the first word included, gives one element to classify.

.. list-table:: Element fields of a word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:80]``
     - Locator, 48 bits
   * - ``[79:72]``
     - Function byte A
   * - ``[71:64]``
     - Function byte B
   * - ``[63:0]``
     - Not used

An SRH holds at most 127 SIDs, so 127 is the longest legal list. The block
classifies lists of up to 255 SIDs correctly.

Element context
~~~~~~~~~~~~~~~

Each element is classified in one of eight contexts, ``ctx = {final, tag}``.

.. list-table::
   :header-rows: 1

   * - Element
     - ``tag``
     - ``final``
   * - First word (outer source)
     - 0
     - 1 when ``n`` is 0
   * - Segment List[k] with ``k > SL``
     - 1 (visited)
     - 1 when ``k`` is 0
   * - Segment List[k] with ``k == SL``
     - 2 (active)
     - 1 when ``k`` is 0
   * - Segment List[k] with ``k < SL``
     - 3 (pending)
     - 1 when ``k`` is 0

Malformed packets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A first word arrives before the open packet has all its ``n`` SIDs
     - The open packet is closed. Its verdict is made from the elements it
       received and carries ``truncated``. The new packet starts normally.
   * - No word of the open packet arrives in 256 ``core_clk`` cycles with
       ``in_tready`` high
     - The open packet is closed with ``truncated``. Its later words, up to
       the next first word, are discarded and set ERRORS.stray.
   * - Power-off is requested while the state is On, or BIST is started,
       while a packet is open
     - The open packet is closed with ``truncated``. Its later words are
       discarded as above. The close acts one cycle after the power or BIST
       controller issues it, so a packet whose first word is taken in that
       cycle can still be classified. It is then closed in the same way,
       with ``truncated`` if it is incomplete. After a BIST start the close
       stays in force until the run ends: a packet that opens from words
       taken before ``in_tready`` falls is closed in the next cycle, with
       ``truncated`` if it is incomplete, and its later words, whether the
       ingress still holds them or they arrive after the run, are discarded
       and set ERRORS.stray. The run therefore always ends.
   * - A word without a first flag arrives while no packet is open
       (overlong packet, or words after a close)
     - The word is discarded and ERRORS.stray is set. No verdict is issued
       for it.
   * - ``SL`` is ``n`` or more (with ``n`` above 0), or ``SL`` is above 0
       with ``n`` equal to 0
     - The packet is classified with the contexts of the table above, so no
       SID is active. Its verdict carries ``sl_range``.
   * - ``n`` is 0
     - Not an error. The first word is the only element, with ``final`` set.
   * - Two or more first words in one beat
     - The lowest first word starts a packet, which carries ``format``. The
       words of the beat from the second first word onward are discarded,
       and ERRORS.format is set, not ERRORS.stray.

Every packet whose first word is taken gets exactly one verdict, unless a
core reset ends it first. Discarded words get none.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_tdata[159:0]``
     - out
     - ``[127:0]`` action, ``[159:128]`` status.
   * - ``out_tvalid``
     - out
     - One verdict on each cycle in which it is high. There is no ready: the
       queue manager takes every verdict.

Verdicts leave in the order in which the packets' first words were taken.

.. list-table:: Status, ``out_tdata[159:128]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[8:0]``
     - ``rule``
     - Rule index of the winning element.
   * - ``[15:9]``
     - ``priority``
     - Priority of the winning element.
   * - ``[23:16]``
     - ``length``
     - List length ``n`` from the first word.
   * - ``[24]``
     - ``bypass``
     - The packet was not classified, and ``rule`` and ``priority`` are 0.
   * - ``[25]``
     - ``truncated``
     - The packet was closed before all its SIDs arrived.
   * - ``[26]``
     - ``sl_range``
     - Segments-left out of range for the list length.
   * - ``[27]``
     - ``format``
     - The packet started in a beat with more than one first word.
   * - ``[28]``
     - ``rail_fail``
     - The slice rail failed while the packet was held by a slice. The
       packet also carries ``bypass``.
   * - ``[31:29]``
     - 0
     -

The action is action table row ``rule``. A bypass verdict has the action of
row 0.

Classification
~~~~~~~~~~~~~~

An element's result is found in four steps.

#. Prefix match. The locator is compared with each valid prefix entry on the
   top ``length`` bits of the entry's value (lengths above 48 compare all 48
   bits, and length 0 matches every locator). The lowest-numbered matching
   entry gives the locator class. No match gives class 0.
#. Field classes. Field table A is read at function byte A and field table B
   at function byte B. Each word holds eight 4-bit classes, the class for
   context ``ctx`` at bits ``[4*ctx+3:4*ctx]``.
#. Function class. The combine table is read at ``{class A, class B}``
   (class A in the upper four address bits). Its word holds the function
   class for context ``ctx`` at bits ``[4*ctx+3:4*ctx]``.
#. Result. The combination table is read at ``{locator class, function
   class}`` (locator class upper). Its word holds four 16-bit results, the one
   for ``tag`` at bits ``[16*tag+15:16*tag]``, each ``{priority[6:0],
   rule[8:0]}``.

The packet's verdict is the result of highest priority over its elements,
and among equal priorities the one with the lower rule index. Since every
table is cleared after reset, an unloaded rule set gives priority 0 and rule
0 for every packet.

A packet is classified only when CONTROL.enable is set, the slices are On and
every slice is ready. Otherwise it takes the bypass. The choice is made when
the dispatcher takes its first word from the ingress, and holds for the whole
packet.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Verdict latency, classified packet of ``n`` SIDs, no contention
     - At most ``n + 15`` ``core_clk`` cycles from the cycle in which its
       first word is taken to the cycle in which ``out_tvalid`` carries its
       verdict.
   * - Sustained elements, eight-SID packets at a full beat every cycle
     - 4 a cycle
   * - Sustained packets, 0 to 3 SIDs, one packet a beat
     - 1 a cycle
   * - Long lists, 8 to 32 SIDs at a full beat every cycle
     - At least 3 elements a cycle
   * - Very long lists at a full beat every cycle: back-to-back packets of
       63 SIDs and of 127 SIDs, and the repeating mixes of 118, 78, 52, 127
       and of 108, 72, 48, 127 SIDs
     - At least 3 elements a cycle in each

A bypass verdict has no latency bound of its own. It leaves after the
verdicts of the packets ahead of it, once its packet has all its words.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_req``
     - in
     - Request. Rises with the other inputs stable, and stays high until
       ``cfg_ack`` is high.
   * - ``cfg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``cfg_addr[15:0]``
     - in
     - Register address (one address for each 32-bit register).
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_ack``
     - out
     - Acknowledge. Rises when the access is complete, and falls after
       ``cfg_req`` falls.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, stable while ``cfg_ack`` is high. Zero after a write.

The port uses a four-phase handshake: ``cfg_req`` rises, ``cfg_ack`` rises,
``cfg_req`` falls, ``cfg_ack`` falls. The next request can rise once
``cfg_ack`` has fallen. Address, write flag and write data must be stable
while ``cfg_req`` is high. The inputs are sampled on ``cfg_clk``.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ID
     - R
     - ``0x4B41434C``.
   * - ``0x0001``
     - CONTROL
     - RW
     - ``[0]`` enable: classify packets. Hardware clears it when the slices
       leave On and when BIST starts. A write sets or clears it at any time,
       also while the slices are not On or BIST runs.
   * - ``0x0002``
     - POWER
     - RW
     - Write ``[0]`` = 1 to request On, 0 to request Off. Reads the last
       request.
   * - ``0x0003``
     - STATUS
     - R
     - ``[2:0]`` power state, ``[6:3]`` ready of slices 0 to 3, ``[7]`` rail
       failed since the last On request, ``[8]`` top SRAM clear or BIST
       busy, ``[9]`` last table command failed.
   * - ``0x0004``
     - ERRORS
     - RW1C
     - ``[0]`` stray: a word was discarded. ``[1]`` format: a beat had two
       first words. Write 1 to clear a bit.
   * - ``0x0008`` to ``0x000B``
     - DATA0 to DATA3
     - RW
     - 128-bit staging register, DATA0 the lowest word. A table read
       overwrites it with the entry read.
   * - ``0x000C``
     - TABLE
     - W
     - Table command, described below. Reads return 0.

Other addresses read 0 and ignore writes. Bits that a register does not
list read 0 and ignore writes.

Power states, STATUS[2:0]:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``pwr_slice_en``
     - Slices
   * - 0
     - Off
     - 0
     - isolated, in reset, clock stopped
   * - 1
     - Wait for rail low
     - 0
     - isolated, in reset, clock stopped
   * - 2
     - Wait for rail high
     - 1
     - isolated, in reset, clock stopped
   * - 3
     - Reset
     - 1
     - isolated, in reset, clock running
   * - 4
     - On
     - 1
     - connected, clearing until ready
   * - 5
     - Drain
     - 1
     - connected, new packets bypass

Table commands
~~~~~~~~~~~~~~

A write to TABLE starts a command. The write is acknowledged when the command
is complete.

.. list-table:: TABLE fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - Entry index
   * - ``[13:12]``
     - Slice to read (reads only)
   * - ``[18:16]``
     - Table
   * - ``[31]``
     - 1 write, 0 read
   * - Other bits
     - Ignored

.. list-table:: Tables
   :header-rows: 1

   * - Code
     - Table
     - Entries
     - Entry layout in DATA
   * - 0
     - Prefix
     - ``PREFIX_ENTRIES``
     - ``[47:0]`` value, ``[53:48]`` length, ``[57:54]`` class, ``[58]``
       valid
   * - 1
     - Field A
     - 256
     - ``[31:0]``
   * - 2
     - Field B
     - 256
     - ``[31:0]``
   * - 3
     - Combine
     - 256
     - ``[31:0]``
   * - 4
     - Combination
     - 256
     - ``[63:0]``
   * - 5
     - Action
     - 512
     - ``[127:0]``

Bits of DATA above an entry's width are written as zero and read as zero.
``PREFIX_ENTRIES`` is 20.

A write takes the whole staged entry at once, so a packet never sees a
partly written entry. To change an entry, write DATA0 to DATA3 in any order,
then TABLE. Each packet sees either the old or the new entry, and every
packet whose first word is taken after the write is acknowledged sees the
new one. A slice-table write goes to the four slices at once. Each slice
applies it at its next packet boundary, ahead of the elements of later
packets that it has already buffered, and the write is acknowledged when the
last slice has applied it. A read names one slice and ends when that slice
has applied it, within the same bound as a write. Which packets taken before
the acknowledge see the new entry is free.

A command ends at once with STATUS[9] set, and has no effect, when the table
code is above 5, when the index is past the table's last entry, or when a
slice table is named while the slices are not On, any slice is not ready or
BIST runs (STATUS[8]).
A slice-table read that is waiting when the slice rail fails ends with
STATUS[9] set and DATA unchanged. Any other command clears STATUS[9].

Action-table commands wait while the top's SRAMs are cleared after a core
reset or while STATUS[8] shows a BIST run, from its start to its end, and are
then carried out.

A slice reaches its boundary at most one longest packet and one cycle after
the command arrives, which is 129 ``core_clk`` cycles for a list of 127
SIDs, as long as the words of its open packet keep arriving. If the parser
stops inside a packet, the gap close of `Malformed packets`_ ends the wait.
With ingress busy, all four slices On and ready, and no list longer than 127
SIDs, a slice-table write is acknowledged within 192 ``core_clk`` cycles
plus 12 ``cfg_clk`` cycles of ``cfg_req`` rising. Of the ``core_clk``
cycles, 129 cover the wait at the slices and the rest the crossing, the
registers between the top's regions, the beat link and the answers.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pwr_slice_en``
     - out
     - Enable of the board regulator of the slice rail. Driven from a flop.
       Held high in scan mode.
   * - ``pwr_slice_good``
     - in
     - Rail good from the regulator. Asynchronous, synchronized in the core.
       On a rail failure the regulator must keep the rail in range for 5 ns
       after good falls, which covers the synchronizer, the controller step
       and the clamps, so that no unknown slice output passes them.

The power controller runs these sequences.

On request (POWER write of 1, acknowledged at once). From Off, the
controller goes to Wait for rail low and keeps ``pwr_slice_en`` low until the
synchronized ``pwr_slice_good`` is seen low, so a rail still charged from a
short off is always cycled. It then raises ``pwr_slice_en`` and waits in Wait
for rail high until good is high. In Reset the slice clock runs and the slice
reset is held for 16 cycles. Reset is lifted, then isolation is released one
cycle later, and the state is On. The slices clear their SRAMs and raise
``ready``. Classification resumes when software sets CONTROL.enable.

Off request (POWER write of 0, acknowledged when the sequence ends). New
packets take the bypass, an open packet is closed with ``truncated``, and the
controller waits in Drain until every packet held by the slices has its
verdict. Isolation asserts, slice reset asserts, the slice clock stops and
``pwr_slice_en`` falls, one step a cycle, and the state is Off. Drain ends
within 600 cycles.

.. list-table:: Requests and events during a sequence
   :header-rows: 1

   * - Event
     - Outcome
   * - On request while On, Reset, or either Wait state
     - No change. Acknowledged at once.
   * - Off request while Off
     - No change. Acknowledged at once.
   * - Off request in either Wait state or Reset
     - The sequence stops, ``pwr_slice_en`` falls and the state is Off.
       Acknowledged then.
   * - On request while Drain after an Off request
     - Not possible: the Off request is not yet acknowledged, so the port is
       busy.
   * - On request while Drain after a rail failure
     - Acknowledged at once, and STATUS[7] clears. The shutdown steps finish,
       and the On sequence then starts from Wait for rail low, also when the
       request arrives in the last step.
   * - ``pwr_slice_good`` falls while Reset, On or Drain
     - Rail failure. Isolation asserts at once, then slice reset, clock stop
       and ``pwr_slice_en`` low follow as for Off, and STATUS[7] is set.
       Every packet held by the slices gets a verdict with ``bypass`` and
       ``rail_fail``, in order. A packet still open is closed as for Off, so
       its verdict also carries ``truncated``. A slice-table command that is
       waiting, or that was accepted in the cycle of the failure, ends with
       STATUS[9]. An Off request waiting in Drain is acknowledged.
   * - ``pwr_slice_good`` rises while Off or Wait for rail low
     - No change.

CONTROL.enable is cleared whenever the state leaves On.

TAP test data register
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tap_select``
     - in
     - The TAP has selected this data register.
   * - ``tap_capture``
     - in
     - Capture-DR, with ``tap_select``.
   * - ``tap_shift``
     - in
     - Shift-DR, with ``tap_select``.
   * - ``tap_update``
     - in
     - Update-DR, with ``tap_select``.
   * - ``tap_tdi``
     - in
     - Serial input, shifted in on the rising ``tck`` edge.
   * - ``tap_tdo``
     - out
     - Serial output, bit 0 of the shift register, from a flop, held low
       from the assertion of ``tap_trst_n``.

The data register is 21 bits, shifted toward bit 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Capture
     - Update
   * - ``[0]``
     - BIST busy
     - 1 starts BIST
   * - ``[1]``
     - BIST done since the last start
     - ignored
   * - ``[20:2]``
     - Fail of SRAM 0 to 18
     - ignored

SRAM ``4*s`` to ``4*s+3`` are field A, field B, combine and combination of
slice ``s``. SRAM 16 and 17 are the action table's low and high banks, and
SRAM 18 is the reorder buffer.

BIST start holds ``in_tready`` low, closes an open packet with
``truncated``, waits until no packet is outstanding, runs a march test on
every SRAM, clears every SRAM and sets done. The prefix entries are not
changed. A slice SRAM reports fail when the slices are not On at the start,
or leave On during the run. Classification needs CONTROL.enable again
afterwards, which is cleared at the start.

STATUS[8] is set for the whole run, and table commands treat it as given
under Table commands. The ready bits of STATUS do not mark the run. Slices
that were On drop ready when their engines start and raise it again when
they finish, about 270 ``core_clk`` cycles before STATUS[8] clears. Slices
switched On during a run that began with them Off come up and raise ready
while STATUS[8] is still set, and their SRAMs report fail.

From the Update-DR that starts a run, captures read busy 1 and done 0 until
the run ends. The first capture with done 1 reads busy 0 and the run's fail
bits, which read 0 while done is 0. A start during a run is ignored, and so
is a start while ``core_rst_n`` is asserted. A core reset abandons a run in
progress, and captures then read busy 0 and done 0.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_mode``
     - in
     - Test mode: ``tck`` clocks every register, resets are bypassed, slice
       isolation is open, ``pwr_slice_en`` is held high and the slice clock
       gates are open.
   * - ``scan_en``
     - in
     - Shift enable.
   * - ``scan_in[35:0]``
     - in
     - Chain inputs: 0 to 3 in the top, then eight for each slice, slice
       ``s`` on ``[8*s+11:8*s+4]``.
   * - ``scan_out[35:0]``
     - out
     - Chain outputs, gated by ``scan_mode``, so low in functional modes.

Hold ``scan_mode`` and ``scan_en`` low in functional operation.
