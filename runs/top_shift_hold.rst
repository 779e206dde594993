Shift mode at the top: clock delay lines, hold repair, scan trees
==================================================================

Run ``chan``'s sign-off (runs/top_signoff.rst) missed hold in ``shift`` by
up to 748.2 ps at the slow corner (154 endpoints), port skew of tck in
``shift`` by 0.756 ns against 0.5 ns, and slew at 545 pins, the worst on
the scan-enable tree's branch inputs (2.12 ns) and on scan_mode's
unbuffered net (0.91 ns). This record follows the trials that led to the
flow of run ``t5``. Every figure below is from the slow and fast corners
with estimated parasitics after the tree, unless it names a routed run.

Causes
------

- In ``shift``, scan_mode passes tck through the core and cfg clock muxes.
  The core's flops then see tck through the core tree, which waits for the
  slices' insertion delay (twelve delay buffers at its root), while the
  tree builder balances tck's own register tree (the TAP and the test data
  registers) only against the muxes' tck pins, and the cfg tree only
  against itself. The test data registers stood 756 ps ahead of the shift
  mean at the slow corner.
- The flow's sessions read the functional constraints only (scan_en and
  scan_mode held low), so nothing repaired hold between those trees.
- scan_en and scan_mode are constant under case analysis in every mode, so
  no repair buffers them. flow/scan_buffers.tcl built two levels of tile
  buffers for scan_en (8 and 32 um tiles) under one root at the port,
  which on the top's 317 by 198 um die drove 51 branch buffers over the
  whole die; scan_mode had no buffer at all.

Trials
------

Second mode in one session
   ``read_sdc -mode shift`` in this OpenROAD left the default mode with
   no constrained path (worst slack INF in both), and ``define_scene``
   for the new mode then stopped the program on an assertion. The shift
   repair therefore runs in a session of its own (flow/shift_hold.tcl),
   which reads 4_1_cts.odb and writes 4_cts.odb.

Shift hold repair alone, on run ``chan``'s tree
   Before: shift hold -659.7 ps, TNS -31,983 ps, 2,118 endpoints. After:
   +35.0 ps with 2,377 cells added. Functional setup went from -350.9 to
   -402.6 ps (TNS -22,876 to -36,144 ps): the repair put about 1 ns of
   HB4xp67 delay cells on the crossing from ``u_tdr/bist_start_toggle``
   (tck) into ``u_bist_ctrl/u_start_sync`` (core_clk), whose bound in
   ``func`` is one core period. The step had also left out the flow's
   DONT_USE_CELLS, which bar those cells; it now applies them.

With a guard of 150 ps and then 700 ps
   flow/func_critical.tcl, in a session with the functional constraints,
   lists the nets of every endpoint's worst setup path within the guard,
   and the shift repair leaves them alone (it stops if one changed). At
   150 ps (4,982 nets) setup still fell to -402.6 ps, since the crossing
   above has about 740 ps of functional slack. At 700 ps (13,927 nets, run
   ``t4``'s tree) the shift repair reached -393.0 ps (TNS -4,216 ps, 3,682
   cells), and setup still fell from -357.6 to -414.3 ps on the same
   crossing. A guard cannot serve here: the crossing needs 750 ps of
   delay in ``shift`` and has less than that to give in ``func``.

