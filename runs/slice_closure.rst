Slice closure: the element buffer's select nets
================================================

The routed slice of the full pass at 6dad04d missed setup by 115.9 ps (278
endpoints) from ``u_buffer/read_row`` and ``read_bank`` into ``u_context``,
and 339 pins exceeded the slew limit at SS on the element buffer's select
nets. Placed, the same slice read -20.8 ps, and the read path +3.4 ps, so
placement's estimate of those nets missed the routed ones by over 100 ps.
Each bit of the one-hot read row drove its 66-bit entry in all four banks,
about 264 AND inputs spread over the whole buffer.

Changes
-------

Each bank keeps its own write row and write bank registers, and each bit
group of a bank its own copies of the read row and bank pointer, kept apart
in synthesis, so that no select net leaves its bank. Each read row copy
steps on a clock gate of its own, so that the late take reaches 16 gate
enables rather than 512 register enables. Each bank is bounded in a box of
its own during global placement, and each bit group in a quarter of it with
its select copies. Global route ends with a repair of its own (slew and
capacitance 20% inside the limits, then hold on the input paths 15 ps
inside the margin). ``scripts/select_nets.tcl`` lists, for every select
register's net tree, its half perimeter, the placement estimate, the global
and detailed route lengths and the worst slew, and stops on a database
without global routes or a line it cannot read.

Figures
-------

Run in /var/cache/kantele/p3 on 6 threads, with the machine shared by other
runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6dad04d
     - Select copies
   * - cells at synthesis
     - 31,545
     - 32,522
   * - placed setup, SS, ideal clocks
     - -20.8 ps (the ``consumed`` budget)
     - -37.4 ps (TNS -5.10 ns), from ``beat_command[0]`` into the buffer's
       flags and count
   * - global route
     - 0 overflow, 50.04% used
     - 0 overflow, 43.03% used, 521,044 um
   * - setup after global route's repair
     - not recorded
     - +42.3 ps (3,660 endpoints before it)
   * - hold after global route's repair
     - not recorded
     - met at the 15 ps margin (697 and 347 buffers)
   * - detailed route
     - 50,654 to 0 in 13 iterations, 61 minutes on 12 threads
     - 43,066 to 0 in 8 iterations, 113 minutes on 6 threads

The select trees at global route (``scripts/select_nets.tcl`` on
5_1_grt.odb):

::

   group                        regs  nets  hpwl_um   est_um   grt_um grt/est  grt_ps over
   u_buffer/*group_write_bank*    64    95     1021     1131     1566    1.38   176.2    0
   u_buffer/*read_row*           512  1048    24592    38498    48970    1.27   247.9    0
   u_buffer/*write_bank*          16    16      169      188      250    1.33   120.8    0
   u_buffer/*write_row*          128   141     1439     1462     1866    1.28   166.7    0
   u_buffer/read_bank*            16    52     1821     2275     2800    1.23   213.4    0

.. image:: ../doc/images/acl_slice_closure_6_final.png

The routed slice (scripts/layout_picture.tcl on its 6_final.odb): the
element buffer's banks fill the rows above the SRAM row, whose four macros
stand along the south and east core edges.

Global route's lengths stand 23 to 38% above the placement estimate, and no
select pin is over its slew limit at global route.

Sign-off
--------

The first routed layout above read setup -12.6 ps at SS on extraction: the
routed write paths of the lane positions had lost 61 ps against global
route, and one lane data net 45% of slew. Global route's own repair
(flow/slice_post_global_route.tcl) now keeps slew and capacitance 35%
inside the limits and repairs setup once more to a 65 ps margin
(fdbba2e). Its layout, routed again in 63 minutes on 6 threads, is the
signed-off slice: its views were written one corner a session under
``make handoff`` and committed in views/acl_slice, and ``signoff run
signoff/acl_slice.toml`` on it at 672c659 ends SIGNOFF PASS (29 passed).

.. list-table::
   :header-rows: 1

   * - Item (sign-off at 672c659)
     - Figure
   * - setup, SS, ``func``
     - +12.2 ps, ``beat_select`` into an element buffer entry
   * - hold, FF, ``func`` and ``shift``
     - +11.1 ps, ``u_context/write_data[15]`` into ``read_bank[1]`` SI
   * - slew, SS
     - no pin over 320 ps, worst 285.9 ps
   * - clock
     - port registers at 344.2 ps mean at SS, port skew 18.4 ps, clock pin
       slew 30.5 ps at TT
   * - static drop at peak
     - VDD 0.19%, VSS 0.15% (at most 0.3%)
   * - power, TT, ``test=workload``
     - 28.31 mW (sign-off's power check, SRAMs an estimate)
   * - gate-level runs
     - 22 of 22, after the RTL's checks were armed only once a reset has
       acted (672c659)
   * - mutants
     - both bars met; survivors 18 and 102 of the slice's own draw

``make mutants`` on the select copies with the merge of 6dad04d caught 27
of 30 and 20 of 20 (survivors 9, 17 and 26). The top built on this slice's
views is recorded in runs/closure_build.rst.
