Top data path timing
====================

Run ``base-2`` placed ``kantele_acl`` and missed setup at the slow corner by
268.5 ps, with a total of -164.9 ns. Run ``base-3`` on the same RTL, with
the floorplan that every run below uses, gave -287.6 ps and -148.6 ns. The
worst paths of ``base-2`` were:

.. code-block:: text

   -268.5 ps   24 stages  gen_slice[2].u_buffer/bank_room[1]$_SDFF_PP1_/QN -> gen_slice[2].u_buffer/beat_room$_SDFF_PP1_/D
   -267.0 ps   23 stages  gen_slice[2].u_buffer/bank_room[1]$_SDFF_PP1_/QN -> gen_slice[2].u_buffer/mask[5]$_DFFE_PP_/D
   -246.8 ps   20 stages  gen_slice[0].u_buffer/read_select[12]$_SDFFE_PP0P_/QN -> gen_slice[0].u_buffer/bank_room[2]$_SDFF_PP1_/D
   -231.8 ps   23 stages  gen_slice[2].u_buffer/mask_read[0]$_SDFF_PP0_/QN -> gen_slice[2].u_buffer/read_select[27]$_SDFFE_PP0P_/D

Cause
-----

Two loops closed in one cycle, and each crossed long wires twice. The
element buffers stand in the west band and the dispatcher east of it, so a
wire between them costs 100 to 300 ps at placement.

* The slice choice. A buffer's room flags went to ``u_dispatch``, which
  decoded the beat, checked the banks the beat used, chose the slice and
  made the consume decision (about 12 levels), and the lane writes came back
  to the buffer's counts and pointers.
* The buffer read. ``mask_read`` and ``read_select`` picked the head word
  and its first flag out of the entry array, ``u_link`` chose the word to
  send from that flag, and the pop came back to the buffer's pointers.

Fix
---

The consume decision now depends only on flops next to it.

* The ingress register decodes the beat before it is stored: first lanes,
  the open packet's tail lanes, the new packet's lanes, the format flag, and
  the length and segments-left of the first word.
* The dispatcher keeps its own count of every bank and of the beat queue of
  each buffer, with registered room flags. The buffers report each read one
  cycle late, as a flop of the pop and its lane, so a count can be one above
  the buffer's. A full count with a read reported still has room, so the
  room is exact and the throughput is unchanged. The buffer takes its own
  counts from these, less the read it has not reported.
* The open packet's remaining count is kept with registered flags
  (``open_above``) for the compares with the tail positions, and the open
  slice is one-hot.
* The least-loaded choice with round-robin ties reads one registered order
  flag for each pair of slices. Each pair is compared for no take, for a
  take by either slice of the pair and for each other take, which only moves
  the turn, and the take selects the answer. The loop through the take is
  two gates long.
* The classify mode (CONTROL.enable, power On, slices ready, no BIST) is
  registered. Leaving On and a BIST start raise ``close_open`` or
  ``rail_fail`` in the same cycle, and those still act at once, so the mode
  is one cycle late only when it begins.
* The element buffer keeps the head beat's lanes not yet sent
  (``remaining``) and the first flag of every bank's oldest entry
  (``bank_first``) in registers. The link offers both outcomes
  (``take_first``, ``take_element``) and the buffer makes the pop, so the
  read loop stays inside the buffer.
* Smaller steps: the packet queue's head pointer is one-hot, the merge tells
  the reorder buffer when it passes the head tag, the tag count forms its
  flag for each outcome, and the table sequencer's request comes straight
  from its pending flags.

No pipeline stage was added, so the verdict latency is unchanged.

Results
-------

Every run is ``top-place`` then ``top-timing`` at the slow corner with ideal
clocks and placement parasitics. The Yosys count is the top's own logic
with the slices and SRAMs as black boxes. The flow count is from the
flow's synthesis report (``synth_stat.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Yosys cells
     - Flow cells
   * - ``base-2``
     - before
     - -268.5
     - -164.9
     - 27,326
     - 33,134
   * - ``base-3``
     - before, current floorplan
     - -287.6
     - -148.6
     - 27,326
     - 33,134
   * - ``timing1``
     - decode in the ingress, registered order flags, head lanes registered
     - -210.6
     - -38.5
     -
     - 33,141
   * - ``timing3``
     - room counted in the dispatcher, ``bank_first``
     - -71.2
     - -13.8
     -
     - 33,485
   * - ``timing4``
     - pop made in the buffer
     - -81.2
     - -10.5
     -
     - 34,042
   * - ``timing5``
     - buffer counts from the dispatcher, registered mode
     - -73.3
     - -4.2
     - 27,906
     - 33,472
   * - ``timing6``
     - one-hot open slice, request from the pending flags
     - -46.2
     - -2.7
     - 27,973
     - 33,704

Run ``timing2`` tried registered room flags in the buffers with the decision
left as it was, and lost to the wires (-249.6 ps). In ``timing4`` the worst
paths began at the power state and the slices' ready flags, which the
registered mode removed.

The testbench (``signoff run signoff/kantele_acl.toml --only
lock,design,bench``) gave the same figures before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bench_sustained_elements_per_kcycle``
     - 4000
     - 4000
   * - ``bench_sustained_packets_per_kcycle``
     - 1000
     - 1000
   * - ``bench_long_list_elements_per_kcycle``
     - 3825
     - 3825
   * - ``bench_verdict_latency_over_n_max``
     - 14
     - 14
   * - ``bench_very_long_list_elements_per_kcycle``
     - 1378
     - 1378

Before the change 15 of 16 bench items passed (``reset_single`` failed on a
register write held over ``core_rst_n``). After it all 16 pass. The data
path change does not touch that test's path, so the pass is likely due to
other work in the tree at the same time. A trial with conservative room
flags (every bank, reads seen a cycle late) lowered the long-list figure to
3782 and was dropped.

Not checked
-----------

* The remaining misses of ``timing6``. The worst run from a packet queue's
  head pointer through the merge to the reorder buffer's ``written`` flags,
  and from ``credit_ok`` through the choice to another slice's buffer:

  .. code-block:: text

     -46.2 ps   19 stages  gen_slice[3].u_queue/head_select[0]$_SDFFE_PN1P_/QN -> u_reorder/written[12]$_SDFFE_PN0P_/D
     -28.7 ps   20 stages  gen_slice[3].u_queue/credit_ok$_SDFF_PN1_/QN -> gen_slice[2].u_buffer/write_select[7]$_SDFFE_PP1P_/D
     -27.2 ps   16 stages  u_table_seq/request[0]$_SDFFE_PN0P_/QN -> gen_slice[0].u_link/remaining[8]$_SDFFE_PP0P_/D

  A credit count kept in the dispatcher, like the room count, would take
  the second off the choice.
* Clock tree, hold repair and routing were not run, and the SRAM arcs come
  from typical-only views.
* The registered mode assumes that the slices' ready flags fall only while
  the block leaves On or runs BIST. A ready flag falling at any other time
  would let one more packet be classified.
* Gate-level and four-state simulation. ``bank_first``, ``popped_lane`` and
  ``popped_last`` have no reset. They are read only with a valid head or a
  reported read.
