Timing constraints
==================

Kantele-ACL is constrained at two levels, the top ``kantele_acl`` and the
hardened slice ``acl_slice``, each by one SDC file that serves every mode of
its level.

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Modes
   * - Top
     - ``constraints/kantele_acl.sdc``
     - ``func``, ``func_off``, ``shift``
   * - Slice
     - ``constraints/acl_slice.sdc``
     - ``func``, ``shift``

The mode is read from the Tcl or environment variable ``SIGNOFF_MODE``, which
sign-off sets for each of its modes. It defaults to ``func``. Times are in ps
and loads in fF, the units of the ASAP7 Liberty files, while ``design.json``
and the sign-off configurations stay in ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 960 ps
     - top ``func`` and ``func_off``, slice ``func``
   * - ``cfg_clk``
     - ``cfg_clk``
     - 4000 ps
     - top ``func`` and ``func_off``
   * - ``tck``
     - ``tck``
     - 10000 ps
     - every top mode
   * - ``tck``
     - slice ``core_clk``
     - 10000 ps
     - slice ``shift``

Every clock has 29 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros (``fakeram7_256x32``,
``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_64x64``) have only
a typical view, so their cells are derated by 10%.

``cfg_clk`` and ``tck`` are asynchronous to ``core_clk``. No clock groups are
used, because a group would remove the bound on the crossings. In ``shift``
the clock muxes of the top pass ``tck`` to every register, so ``tck`` is the
only clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Case analysis
   * - ``func``
     - both
     - ``scan_mode`` = 0 (top), ``scan_en`` = 0
   * - ``func_off``
     - top
     - as ``func``, and the power controller's ``connect_q`` and ``clock_q``
       flops, the copies of ``connect_q`` beside each slice's clamps
       (``u_iso_enable``) and the copies of ``clock_q`` beside the slice
       clock gates (``u_clk_enable``) held at 0
   * - ``shift``
     - both
     - ``scan_mode`` = 1 (top), ``scan_en`` = 1, and ``core_rst_n``,
       ``cfg_rst_n`` and ``tap_trst_n`` = 1 (top)

In ``func_off`` the held copies of ``connect_q`` assert isolation, so every
slice output is clamped low, and the held ``clock_q`` and its copies close
the slice clock gates.
Only bypass verdicts are then timed through the top. The case analysis is set
on the flops' output pins, not on module pins, because sign-off reads the
layout flat. The flow maps registers to ``DFFHQN`` flops, whose only output
``QN`` carries the stored value inverted, so the SDC sets 1 there (and 0 on a
flop with ``Q``).

In ``shift`` the top's three reset ports are held high, as the scan protocol
requires from the rise of ``scan_en`` to its fall (*Kantele-ACL
integration*, Scan), so no path from them is timed in that mode. The
slice's ``rst_n`` comes from a register of the top's power controller and
is timed as an ordinary input in both slice modes.

Port budgets
------------

A port's budget is the delay outside the block. It is counted from the mean
clock arrival at the block's registers (``at_mean_arrival`` of the sign-off
helper), so the inner share of a path is the period less the budget and the
setup uncertainty. Every input is driven by ``BUFx2_ASAP7_75t_R`` (also the
clock ports), and every output has a load of 5 fF, except ``out_*`` with
10 fF. Every ``-min`` delay is 0.

.. list-table:: Top, ``func`` and ``func_off``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``in_tdata``, ``in_tkeep``, ``in_tuser``, ``in_tvalid``, ``in_tready``
     - ``core_clk``
     - 384 ps
     - 547 ps
   * - ``out_tdata``, ``out_tvalid``
     - ``core_clk``
     - 480 ps
     - 451 ps
   * - ``pwr_slice_en``
     - ``core_clk``
     - 384 ps
     - 547 ps
   * - ``scan_out``
     - ``core_clk``
     - 384 ps
     - 547 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 1800 ps
     - 2171 ps
   * - ``tap_select``, ``tap_capture``, ``tap_shift``, ``tap_update``,
       ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 4000 ps
     - 5971 ps

