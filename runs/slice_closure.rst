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
select pin is over its slew limit at global route. The sign-off of this
routed slice was started in the same folder; its verdict is not part of
this record.

``make mutants`` on the select copies with the merge of 6dad04d caught 27
of 30 and 20 of 20 (survivors 9, 17 and 26). Not run: the slice's sign-off
to its end before this record, a top built on this slice's views, and the
mutants on this RTL together with the restructured merge, which CI runs.
