Mutants of the RTL
==================

Revision 2
----------

``make mutants`` (``signoff run signoff/kantele_acl.toml --only mutants -j 4``)
on the revision 2 RTL of commit 590351e drew 30 mutants over all modules and
20 in control logic. The bench caught 26 of the 30 (one other proved
equivalent, one set aside as a scan-mode change) and all 20 of the control
draw (one other proved equivalent). Both bars passed. The run took 877 s on
4 cores.

Four mutants survived. Two of them change the ports, and the bench now has a
check for each. The other two change nothing that an RTL simulation can show.
With those checks, the mutant run of ``make ci`` at commit b859d49 (same
draw) caught 28 of the 30 and all of the control draw, and only mutants 9
and 25 survived:

::

   PASS  mutants      2 of 2 items passed, 483 s
           note: survivor 9 (all): rtl/acl_table_seq.sv:81: u_table_seq.answer_held[26] inverted
           note: survivor 25 (all): rtl/scan_out_gate.sv:168: gen_slice[0].u_clk_gate.test_enable stuck at 1 at pin B of u_scan_out.u_and_22

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 2
     - ``cfg_rst_n`` stuck at 1 in the reset of the cfg half's idle and
       acknowledge synchronizer (``acl_cfg_port``)
     - The synchronizer keeps the core's flags through a cfg reset. A
       request held at the release then starts one ``cfg_clk`` cycle early,
       so the first ``cfg_ack`` after ``cfg_rst_n`` comes a cycle sooner.
       The access itself is carried out correctly, because the core stays
       idle while the cfg half is in reset.
     - Run reset_single times the first access after each of six cfg
       resets against the quickest of twelve plain accesses. It must take
       at least two cfg cycles more.
   * - 8
     - ``beat_select`` of slice 2 stuck at 1
     - Slice 2 takes every close on the beat link as its own and holds every
       read. A close for another slice arrives when slice 2 has no open
       packet, so the marker is dropped, but its ``consumed`` pulse is one
       that the dispatcher never counted. Once slice 2 drains, its count
       wraps, it has no room from then on, and three slices carry the
       traffic. In run malformed this happens in the first directed cases
       (8.0 us), and the count stays out of range to the end. The verdicts
       stay correct, so only the rate shows it.
     - Run malformed ends with 300 back-to-back packets of eight SIDs after
       all its closes and requires 3,500 words per 1,000 cycles over the
       last 100. Three slices reach at most 3,000. The first 200 packets
       fill the element buffers, which would otherwise hide a missing slice.
   * - 9
     - Bit 26 of the table sequencer's held answer (``answer_held``)
       inverted
     - None. The held answer reaches ``rdata`` only when the named slice
       answered before the dispatcher's sent pulse was registered. That
       pulse is back two cycles after the command goes on the link, and a
       slice needs more register stages than that to answer. After a write
       the registers drop ``rdata``.
     - None. The held answer is unused logic in the RTL.
   * - 25
     - ``scan_mode`` stuck at 1 at the gate of top scan output 22
     - None. Output 22 carries a slice chain, and the slice RTL ties its
       ``scan_out`` to 0, so the gate passes 0 in either mode. Only the
       stitched netlist has a flop on that tail.
     - None in RTL. The bench's check that ``scan_out`` is low in
       functional mode can see it only on a netlist.

Commit 333ae09 added a copy of the slice clock enable register beside each
slice clock gate (``acl_enable_stage``). The mutant run of ``make ci`` at
commit 33460e8 drew it, and the draw's survivors were mutants 9 and 17:

::

   PASS  mutants      2 of 2 items passed, 567 s
           note: survivor 9 (all): rtl/acl_table_seq.sv:81: u_table_seq.answer_held[26] inverted (Yosys's $dff, pin Q, bit 26 of 64)
           note: survivor 17 (all): rtl/acl_enable_stage.sv:18: gen_slice[3].u_clk_enable.stage stuck at 1

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 17
     - The clock enable copy of slice 3 stuck at 1
     - None found by reading the RTL. Slice 3's clock then runs in Off and
       while the rail comes up,
       but the controller holds the slice's reset low in those states and
       its outputs clamped, and it opens the gate itself in Reset, before
       the reset ends. The registers without a reset take nothing, because
       their write enables come from registers that are held in reset.
       Only the slice's power draw changes.
     - None in an RTL bench, which sees the ports alone. The proof that
       would set it aside did not finish on the whole design.

The run of ``make ci`` at commit 3c088d6, on the same RTL and with the
machine loaded by a layout run, caught 27 of the 30 and passed both bars.
Its survivors were 9, 17 and 26. Mutant 26 is mutant 25 above (``scan_mode``
stuck at 1 at pin B of ``u_scan_out.u_and_22``), named now by the enable
stage's ``scan_mode`` pin, which shares the net; the run at 33460e8 did not
list it.

::

   PASS  mutants      2 of 2 items passed, 522 s
           note: survivor 9 (all): rtl/acl_table_seq.sv:81: u_table_seq.answer_held[26] inverted (Yosys's $dff, pin Q, bit 26 of 64)
           note: survivor 17 (all): rtl/acl_enable_stage.sv:18: gen_slice[3].u_clk_enable.stage stuck at 1
           note: survivor 26 (all): rtl/scan_out_gate.sv:168: gen_slice[0].u_clk_enable.scan_mode stuck at 1 at pin B of u_scan_out.u_and_22

Evidence
~~~~~~~~

Mutants 2 and 8 were applied by hand to a copy of the RTL, and the run that
should catch each was repeated with the new bench on the copy and on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - RTL
     - Mutant
   * - 2
     - reset_single, seed 9
     - 8 cfg cycles after each reset, quickest plain access 6, BENCH PASS
     - 7 cfg cycles after each of the six resets, BENCH FAIL
   * - 8
     - malformed, seed 6
     - 4,000 words per 1,000 cycles, BENCH PASS
     - 3,010 words per 1,000 cycles, BENCH FAIL

The two mutant runs said::

  BENCH FAIL [10090.30 ns] first access after cfg_rst_n took 7 cfg cycles, a plain one 6
  BENCH FAIL [18120.36 ns] 3010 words per 1000 cycles after cut and closed packets, fewer than four slices take

For mutant 9, a copy of the RTL that reports every read finished from the
held answer ran all 12 runs and reported none. Runs table_traffic and
power_events, which read the slice tables, also pass with the mutant in.
For mutant 25, runs reset_single and power pass with it in.

The mutants run has not been repeated on the new bench, so the figures above
the table are those of commit 590351e.

Registered merge grant
----------------------

The restructured merge (commit c76a2dc: the grant registered beside the
reorder buffer and registered source flags) drew a new set of 30 mutants.
On the bench of that commit ``make mutants`` caught 25 of them against a
bar of 26, with survivors 0, 9, 12, 20 and 26. Commit 0f8fdf9 adds to run
malformed a chain of cut packets and ran ``make mutants`` on 4 cores in
944 s. It drew the same 30 mutants, caught 26 of them and all 20 of the
control draw, and both bars pass.

::

   PASS  mutants      2 of 2 items passed, 944 s
           note: survivor 0 (all): rtl/acl_merge.sv:172: u_merge.bypass_at_head stuck at 0
           note: survivor 9 (all): rtl/acl_table_seq.sv:81: u_table_seq.answer_held[26] inverted (Yosys's $dff, pin Q, bit 26 of 64)
           note: survivor 20 (all): rtl/acl_enable_stage.sv:17: gen_slice[3].u_clk_enable.stage stuck at 1
           note: survivor 26 (all): rtl/scan_out_gate.sv:168: gen_slice[0].u_clk_enable.scan_mode stuck at 1 at pin B of u_scan_out.u_and_22

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 12
     - One entry of slice 2's packet queue never takes its truncated mark
     - That entry's packet loses ``truncated``. No truncation case of the
       bench put a packet in that entry.
     - Run malformed sends a chain of 40 cut packets on an idle block, one
       first word every 24 cycles. Each first word finds four slices at
       load 0 and goes to the next slice in turn, so every entry of every
       queue holds a cut packet, and the run fails unless all 40 verdicts
       carry ``truncated``. Caught by malformed, seed 6.
   * - 0
     - The bypass queue's compare with the reorder head stuck at 0
     - None. The compare is read only in a cycle after no issue, when the
       bypass verdict became ready with the head already on it. The
       packets after it started after it ended, so no packet queue head is
       ready then, and the lowest-ready rule grants the bypass verdict in
       the same cycle. The verdict trace of all 12 runs was the same with
       and without the mutant, and a sweep of rail failures around a
       bypassed packet's end never met the condition.
     - None. The mutant changes no grant in a reachable state, and the
       proof did not finish on the whole design.
   * - 20
     - Mutant 17 above, the clock enable copy of slice 3 stuck at 1
     - None at the ports, as for 17. The bench may not reach inside the
       design (sign-off's design check fails a hierarchical reference into
       it), so a check on the gated clock cannot stand in the bench.
     - None in an RTL bench.

The same commit adds immediate assertions at the end of the packet queue,
the merge, the reorder buffer and the dispatcher, which simulation evaluates
and synthesis removes (the flow reads with ``--ignore-assertions`` and runs
``chformal -remove``; the top synthesized to 18,903 cells with and without
them). They hold the registered head flags, tags and compares of every
source to their definitions, the reorder buffer's following tags to its
head, and the dispatcher's entry, credit, tag and bypass counts inside
their bounds, so that a count that would wrap stops the run. Each was seen
failing once on a copy of the RTL with a fault planted for it. The mutant
runs do not see them, since the mutated netlists carry no assertion.

Dispatcher's BIST close
-----------------------

Commit 7ea250e keeps the dispatcher's BIST close in force for the whole
run. ``make mutants CHECK_CORES=3`` on that RTL and bench, with the machine
loaded by the top's layout run, took 1,008 s, caught 26 of the 30 (86.7%)
and all 20 of the control draw, and passes both bars. Its four survivors
are the four changes listed above as 0, 9, 20 and 26, numbered 0, 8, 19
and 25 in this draw.

::

   PASS  mutants      2 of 2 items passed, 1008 s
           note: survivor 0 (all): rtl/acl_merge.sv:174: u_merge.bypass_at_head stuck at 0
           note: survivor 8 (all): rtl/acl_table_seq.sv:81: u_table_seq.answer_held[26] inverted (Yosys's $dff, pin Q, bit 26 of 64)
           note: survivor 19 (all): rtl/acl_enable_stage.sv:17: gen_slice[3].u_clk_enable.stage stuck at 1
           note: survivor 25 (all): rtl/scan_out_gate.sv:168: gen_slice[0].u_clk_enable.scan_mode stuck at 1 at pin B of u_scan_out.u_and_22

Slice draw
----------

The slice's own sign-off (``signoff run signoff/acl_slice.toml``) draws 30
mutants over the slice and 20 in its control logic, inserted in
``dut.u_slice0`` under the top's bench. At 14a7a8e (``-j 8``, 1,910 s for
the mutants check) it caught 29 of 30 and 19 of 20, the same survivors as the
slice's sign-off runs at 672c659 and 00f1980:

::

   PASS  mutants      2 of 2 items passed, 1910 s
           note: survivor 18 (all): rtl/slice_lookup.sv:148: u_lookup.s2_element stuck at 1 in 's2_element | (s2_command & (table_code == TABLE_COMBINATION))', in the logic of u_bist.combination_ce
           note: survivor 102 (control): rtl/prefix_table.sv:30: u_bist.u_engine.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_prefix.entry_class

The two changes were read in the RTL and in the mutated netlist of that run
(build/signoff/acl_slice/mutants/mutated.v). Neither was given a new test,
and neither was proved; the reasons are below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 18
     - The combination table's chip enable is held on: the table is read
       in every cycle, at ``index`` when no element is in stage 2
     - None found. Each read's data is taken only in the cycle after it:
       by ``result_priority`` and ``result_rule``, which the slice uses
       only with ``result_element``, or by ``rsp_data`` in the cycle of
       ``s3_read``, which a command read of that table enables already.
       While BIST runs, ``slice_bist`` drives the SRAM's enable
       itself. Only the SRAM's power changes. It is the same kind of
       change as revision 1's action bank chip enable below.
     - None in a bench, which sees the ports.
   * - 102
     - Entry 19's class write is not gated by ``rst_n``. In the netlist,
       the write enable of ``entry_class[19]`` is ``(rst_n | 1) & write &
       (index == 19)``; the reset of that entry is unchanged
     - None in a reachable state. The entry takes a write in a reset
       cycle only when ``table_write`` (a register of
       ``slice_context``, cleared by the same reset) is high at that
       edge, that is in the first cycle of a reset. The reset holds for
       more cycles than that (the minimum reset lengths of the interface,
       and the Off and Reset states of the power controller, through
       which every slice reset passes), and each later cycle clears the
       entry again. The power-cycle check of run ``table_traffic``
       (``check_prefix_table`` after ``power_off`` and ``power_on``)
       passes with the mutant in (seed 5, repeated by hand with
       ``+signoff_mutant=102``).
     - None. Only a reset of one cycle would show it, which the interface
       does not allow.

Revision 1
----------

On commit 950bd89 the bench caught 27 of 30 mutants over all modules and all
20 of the control draw. Its three survivors were an element-buffer entry
clocked on the falling edge (equal in a zero-delay simulation), a slice clock
gate's test enable stuck at 1 (the slices are off and isolated then) and the
high action bank's chip enable stuck at 1 (the extra reads reach no port).
Revision 2 moved the element buffers into the slices, so the first of these
no longer exists in that form.