In ``shift`` every port of the top, the idle ``core_clk`` and ``cfg_clk``
inputs included, has 4000 ps outside against ``tck``.

The budgets of ``in_*``, ``out_*``, ``cfg_*`` and ``tap_*`` are the
specification's. ``pwr_slice_en`` goes to the board regulator, which reads it
asynchronously, so its budget only keeps its flop close to the pin. It takes
the ingress share of the period. ``scan_out`` carries nothing in functional
modes, since ``scan_mode`` gates it, and takes the same share.

``scan_in`` carries nothing either while ``scan_en`` is low, because every
scan flop then takes its D input. Sign-off's equivalence check compares the
layout's netlist with the RTL under that hold, so it covers that ``scan_in``
reaches no register's function. In the functional modes ``scan_in`` is
therefore bounded as a static input, to one core period from the port
without clock latency, with hold cut. The ingress budget did not fit: the
scan inputs enter at the north edge beside the vertical channel, and the
chains of ``u_slice0`` start at its west edge, which leads the top
registers' mean clock arrival by about 300 ps. The layout's stages still
read the ingress budget (``SCAN_IN_BUDGET`` = 1 in the flow), which is the
tighter bound. In ``shift`` the scan inputs are timed against ``tck`` as
every other port.

Partition links
---------------

Every slice input is registered in the slice and every slice output comes
from a slice flop, so each link is one flop-to-flop path across the partition
edge. The top side of a link is its flop's clock-to-output and the wire to
the edge, or the wire from the edge, the isolation clamp and the setup of the
top flop. The slice side is its port buffer, the wire to its register and
the setup, or the clock-to-output and the wire to its port. Every slice
input stands on the slice's west edge and every output on its east edge,
and the clamps stand in a 3 um strip beside the east edge, so each output
meets its clamp right after the edge.

The kit's slow Liberty (RVT, about 6.5 fF a stage) gives these estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
   * - Clock-to-output of ``DFFHQNx2``
     - 118 ps
   * - One repeated wire stage (``BUFx4``, about 40 um)
     - 58 ps
   * - Isolation clamp (``AND2x2``)
     - 37 ps
   * - Top side of the longest link, west band to ``u_slice3`` (about
       280 um)
     - about 520 ps
   * - Top side of the longest return, ``consumed`` or ``ready`` from the
       east edge of ``u_slice1`` through its clamp to the dispatcher in the
       west band (about 330 um)
     - about 500 ps and the setup
   * - Slice side, output through its port
     - about 250 ps

Both sides and the uncertainty take about 800 ps of the 960 ps period. The
rest is shared so that the top, whose wires are long and route around the
keep-out, gets the larger part.

.. list-table:: Slice link budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Outside (top share)
     - Inside (slice share)
   * - ``link_*``, ``rst_n``, ``bist_start``, ``scan_in``
     - ``func``
     - 576 ps input
     - 355 ps
   * - ``vrd_*``, ``rsp_*``, ``consumed``, ``ready``, ``bist_done``, ``bist_fail``,
       ``scan_out``
     - ``func``
     - 576 ps output
     - 355 ps
   * - every port
     - ``shift``
     - 5000 ps
     - 4971 ps

The slice's shift budget is the top's 4000 ps outside and 1000 ps for the
top's wiring and the ``scan_out`` gate between its pins and the slice. These
budgets stand in ``signoff/acl_slice.toml``. Each level counts them from its
own mean register clock arrival, so the two shares add up only if the top's
clock tree allows for the slice's insertion delay that its views give.

Asynchronous inputs and crossings
---------------------------------

