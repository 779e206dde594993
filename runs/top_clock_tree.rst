Top clock tree
==============

The top's tree feeds about 11,300 flops, 183 clock gates (the element
buffers' entry gates, the packet queues' push and verdict gates, the
ingress skid and head gates and the four slice gates), three SRAMs and the
four slices. The slices' own trees give an insertion delay of 151 to 198 ps
at the slow corner in their routed views, which the tree builder reads from
the views' clock tree path arcs and balances against.

Placed slice views
------------------

Run ``timing6`` built the tree on views written from the placed slice, with
ideal clocks. Those views give the slice's clock pin the load of its whole
unbuffered clock net (1,187 fF) and an insertion delay of 0. Each slice clock
gate then drove 1.2 pF at the slow corner, about 10 ns of delay, and the tree
builder balanced every other branch to it:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 2401 delay buffers

The repair after the tree read -10.2 ns at the slice gates' enables. The top
is now built only on views from the routed slice (``SLICE_VIEW_SOURCE =
6_final``), where the clock pin carries 9.3 fF.

Gate drive and clock wire estimate
----------------------------------

The first tree on the routed views (run ``base``, first trial) still put the
registers 717 ps after the slice gates. The wrappers name ICGx1 and a clock
mux of AO22x1, which took 100 to 190 ps each at the slow corner, and the
platform estimates clock wires at 51 ohm/um, nearer M1 than M5, where the
trunks run. ``flow/pre_cts.tcl`` now swaps the 183 gates to ICGx4 and the two
muxes to AO22x2, and both it and ``flow/post_cts.tcl`` set the clock wire
estimate from M5 (``CLOCK_WIRE_LAYER``).

.. list-table:: Before repair, slow corner, estimated parasitics
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Register latency (max)
     - Gate enables
     - Registers
     - SRAM pins
   * - ICGx1, platform clock RC
     - 154
     - 1,011 ps
     - -612 ps
     - -379 ps
     - -392 ps
   * - ICGx4, M5 clock RC
     - 110
     - 841 ps
     - -434 ps
     - -197 ps
     - -239 ps

With the second tree, the latencies at the slow corner stand as follows
(``core_clk``, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Minimum
     - Median
     - Maximum
   * - Flops behind the entry and queue gates
     - 9,176
     - 614 ps
     - 696 ps
     - 787 ps
   * - Other flops
     - 2,086
     - 142 ps
     - 696 ps
     - 841 ps
   * - Clock gates
     - 183
     - 308 ps
     - 586 ps
     - 653 ps
   * - SRAM clock pins
     - 2
     - 686 ps
     - 716 ps
     - 716 ps
   * - Slice clock pins
     - 4
     - 437 ps
     - 465 ps
     - 468 ps

Remaining misses
----------------

The gate enables stay the worst endpoints. A gate's clock pin sits at the
root of its own branch, about 110 ps ahead of the flops it feeds, and the
ICG's setup is about 100 ps at the slow corner. The element buffers' entry
gates take their enable from the dispatcher, through a path that starts at a
packet queue's credit flag, crosses the dispatcher and ends in another
slice's buffer (about 950 ps of data path after placement). The same path
ends at the buffer's write pointers, which miss by about 70 ps without any
gate in the way. These paths need a change in the RTL (an enable that leaves
a register, or a write one cycle later); the tree cannot give them the time.
