Kantele-ACL hand-off
====================

The hand-off carries the block ``kantele_acl`` and its hardened slice
``acl_slice``, which the block places four times (``u_slice0`` to
``u_slice3``). You integrate the block as one hard macro. The slice's views
come with it, because flat timing of the block needs them and because the
block's own views are built on them. ``make handoff`` writes every view from
the routed databases of both levels (``6_final.odb``, ``6_final.gds``,
``6_final.v`` and ``6_final.spef``) and from committed files, into
``build/handoff``.

Building the hand-off
---------------------

Run ``make handoff`` once both levels are routed and finished, after ``make
signoff`` or after ``make slice-final slice-abstract top-final``.
``NUM_CORES`` sets the thread count of each session. The target writes the
files below, each step in a session of its own, and repeats only the steps
whose database or script has changed. It then copies every LEF and Liberty
view that differs from the committed one into ``views/`` and prints
``views/... changed: commit it``, writes ``build/handoff/manifest.txt`` with
the commit, the size of each file and the time of the step that wrote it,
and ends with ``make check-views``. ``make handoff-clean`` empties the
folder.

Sign-off's ``rebuilt`` check compares ``views/`` with ``build/handoff``, so
you must run ``make handoff`` on a new build before ``signoff run``, or the
check fails on missing or stale files.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff``
     - Generator
   * - Block layout
     - ``gds/kantele_acl.gds``
     - ``scripts/handoff_gds.py``, from the flow's merged ``6_final.gds``
   * - Slice layout
     - ``gds/acl_slice.gds``
     - the routed slice's ``6_final.gds``
   * - Block abstract
     - ``lef/kantele_acl.lef``, committed as ``views/kantele_acl/``
     - ``scripts/handoff_lef.tcl``
   * - Slice abstract
     - ``lef/acl_slice.lef``, committed as ``views/acl_slice/``
     - ``flow/abstract.tcl``, as in ``make slice-abstract``
   * - Block timing views
     - ``lib/kantele_acl_slow.lib``, ``_typical``, ``_fast``, committed
     - ``scripts/handoff_liberty.tcl``
   * - Slice timing views
     - ``lib/acl_slice_slow.lib``, ``_typical``, ``_fast``, committed
     - ``flow/abstract.tcl``
   * - Netlists
     - ``netlist/kantele_acl.v``, ``netlist/acl_slice.v``
     - the flow's ``6_final.v``, scan chains stitched
   * - Parasitics
     - ``spef/kantele_acl.spef``, ``spef/acl_slice.spef``
     - the flow's ``6_final.spef``
   * - Constraints
     - ``sdc/kantele_acl_func.sdc``, ``_func_off``, ``_shift``,
       ``sdc/acl_slice_func.sdc``, ``_shift``
     - ``scripts/handoff_sdc.tcl``
   * - Power intent
     - ``upf/kantele_acl.upf``, ``upf/acl_slice.upf``
     - ``upf/``
   * - Bumps
     - ``bumps/kantele_acl.bumps.toml``
     - ``signoff/kantele_acl.bumps.toml`` (``make bump-sources``)
   * - Scan chains
     - ``chains/``
     - ``make scan-chains``, where the checkout holds ``scripts/scan_chains.*``
   * - Manifest
     - ``manifest.txt``
     - ``scripts/handoff_manifest.py``

Each LEF and Liberty file names its generator in its first line.

Layouts
~~~~~~~

The flow's merge reads the standard cells from the platform and again from
the slice's layout, and adds the second copy to the first, so every cell
that both hold has each shape twice in the block's ``6_final.gds``. The
hand-off layout holds each cell once. Before it writes the layout,
``scripts/handoff_gds.py`` checks that each doubled cell covers exactly the
area of its source cell on every layer and carries the same labels, and
that ``acl_slice`` in the block equals the slice's own layout, and it stops
on any difference. The SRAM cells are empty, because the kit ships only
abstracts of them.

Abstracts
~~~~~~~~~