An asynchronous input has no input delay. It is bounded by
``set_max_delay -ignore_clock_latency`` from the port, and only its hold
check is cut. Paths between asynchronous clocks are bounded the same way
from clock to clock. Full false paths and clock groups are not used, since
they would remove the bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``pwr_slice_good``
     - power controller synchronizer
     - 960 ps
     - rail good from the regulator, with no clock
   * - ``core_rst_n``
     - its four synchronizers (``u_core_reset``, ``u_ingress_reset``,
       ``u_verdict_reset``, and ``u_core_reset_cfg`` on ``cfg_clk``)
     - 960 ps
     - asserts asynchronously, releases through two flops
   * - ``cfg_rst_n``
     - cfg reset synchronizer
     - 4000 ps
     - as ``core_rst_n``
   * - ``tap_trst_n``
     - TAP reset synchronizer
     - 10000 ps
     - as ``core_rst_n``
   * - ``cfg_clk`` and ``core_clk``, both ways
     - register port crossing
     - 960 ps
     - request, acknowledge and idle flags through synchronizers, held
       request fields and read word taken after them
   * - ``tck`` and ``core_clk``, both ways
     - BIST crossing
     - 960 ps
     - start pulse, busy and done through synchronizers, fail bits taken
       while done is seen

Each reset is bounded to one period of its own clock. Each crossing is
bounded to one ``core_clk`` period, the shorter of its two clocks, so that
a held bus settles before the synchronized flag that qualifies it is seen.
In ``shift`` there is one clock and the three resets are held high (see
Modes), so only ``pwr_slice_good`` is timed there, as an ordinary input
against ``tck``.

Exceptions
----------

Every exception of the two files, with its reason, is listed here. Each also
has its reason in a comment beside it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_mode`` = 0
     - top ``func``, ``func_off``
     - held low in functional operation
   * - ``scan_en`` = 0
     - ``func``, ``func_off``
     - held low in functional operation
   * - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``shift``
     - held high while the chains shift
   * - ``core_rst_n`` = 1, ``cfg_rst_n`` = 1, ``tap_trst_n`` = 1
     - top ``shift``
     - held high by the scan protocol from the rise of ``scan_en`` to its
       fall, because ``scan_mode`` bypasses the reset synchronizers and a
       reset that moved during shift would reach the registers straight
       from its port
   * - ``connect_q`` = 0, ``clock_q`` = 0 and the copies of both = 0
     - ``func_off``
     - slices isolated and their clocks stopped
   * - ``set_max_delay`` and ``set_false_path -hold`` on the resets,
       ``pwr_slice_good`` and the crossings
     - ``func``, ``func_off``
     - asynchronous, see the table above
   * - ``set_max_delay`` 960 ps and ``set_false_path -hold`` from
       ``scan_in``
     - top ``func``, ``func_off``
     - static while ``scan_en`` is held low, see *Port budgets*

Settings for the flow
---------------------

The flow reads the same files. These variables change them.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``SIGNOFF_MODE``
     - ``func``
     - selects the mode
   * - ``SCAN_EN_FREE``
     - 0
     - 1 leaves ``scan_en`` free in ``func`` and ``func_off``, bounded as a
       static input to 960 ps, so that shift paths between flops of one clock
       get hold repair
   * - ``SCAN_IN_BUDGET``
     - 0
     - 1 keeps ``scan_in`` on the ingress budget in ``func`` and
       ``func_off``, as the top's layout stages read it (flow/top/config.mk)
   * - ``SDC_DRIVING_CELLS``
     - 1
     - 0 leaves out the port drivers, for writing timing views, because the
       model would count the clock port's driver into every arc

The top's flow reads the files twice more after the clock tree, each time
in a session of its own: with ``SIGNOFF_MODE`` = ``func`` to list the nets of
near-critical setup paths (flow/func_critical.tcl), and with ``shift`` for
the shift mode's hold repair, which leaves those nets alone
(flow/shift_hold.tcl). Before the constraints are read again after the
tree, delay lines on the tck register tree and the cfg tree bring their
registers to the core tree's latency, which tck meets in ``shift``
(flow/clock_delay.tcl). runs/top_shift_hold.rst gives the trials.

Every query in the files stops the read with an error when it matches
nothing, so a renamed register or port cannot go unnoticed. The register
names are those that synthesis keeps, with hierarchy joined by ``/`` or by
``.``. The port budgets count from the built clock tree only when the files
are read again after clock tree synthesis, with ``clock_tree_built`` set.
