Scan shift simulation
=====================

The slice's placed database (``3_place.odb``, after scan swap and stitch) was
written to Verilog with openroad ``write_verilog`` and shifted in Icarus with
the kit's cell models and the project's SRAM models::

   python3 scripts/scan_shift_sim.py --level acl_slice

With ``scan_en`` high, each chain input gets its own pseudo-random sequence
from the first falling edge of ``tck``. Every flop starts unknown, so the
first known bit at a chain output gives the chain length, and the next 256
bits must repeat the input sequence, inverted when the chain has an odd
number of flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Polarity
     - Stitch report
   * - 0
     - 588
     - non-inverting
     - 588
   * - 1
     - 588
     - non-inverting
     - 588
   * - 2
     - 588
     - non-inverting
     - 588
   * - 3
     - 587
     - inverting
     - 587

Every length equals the stitch script's count, and the polarity follows the
QN inversion of each flop. The run takes 34 s (2 s to compile, 31 s for
1,820 ``tck`` cycles)::

   chain 3: length 587, inverting, 256 pattern bits intact
   simulation: 31.3 s, log /work/main/build/netsim/scan_shift_sim_slice.log
   PASS scan shift: 4 chains, longest 588 flops

Broken chains
-------------

Two copies of the slice netlist were made in the build folder, each with
the ``SI`` pin of flop ``u_prefix/value[17][0]`` (chain 1) changed, once left
open and once tied low. Both fail with exit code 1::

   chain 1: FAIL no pattern bit arrived in 1820 cycles (broken chain)
   FAIL scan shift: 1 of the checks failed

   chain 1: FAIL length 125, 130 of 256 pattern bits wrong
   FAIL scan shift: 1 of the checks failed

Zero-delay race
---------------

With the kit's zero-delay models, a flop whose clock passes many more buffers
than its data takes its neighbour's new value. A two-flop test showed this at
20 clock buffers and not at 3. The script therefore runs every flop through
its own module with a 20 ps output delay, so that a clock tree built by CTS
cannot shorten a chain in simulation. A trial clock tree on a copy of the
slice database (depth 4 to 5, openroad ``clock_tree_synthesis``) gave the
same four lengths with and without that delay, so the delay is a margin and
changes no result today.

Top level
---------

The top was run on the netlist written from its database after global
placement and resizing (``3_4_place_resized.odb``, chains stitched), with
the slice netlist above in each of the four slice instances::

   python3 scripts/scan_shift_sim.py --level kantele_acl \
     --odb build/kantele_acl/results/asap7/kantele_acl/base/3_4_place_resized.odb

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Length
   * - 0 to 6
     - top
     - 1,408, non-inverting
   * - 7
     - top
     - 1,407, inverting
   * - 8 to 23
     - slices 0 to 3, through the top's ports
     - 588, 588, 588, 587 in each slice

The top lengths equal the stitch script's counts and stay under the limit
of 1,500 by 92 flops. ``pwr_slice_en`` stayed at 1 on every sample. The run
takes 512 s (12 s to compile, 498 s to simulate)::

   chain 7: length 1407, inverting, 256 pattern bits intact
   PASS scan shift: 24 chains, longest 1408 flops

A copy of that netlist in which the NAND that drives ``pwr_slice_en`` takes
a constant in place of the inverted ``scan_mode`` leaves the output to the
enable flop, which the shift loads with chain data. It fails::

   pwr_slice_en: FAIL left 1 on 1611 samples or changes during the shift
   FAIL scan shift: 1 of the checks failed

Not yet run
-----------

Neither level has been run after CTS, routing or hold repair in the flow.
Both need a rerun on their final databases, which the script picks by
default (``6_final.odb`` first).
