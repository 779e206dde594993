Kantele-ACL documents
=====================

Kantele-ACL is an SRv6 segment-list packet classifier for one 400G port,
built in ASAP7 as a block top with four hardened slices on a switched rail.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - *Kantele-ACL specification*
     - data path, tables, power sequence, latency and throughput, test,
       memories, clocks, power domains, floorplan, IR drop, timing targets
       and sizes
   * - *Kantele-ACL interface*
     - ports, registers, formats and the outcome of every request
   * - *Slice partition interface*
     - slice ports and the link protocol
   * - *Kantele-ACL integration*
     - clocks, resets, regulator, register port, TAP, scan, pins, bumps and
       hand-off views
   * - *Kantele-ACL hand-off*
     - the delivered views with their generators, corners, modes and
       constraints, the view check, known limits and figures
   * - *Kantele-ACL design review*
     - cases that the plan failed, their fixes and covering tests
