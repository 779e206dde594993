Memory BIST simulation
======================

The memory BIST was run through the TAP data register on the final netlists
of the full pass at 6dad04d (``6_final.v`` of the top and of the slice), with
the slice netlist in all four slice instances, the kit's cell models and a
simulation copy of the project's SRAM models, in Icarus::

   make bist-sim
   python3 scripts/bist_sim.py --runs on,off --jobs 2

The testbench drives the block at its pins only. It releases the three
resets after their minimum lengths, waits on STATUS for the clear of the top
SRAMs, writes POWER = 1 and waits for On with every slice ready (runs with
the slices On), and then follows *Kantele-ACL integration*, TAP data
register: ``tap_select`` high, one pass through Capture-DR, Shift-DR,
Exit1-DR and Update-DR with bit 0 = 1, then passes with zeros until done is
read. TAP inputs change on the falling ``tck`` edge, and ``tap_tdo`` is taken
on the falling edge, as the TAP retimes it. Outputs go to ``build/bist/``.

The script finds the SRAMs in the netlists, checks them against the memory
table of *Kantele-ACL specification* and numbers them as the data register's
fail bits:

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Instance
     - Macro
   * - 0 to 3, 4 to 7, 8 to 11, 12 to 15
     - ``u_slice0`` to ``u_slice3``: ``u_field_a/u_ram``, ``u_field_b/u_ram``,
       ``u_combine/u_ram``, ``u_combination/u_ram``
     - ``fakeram7_256x32`` (12) and ``fakeram_256x64`` (4)
   * - 16, 17
     - ``u_action/u_low/u_ram``, ``u_action/u_high/u_ram``
     - ``fakeram_256x128`` (2)
   * - 18
     - ``u_reorder/u_array/u_ram``
     - ``fakeregfile_64x64`` (1)

Each run fails on a fail mask other than the expected one, an unknown bit
at ``tap_tdo``, busy never read or still set with done, ``in_tready`` high at
a capture while busy, no done within 40 passes, a missing line of progress,
or a missing netlist or model. It also counts the accesses of every tested
SRAM between the start and done, which must be exactly those of March C-
(1,280 writes and 1,280 reads on a 256-word SRAM, 320 of each on the
register file), with no clock edge at an unknown enable, and every word
must read 0 after done.

Slice rail and planted faults
-----------------------------

The rail model is that of the off-and-on simulation. Every slice output is
forced unknown until ``pwr_slice_good`` rises with ``pwr_slice_en`` high,
150 ns after the enable, so with the slices Off only the clamps keep the top
known. This models the rail, and no state of the design is forced.

A stuck-at cell is planted in the model copy of one instance chosen by its
netlist path. The testbench sets that instance's ``stuck_on``, and the model
writes the stuck value back into the cell on the falling clock edge after
every write, so every later read returns it.

Results
-------

.. list-table:: ``make bist-sim``, 3 runs at a time
   :header-rows: 1

   * - Run
     - Slices
     - Planted fault
     - Expected fail bits
     - Read
     - Done read after
     - Time
   * - ``on``
     - On
     - none
     - ``00000``
     - ``00000``
     - 2,864 cycles
     - 256 s
   * - ``stuck_256x32``
     - On
     - SRAM 5 (``u_slice1/u_field_b``), word 90 bit 17 stuck at 1
     - ``00020``
     - ``00020``
     - 2,864 cycles
     - 259 s
   * - ``stuck_256x64``
     - On
     - SRAM 11 (``u_slice2/u_combination``), word 195 bit 40 stuck at 0
     - ``00800``
     - ``00800``
     - 2,864 cycles
     - 256 s
   * - ``stuck_256x128``
     - On
     - SRAM 16 (``u_action/u_low``), word 129 bit 100 stuck at 1
     - ``10000``
     - ``10000``
     - 2,864 cycles
     - 214 s
   * - ``stuck_64x64``
     - On
     - SRAM 18 (``u_reorder/u_array``), word 45 bit 7 stuck at 0
     - ``40000``
     - ``40000``
     - 2,864 cycles
     - 212 s
   * - ``off``
     - Off
     - none
     - ``0ffff``
     - ``0ffff``
     - 2,865 cycles
     - 59 s

Every run passed. Each planted fault set the fail bit of its own instance
and no other, and with the slices Off every slice SRAM reported fail and the
top's three passed, as *Kantele-ACL interface*, TAP test data register,
specifies. The whole target took 515 s on 3 threads (43 s to compile once,
then each run on the same image) while other jobs shared the machine. Done
is read once every pass of 25 ``tck`` cycles (about 260 ``core_clk``
cycles), so the cycle figure is the first pass that saw it::

   [on]   1330.31 ns: BIST start: Update-DR with bit 0 set at core cycle 1344
   [on]   1580.31 ns: TDR scan 3: busy 0, done 0, fail 00000, core cycle 260
   [on]   1830.31 ns: BIST phase: busy seen 521 core cycles after the start
   [on]   4080.31 ns: TDR scan 13: busy 0, done 1, fail 00000, core cycle 2864
   [on]   4330.31 ns: fail bits read: 00000 (none)
   [on]   4330.31 ns: SRAM 18 u_reorder/u_array/u_ram        320 writes,   320 reads, 0 unknown controls, 0 words not cleared
   [on]   4374.13 ns: after BIST, slices On and ready, STATUS 0000007c at core cycle 4514
   [on] PASS bist: fail bits 00000 as expected, done after 2864 core cycles, 14 TDR scans
   PASS bist-sim: 6 runs, every fail mask as expected

The first pass after the start still reads busy 0, because its capture
comes two ``tck`` cycles after Update-DR, before the start pulse and busy
have crossed their synchronizers.

Bad inputs
----------

A wrong expected mask given with ``--expect`` fails the run, and the
script exits with code 1::

   python3 scripts/bist_sim.py --runs on --expect on=00001 --jobs 1 --build build/bist_bad

   [on]   4330.31 ns: ERROR fail bits 00000, expected 00001: set none, missing 0 u_slice0/u_field_a/u_ram
   [on] FAIL bist: 1 errors
   FAIL bist-sim: 1 of 1 runs failed: on

A copy of the top netlist in which ``u_slice1``'s ``bist_fail[0]`` and
``bist_fail[1]`` are swapped at the instance (``signoff/faults/netlist_fault.py``)
fails the run with the fault in SRAM 5, which then reports as SRAM 4::

   [stuck_256x32]   4330.31 ns: ERROR fail bits 00010, expected 00020: set 4 u_slice1/u_field_a/u_ram, missing 5 u_slice1/u_field_b/u_ram
   FAIL bist-sim: 1 of 1 runs failed: stuck_256x32

Not run
-------

* The closed build. These are the netlists of 6dad04d, and the run must be
  repeated on the final netlists of the closed build.
* Slices that leave On during the run, which must also set the slice fail
  bits, a ``tap_trst_n`` or ``core_rst_n`` during a run, and a second start.
* BIST with traffic: the close of an open packet and the wait for no
  outstanding packet are not exercised, since no packet is sent.
* Timing. Cells have no delay apart from 20 ps on each flop output, so the
  ``tck`` to ``core_clk`` crossing is checked for function only.
* One stuck-at cell a kind. Coupling and address faults of March C- are not
  planted, and the prefix table, which BIST does not change, is not read.