The block's abstract is written by ``write_abstract_lef
-bloat_occupied_layers``, so every layer that holds metal is one
obstruction over the whole block. The keep-out of the voltage and process
monitor (*Kantele-ACL specification*, Floorplan) is then cut from the
obstruction of every layer up to M7, implants included, so that the monitor
can be placed and routed there. The script first checks that the routed
block holds the floorplan's obstructions over the keep-out and that no cell
and no wire below M8 lies inside it. The block's outline still contains the
keep-out, so your placer must accept the monitor inside it. M8 and M9 stay
obstructed, since they carry the block's grid.

The power grid leaves each disjoint group of ``VDD_SLICE`` straps on a pin
of its own. The hand-off joins them into one pin ``VDD_SLICE`` with a port
for each group, so that the abstract and the timing views have exactly the
supply pins ``VDD``, ``VDD_SLICE`` and ``VSS``, which stand on M9. The slice's abstract keeps its
obstructions as routed (*Kantele-ACL integration*, Hand-off views) and has
the supply pins ``VDD`` and ``VSS``.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session with one corner loaded, from the
level's ``func`` constraints without port drivers and with ``scan_en``
free. The block's views are built on the slice's hand-off views of the
same corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Conditions
     - Use
   * - ``slow``
     - SS
     - 0.63 V, 100 C
     - setup and hold
   * - ``typical``
     - TT
     - 0.70 V, 25 C
     - power
   * - ``fast``
     - FF
     - 0.77 V, 0 C
     - hold

The SRAM macros have typical views only, in every corner, and the
constraints derate them by 10%. Their share of every figure is an estimate.
The timing model gives the supply pins as inputs without arcs.

Parasitics
~~~~~~~~~~

The platform ships one extraction rule set (``rcx_patterns.rules``), so one
SPEF of each level serves the SS, TT and FF corners, as it does in
sign-off. The block's SPEF holds the block's own nets. For flat timing, read
the slice's SPEF once for each slice with ``-path u_sliceN``.

Modes and constraints
---------------------

``scripts/handoff_sdc.tcl`` reads the level's routed database and SPEF with
all three corners loaded, reads the constraints of one mode with sign-off's
settings (``SIGNOFF_MODE`` and the mode's variables in
``signoff/LEVEL.toml``) on the propagated clock tree, and writes them out
with every query resolved to names. Each port budget counts from the
register clock pin nearest the mean clock arrival at all three corners,
which the written file names with ``-reference_pin``. The reason for each
exception is given in *Timing constraints*.

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Clocks
     - What holds
   * - ``func``
     - block and slice
     - ``core_clk`` 0.96 ns, ``cfg_clk`` 4 ns and ``tck`` 10 ns, at the
       slice ``core_clk`` alone
     - ``scan_mode`` and ``scan_en`` low, the port budgets of
       *Kantele-ACL specification*, Timing targets, and every crossing
       bounded to one ``core_clk`` period
   * - ``func_off``
     - block
     - as ``func``
     - as ``func``, with isolation asserted and the slice clock gates
       closed by the power controller's held registers
   * - ``shift``
     - block and slice
     - ``tck`` 10 ns, at the slice on the ``core_clk`` port
     - ``scan_mode`` and ``scan_en`` high, ``core_rst_n``, ``cfg_rst_n``
       and ``tap_trst_n`` held inactive (high) through the shift, every
       port 4 ns of 10 ns at the block and 5 ns at the slice

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs loaded as given in
*Kantele-ACL integration*, Port electrical.

Clocks, resets and power
------------------------

Connect and sequence the clocks, resets and the slice rail as
*Kantele-ACL integration* gives them in Clocks, Resets and Slice rail and
regulator. The outcome of each reset alone and its minimum length are in
*Kantele-ACL interface*, Clocks and resets, and the power-off and power-on
requests in *Kantele-ACL interface*, Power control. The bring-up through the
register port is in *Kantele-ACL integration*, Register port.

Test access
-----------