Clock delay lines (flow/clock_delay.tcl)
   A line of the tree's own buffers (BUFx12, about 24 ps each at the slow
   corner) between the net ``tck_regs`` (the root of tck's register tree)
   and its loads, and another between the cfg mux's output ``cfg_clock``
   and its loads, inserted after the tree and before the constraints are
   read again. In ``func`` they only delay tck's own domain and the cfg
   domain, whose crossings are bounded with -ignore_clock_latency and
   whose port delays count from the tree's mean arrival. On run ``t3``'s
   tree, before any shift repair:

   .. list-table::
      :header-rows: 1

      * - Lines (tck_regs, cfg_clock)
        - Shift hold WNS
        - Shift hold TNS
        - Worst endpoints
      * - none
        - -666.3 ps
        - -32,205 ps
        - test data registers into the chains and the core
      * - 30, none
        - -465.1 ps
        - -31,218 ps
        - cfg port into the core (``u_cfg_port/reg_addr``)
      * - 30, 28
        - -223.0 ps
        - -7,636 ps
        - reset synchronizers' removal; cfg port inputs (-137.9 ps)
      * - 30, 17
        - -144.9 ps
        - -4,665 ps
        - core reset removal; ``u_power`` good synchronizer (-128.3 ps);
          ``reg_addr`` (-109.5 ps)

   Run ``t5`` takes 30 and 23: the cfg port's crossings into the core are
   guarded (about 650 ps of functional slack), so the cfg tree is set
   where they pass, and the cfg port's inputs, which the shift repair may
   mend, take the rest.

Hold margin of 35 ps (run ``t2``)
   On the tree of run ``t2`` (scan trees, functional hold margin 35 ps in
   place of 15), the functional hold repair found 14,642 endpoints and
   ended at -60.6 ps against the margin (TNS -508 ps), where run ``t3``
   (same placement, margin 15) ended at +15.0 ps with 4,976 buffers. Run
   ``t2`` was stopped in global route and the margin stays at 15 ps.

Scan-enable and scan-mode trees
   flow/scan_buffers.tcl builds one level of tile buffers for each size in
   SCAN_ENABLE_TILES (the slice keeps 8 and 32 um) and, at the top, a tree
   for scan_mode (SCAN_MODE_TILES). The top takes 8, 32, 96 and 192 um for
   scan_en (11,437 sinks; 389, 51, 12 and 4 buffers and a root) and 32,
   96 and 192 um for scan_mode (41 sinks; 10, 6 and 4 buffers and a root).

Run ``t5``
----------

Placement of run ``t3`` (the scan trees), the tree with delay lines of 30
and 23 buffers, the functional hold repair at 15 ps (5,149 buffers, +15.0
ps, setup -327.8 ps after the tree's repair), then the two sessions:

.. code-block:: text

   Functional mode after the tree
   worst slack max -357.6
   tns max -22650.3
   Functional setup guard: 12389 endpoints within 700 ps, 13927 nets listed
   Shift mode before repair
   worst slack min -184.7
   tns min -2505.2
   Shift mode after repair: 2166 cells added
   worst slack min 1.1
   tns min 0.0

Functional setup on the repaired database read -357.6 ps (TNS -22,650.8
ps) and functional hold +3.2 ps, as before the shift repair.

Run ``t5`` routed
-----------------

Run ``t5`` went on to GDS with the flow of 62f8785: global route 9,459
overflowed edges (run ``chan`` 8,984), detailed route 56,127 and then
8,486 violations. ``signoff run signoff/kantele_acl.toml --only
slack,clocks,electrical -D build=.../t5`` (not a sign-off run; the other
checks were not run on it) gave, against run ``chan``'s whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``chan``
     - Run ``t5``
   * - Setup, ``func`` SS
     - -365.2 ps, 398 endpoints
     - -353.3 ps, 524 endpoints (the element buffers' gate enables)
   * - Hold, ``func`` SS / FF
     - -31.3 / -26.7 ps
     - +3.3 / -10.9 ps (8 endpoints at FF)
   * - Hold, ``shift`` SS / TT / FF
     - -748.2 / -558.1 / -453.4 ps
     - -32.3 / -25.9 / -23.3 ps (9, 40 and 218 endpoints; the worst a
       test data register into a chain)
   * - Removal and output hold in ``shift``, output hold in ``func``
     - fail
     - pass
   * - Port skew of tck in ``shift``
     - 0.756 ns (at most 0.5)
     - passes
   * - Port skew of core_clk, SS
     - 129.0 ps
     - 97.7 ps (at most 48)
   * - Clock skew, clock slew
     - 858.6 ps, 277.5 ps
     - 204.7 ps, 235.1 ps
   * - Slew pins over, SS / TT / FF
     - 545 / 96 / 87
     - 557 / 6 / 1 (worst 0.508 ns at a slice link driver)

signoff reported twelve pending rows of run ``chan`` (func and shift hold,
removal and output hold, tck port skew) with nothing failing under them on
this layout. signoff/pending stays with run ``chan``, which the sign-off
configuration and the targets table still name, until a whole run of the
new flow replaces it.

Slew after the tree, estimated parasitics (``func``, slow corner, a limit
of 320 ps on every pin): run ``chan``'s tree had 265 pins over, 46 of them
the scan-enable branch inputs (up to 2.91 ns) and 24 the scan-out gates on
scan_mode; run ``t5``'s tree has 180. What remains of the new trees: the
root's four 192 um buffers (up to 564 ps at their inputs), the clock gates'
test enables in slice 3's element buffer (447 ps) and 97 scan enables of
dense element-buffer flops behind BUFx4 leaves (up to 336 ps).

Run ``t6`` (commit 29eb99d) repeats run ``t5`` from global
placement with BUFx6f leaves, BUFx16f upper levels and a BUFx24 root in
both trees (the slice keeps its masters). After the tree: 59 pins over,
none of them a scan enable of a flop; the root's 192 um buffers still see
up to 535 ps and the clock gates' test enables in slice 3's element buffer
374 ps; since the twice as strong root moved the first only from 564 to
535 ps, the trunk's wire, more than its driver, seems to set that slew
(not yet traced). Functional
setup after the tree's repair -326.0 ps (5,534 hold buffers, +15.0 ps);
shift hold -182.0 ps before the shift repair and -2.5 ps (TNS -5.5 ps)
after it, 2,092 cells. Run ``t6`` was not routed.
