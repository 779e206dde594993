Revision 2 closure: merge restructure and the integrated top
==============================================================

The full pass at 6dad04d missed placed setup at the top by 325.4 ps, on the
path from a packet queue's one-hot head select through the merge's tag
compare, grant and five-way choice into the reorder buffer's written flags
(19 stages). The placed report of that run:

::

   -325.4 ps   19 stages  gen_slice[3].u_queue/head_select[3] -> u_reorder/written[13]/D
   -162.0 ps   21 stages  u_power/connect_q -> gen_slice[2].u_queue/verdict_pointer[1]/D
   -152.7 ps   15 stages  u_dispatch/close_seen -> u_dispatch/count[21]/D

The head tag's 8:1 multiplexer arrived at 345 ps, the grant at 656 ps and
the merge's output at 880 ps, and the reorder buffer's decode took the rest.
The single ``connect_q`` register in the north pocket reached the 356 clamp
gates of the four slices through a buffer tree of 585 ps.

Changes
-------

The merge's grant is registered beside the reorder buffer, which drives its
written flags, its register file's write port and its head bypass from that
register and compares the registered tag with its own head. Every source
(the four packet queues and the bypass queue) presents its head tag, its
ready flag and the tag's compares with the reorder head and the two tags
after it from registers, and each queue forms its own pop from the same
flags. The grant takes the reorder head, then the tag after it, then the
lowest ready source. Each slice's clamps take a copy of the isolation
register, which stands in a box of its own between the slice's ``consumed``
and ``ready`` pins with those two clamps. The dispatcher forms its next
entry count for every lane count from registers. The latency budget grows
to ``n + 15``, the locked bound (doc/specification.rst, Latency).

Placed setup
------------

``make top-timing`` at SS with ideal clocks, on the slice views of 6dad04d:

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` WNS / TNS
     - ``func_off`` WNS / TNS
     - Worst path
   * - 6dad04d
     - -325.4 / -29,980 ps
     - -325.4 / -26,970 ps
     - head select to the written flags
   * - merge restructure (c76a2dc)
     - -111.0 / -229.0 ps
     - -33.8 / -60.1 ps
     - slice 3's isolation copy to ``u_dispatch/consumed[3]``
   * - isolation boxes (c91190c)
     - -46.9 / -314.8 ps
     - -46.9 / -314.8 ps
     - ``u_top_bist/u_engine/busy`` to the register file's read enable

The bar is -48 ps (5% of the period). The east band's paths from the BIST
engine's ``busy`` into the reorder buffer and between the queues' ready
flags moved between +24.8 and -56.0 ps over six placements with no change
in the east band, so the bar is met with no margin. Global placement
diverged in two of four runs of the restructure (a snapshot with 25%
overflow); those runs were not judged.

The bench at c76a2dc passes every run with the rates unchanged (4000, 1000,
4000 and 3469 elements a kcycle) and latency 15 (14 before). The top's
synthesis grew from 17,024 to 18,910 cells (the flow's report), 800 of them
in the dispatcher's count choices. Coverage stays at 100% of lines and
branches. The mutant draw of the new RTL caught 25 of 30 against a bar of
26, with survivors 0 (``u_merge.bypass_at_head`` stuck at 0), 9, 12 (one
entry of slice 2's packet queue never taking its truncated flag), 20 (the
former 17) and 26; runs/mutants.rst gives the answer.

Integrated top to global route (lead12)
---------------------------------------

Main at 272a054 (the restructure, the new power grid and the shift hold
change, without the isolation boxes) was built to global route on the
slice views of 6dad04d with 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placed, SS, ideal clocks
     - ``func`` -111.0 ps (TNS -229.0 ps)
   * - after the tree and its repair, placement estimate
     - setup -46.8 ps (13 endpoints, the worst ``u_slice2/scan_in[7]``);
       hold repaired to the 15 ps margin with 4,348 buffers
   * - global route
     - 0 overflow, 17.16% of the resources (16.26% in the pass), 656,208 um
   * - global route's repair
     - setup at its start -1,088.0 ps (``u_slice3/link_cmd[0]``); hold
       stuck at -938.8 ps (``u_dispatch/pair_order[5]``) over 130
       iterations; the run was stopped

A session on the tree's database with global route's parasitics read hold
-413.7 ps at FF. On the path to ``u_dispatch/pair_order[5]`` the register
tree's net ``clkbuf_4_1__f_clk_regs`` carries 61.6 fF, and its leaf
``clkbuf_leaf_7_clk_regs`` arrives 257 ps later than in the estimate, so
the capture clock is 271 ps after the launch:

::

     11   61.6    9.8   25.6  652.3 ^ clkbuf_4_1__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     11    9.5   29.6  257.3  909.6 ^ clkbuf_leaf_7_clk_regs/Y (BUFx12_ASAP7_75t_L)
                             -81.8   slack (VIOLATED)

The tree builder's own tree with long leaf nets is the cause, which the
planned tree of runs/top_physical.rst addresses; that tree has not been
built together with this RTL. Detailed route, extraction and sign-off were
not run on this build.