Scan uses 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` under
``scan_mode`` and ``scan_en`` (*Kantele-ACL integration*, Scan). The chain
description in ``chains/`` gives each chain's ports, length and flop order.
Memory BIST runs through the test data register on the chip's TAP
(*Kantele-ACL integration*, TAP data register).

Checking the views
------------------

``make check-views`` (``scripts/check_views.py``) reads the committed views
in ``views/`` and the views, netlists, constraints and power intent in
``build/handoff`` for both levels, and fails on any mismatch, any file that
it cannot read and any section that it does not find. It prints each file
as it reads it.

.. list-table::
   :header-rows: 1

   * - View
     - Held against
   * - LEF signal pins
     - the final netlist's ports, by name and direction
   * - LEF supply pins
     - the UPF's supply ports, with the use (power or ground) of the net
       that each carries
   * - Block LEF over the keep-out
     - no obstruction or pin on M1 to M7
   * - Liberty of each corner
     - the netlist's ports by name and direction, with the UPF's supply
       ports allowed as extra pins, and the same clock pins at every corner
   * - SDC of each mode in ``signoff/LEVEL.toml``
     - the netlist's ports, which must hold every port that it names with a
       direction that the command allows, and the Liberty's clock pins,
       since its clocks must stand on exactly the ports that the mode
       clocks, each a clock pin, and every clock pin must be a clock in
       some mode

``make check-views-bad`` runs the same check on copies of ``views/`` with
``cfg_ack`` renamed in the block's LEF and ``rst_n`` turned into an output
in the slice's fast Liberty, and passes only if each copy fails, and only
in its damaged file. Sign-off plants the first of these in a copy of the
project as the fault ``view_pin_renamed`` of ``signoff/kantele_acl.toml``.

Known limits
------------

The views in ``views/`` come from the signed-off slice and from the
routed top of the RTL with six mends after the route ECO's three passes
(written at 00f1980). ``make handoff`` on the layouts signed off at
e1b34d7 writes every view again equal to the committed one. They are not
a release build: ``make signoff`` has not run from a clean checkout on
this code, and flat timing and the clock report are open (``README.md``,
Targets and results, and ``runs/bist_close_build.rst``).

* The block's timing views model ``func`` only. ``scan_out`` has no arc,
  since ``scan_mode`` holds it low there. Time ``func_off`` and ``shift``
  with the netlists, the SPEF and the constraints of those modes.
* SRAM timing and power rest on typical-only views and are estimates, and
  the SRAM cells of the layouts are empty.
* One SPEF of each level serves every corner.
* The power table (``make power-table``, runs/power_table.rst) has run on
  the final netlists of these views: the block reads 133.41 mW at peak,
  132.38 mW on the typical workload and 26.75 mW in ``func_off``, the slice
  25.69 and 25.01 mW, at TT with the SRAMs as estimates. Power and static
  drop below come from the sign-off runs.

Figures
-------

These figures come from ``make handoff`` on the layouts of both levels
signed off at e1b34d7 (runs/bist_close_build.rst). The manifest of that
run gives each file's size and time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Slice
   * - Outline
     - 399.6 x 249.75 um
     - 156.222 x 98.28 um
   * - Signal pins
     - 854
     - 394
   * - Supply pins
     - ``VDD``, ``VDD_SLICE`` (54 ports), ``VSS``
     - ``VDD``, ``VSS``
   * - Keep-out, open on M1 to M7
     - 142.34 to 177.34 um, 0 to 35 um
     -
   * - Layout
     - 147.1 MB
     - 86.3 MB
   * - Netlist, SPEF
     - 5.4 MB, 57.9 MB
     - 7.2 MB, 104.1 MB
   * - ``make check-views``
     - 25 files agree
     -

Sign-off of the same layouts gave these figures. Both levels are signed
off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block (e1b34d7, 14a7a8e)
     - Slice (00f1980, 14a7a8e)
   * - Setup slack at SS
     - +14.8 ps in ``func``, +13.0 ps in ``func_off``
     - +12.2 ps
   * - Hold slack at FF
     - +3.7 ps in ``func``, ``func_off`` and ``shift``
     - +11.1 ps
   * - Static IR drop at peak
     - ``VDD`` 1.54%, ``VSS`` 1.64%, ``VDD_SLICE`` 1.24%
     - ``VDD`` 0.19%, ``VSS`` 0.15%
   * - Power on the workload at TT (estimate)
     - 147.9 mW
     - 28.3 mW
