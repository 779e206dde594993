Kantele-ACL design review
=========================

Before design work the plan was worked through concrete cases (rates,
budgets, pin and cell counts against the floorplan, clock, reset and power
sequences, and the design's own hazards). Each row below is a case that the
plan failed, its severity, the change now in *Kantele-ACL specification* or
*Kantele-ACL interface*, or the reason why there is none, and the test or
run that covers it. Rows R1 to R11 come from the first pass over the plan,
and C1 to C6 were found while the specification was written. A later change
to the architecture is checked the same way and adds rows here.

Revision 2 moves the element buffers from the top into the slices and
replaces the four element links with one shared beat link. It was reviewed
once more in the same way as the first plan, by working its cases of
operation, limits and mode changes through it and recomputing its channel,
link timing, area, scan and IR budgets. The budgets held, and rows V1 to V5
are the cases that failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With 16-entry element buffers and whole packets, lists of 24 SIDs
       ran at 2.1 elements a cycle and 32 SIDs at 1.65 to 1.9, against 3
       needed at 400 Gb/s. A goal at 16 SIDs did not show it.
     - Buffers of 28 entries. 32 SIDs is the longest list at full rate, and
       the long-list run mixes 8 to 32 SIDs. Revision 2 replaces them (C6,
       V1).
     - ``test=long_lists`` (``long_list_elements_per_kcycle``)
   * - R2
     - high
     - Under sustained traffic no link is ever idle, so a table command that
       waits for an idle cycle never issues, ``cfg_req`` stays high and not
       even power-off can be requested. Action-table writes starve the same
       way.
     - A pending command takes each slice's next packet boundary ahead of
       buffered elements. A write is acknowledged after the last slice. An
       action write holds the reorder head for one cycle.
     - ``test=table_traffic`` (wait bound, one table state a packet)
   * - R3
     - high
     - A packet announces 8 SIDs and sends 5 before the next packet starts.
       Its tag stays at the reorder head, every later verdict waits,
       ``in_tready`` falls after 63 packets and a power-off drain never
       ends.
     - A first word that arrives before the open packet is complete closes
       it, and its verdict carries ``truncated``.
     - ``test=malformed``
   * - R4
     - high
     - With ``VDD_SLICE`` and ``VSS`` sharing one 50 um bump grid, each
       supply bump feeds about 7.5 mW at 1.5 W/mm2, and the top alone would
       drop about 2.5%, beyond the whole 2.4% at peak.
     - Each rail on its own 50 um grid, ``VSS`` offset by half a pitch, fed
       over each pad's area. Split 0.3% slice and 2.1% top. Wide M8 and M9
       straps under the bumps.
     - Early IR run on the placed top with the bump sources
       (runs/ir_estimate.rst: VDD 2.21%, ``VDD_SLICE`` 1.68%, VSS 2.42%,
       estimates, so still open on VDD and VSS), then IR sign-off at both
       levels
   * - R5
     - medium
     - Packets of 0 SIDs, one a beat, keep every committed count at 0 or 1,
       ties go to slices 0 and 1, and with credits held about 11 cycles the
       dispatcher carries 0.73 packets a cycle against 1.
     - Least-loaded slice among those with a free credit, ties round robin,
       packet queues of 8 sized from the credit round trip.
     - ``test=short_packets`` (``sustained_packets_per_kcycle``)
   * - R6
     - medium
     - A 0-SID packet follows a 16-SID packet on an idle slice and waits in
       the reorder buffer, so the long packet misses the empty-buffer
       bypass and leaves at ``n + 15``, or ``n + 16`` with a link on the
       spare cycle.
     - Head bypass whenever the arriving tag is the head.
     - ``test=latency`` (``verdict_latency_over_n_max``)
   * - R7
     - low
     - A 3-SID packet with segments-left 5 is flagged at dispatch, but no
       link field, slice return or reorder write carries the flag, length
       or segments-left to the verdict status.
     - Packet queues in the top keep tag, length, segments-left and flags,
       and the merge joins them to the in-order slice verdicts.
     - ``test=malformed`` (every status field against the model)
   * - R8
     - medium
     - Off is acknowledged and On written at once while rail-good is still
       high. Isolation releases on a rail that then drops, and unknowns
       reach the merge queues before the clamps close.
     - On waits for the synchronized good to be seen low, then for its
       rise. A fall of good while on is a rail failure with a stated
       outcome.
     - ``test=power`` (short off with good held high, good falling while
       on), off-and-on simulation on the final netlist
   * - R9
     - medium
     - ``cfg_rst_n`` lands while a power-off request waits. The first access
       after the reset is ended by the late acknowledge of the old request.
       The drain also waited on an open packet with no bound.
     - The core finishes a withdrawn request without acknowledging it, and
       the cfg half passes no new request until the synchronized core idle
       flag is high. Power-off closes an open packet.
     - ``test=reset_single`` (``cfg_rst_n`` during a held request at its
       minimum length, access in the first cycle after)
   * - R10
     - medium
     - With a two-flop synchronous reset, ``in_tready`` stays high for three
       cycles after ``core_rst_n`` falls, so up to 12 words are taken and
       lost. ``cfg_ack`` can complete a request during ``cfg_rst_n``.
     - Reset synchronizers assert at once and release on the clock
       (DFFASRHQNx1, bypassed in ``scan_mode``), and gate ``in_tready``,
       ``cfg_ack`` and ``out_tvalid``.
     - ``test=reset_single``, ``test=reset_all`` (no handshake completes
       while its reset pin is low)
   * - R11
     - medium
     - Counting the planned units gives 15,000 to 20,000 cells for the top
       (element buffers about 9,700) and 12,000 to 15,000 for a slice, the
       reverse of the estimates. A partition sized from 24,000 cells starts
       near 42%, and four top chains exceed 1,500 flops.
     - Sizes and floorplan taken from the first synthesis. Eight chains in
       the top, and since revision 2 four in the top and eight in each
       slice.
     - Cell counts in the specification's Sizes, partition utilization by
       the floorplan check in CI, chain lengths by the scan shift simulation
   * - C1
     - high
     - A quick off-then-on with the rail still charged left the slices off
       for good.
     - The On request keeps ``pwr_slice_en`` low until good is seen low,
       then raises it.
     - ``test=power`` (short off with a slowly discharging rail)
   * - C2
     - high
     - Scan shift data drove the regulator enable and could cut the slice
       rail.
     - ``pwr_slice_en``, isolation and the slice clock gates are forced on
       by ``scan_mode`` after the scanned flops.
     - ``test=power`` (``scan_mode`` check), and the scan shift simulation,
       which holds ``pwr_slice_en`` high on every sample of the placed top
       (runs/scan_shift_sim.rst)
   * - C3
     - high
     - A packet cut short before an idle period blocked the register port.
     - The ingress gap limit closes the packet with ``truncated``.
     - ``test=malformed``
   * - C4
     - high
     - Table accesses while the slices were off or clearing hung the port
       or were lost.
     - STATUS[9] at once unless every slice is On and ready. Action-table
       commands wait for the clear. A waiting read is aborted on a rail
       failure.
     - ``test=power``
   * - C5
     - medium
     - Live updates of entries wider than 32 bits exposed half-written
       rules.
     - 128-bit DATA staging and a TABLE commit.
     - ``test=table_traffic``
   * - C6
     - high
     - Lists above about 41 SIDs fall below three elements a cycle (1.8 at
       63 SIDs, 1.3 at 127), while an SRH can hold 127.
     - Fixed by revision 2. Each slice holds an element buffer of 128
       entries, sized from line rate for 127 SIDs (*Kantele-ACL
       specification*, Element buffer).
     - ``test=over_32`` (``very_long_list_elements_per_kcycle``)
   * - V1
     - high
     - A slice buffer of 96 entries carries a 127-SID packet at line rate
       only when the slice is empty. In a repeating mix of 118, 78, 52 and
       127 SIDs every slice still holds about 35 elements when the 127-SID
       packet starts, so the buffer peaks near 120 entries and ``in_tready``
       falls in every round. A cycle model gave 2,963 elements a kcycle
       (2,807 for 108, 72, 48, 127), and the parser's backlog grew without
       bound.
     - 128 entries, 32 a bank: 86 for the packet itself, the least-loaded
       slice's backlog and the entries in flight. The same model gave 3,357
       and 3,421.
     - ``test=over_32`` (``very_long_list_elements_per_kcycle`` over
       back-to-back 63 and 127 SIDs and both mixes, the lowest reported)
   * - V2
     - high
     - The field, combine and combination tables are single-port. A table
       write at a packet boundary needs the cycle in which the next first
       element reads the SRAM, so the slice stalls. A top that mirrors the
       slice's reads falls one entry behind at every write, and after about
       ten writes during long-list traffic it overwrites an unread entry,
       which gives a wrong verdict.
     - The slice stalls one cycle for every command it applies and returns a
       ``consumed`` pulse through its clamp for every entry it takes. The
       top's count uses only that pulse, and the buffer depth and the
       acknowledge bound include the stall.
     - ``test=table_traffic`` (table writes and reads during the
       very-long-list workload, every verdict against the model, the wait
       bound asserted)
   * - V3
     - medium
     - On is acknowledged at once. A slice-table write right after it
       reaches slices that are unpowered, in reset or clearing, and is lost
       or never acknowledged, so the port hangs.
     - Already fixed by C4: a slice-table command ends at once with
       STATUS[9] unless all four slices are On and ready. Revision 2 keeps
       it.
     - ``test=power`` (writes right after On and in ``func_off``), and the
       reload in the off-and-on simulation
   * - V4
     - medium
     - Packet A is cut at 6 of its 9 words, and packet B starts in the same
       beat on the same slice. A close sent before that beat loses A's last
       two elements, and one sent after it cuts B.
     - A first element that reaches a slice while its open packet is
       incomplete closes that packet at that lane. A close command names the
       lane before which it takes effect.
     - ``test=malformed`` (truncation with the next packet in the same beat
       on the same slice, and the gap-timer close during traffic)
   * - V5
     - medium
     - A 0-SID packet right behind a 32-SID packet on another slice waits
       for the earlier verdict, so its latency reads 39, and a goal of 15
       over every packet cannot pass.
     - No change. The testbench counts latency only for packets with no
       earlier verdict outstanding, which is what "without contention"
       means.
     - ``test=latency`` as it stands

Closure of revision 2
---------------------

The first full pass of revision 2 (``make signoff`` at 6dad04d) took both
levels to GDS with detailed route clean and left sign-off open at both
levels. Rows P1 to P10 are the classes of its misses, each with its cause,
the change made at that cause and the run that shows where it stands. A row
is closed only where a run of the final build shows it; the other rows give
their best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Status
     - Failing case
     - Fix, or what limits it
     - Covered by
   * - P1
     - closed
     - The packet queue's head select reached the reorder buffer's written
       flags through 19 logic stages (the 8:1 head tag multiplexer, the
       tag compare, the grant, the five-way choice and the write decode):
       placed setup at SS with ideal clocks -325.4 ps in ``func`` and
       ``func_off``, routed -129.9 ps.
     - The merge's grant is registered beside the reorder buffer, which
       writes its flags and register file and makes its own head compare
       from that register. Every source presents its head tag, its ready
       flag and the tag's compares with the reorder head from registers,
       and each queue forms its own pop. Each slice's clamps take a copy
       of ``connect_q`` placed between its ``consumed`` and ``ready``
       pins, and the dispatcher forms its next entry counts from
       registers. The latency budget is ``n + 15``. Placed setup is -46.9
       ps in both modes, and no path of this class misses on the routed
       top of build ``ndr`` (a156ce7) or after its route ECO (9741aa1).
     - ``make top-timing``; ``test=latency`` (15) and the rate runs;
       sign-off of build ``ndr`` (runs/closure_build.rst)
   * - P2
     - closed
     - Hold at FF -71.1 ps at the reorder buffer's register file inputs,
       whose clock pin hung on a leaf reached through wire buffers from a
       tap near the die's centre.
     - The register file's writers stand beside it (P1), and the planned
       trunk gives the macro a tap of its own beside its clock pins. On
       the routed top of build ``ndr`` no register file input misses hold;
       the two hold misses at FF (-2.3 ps) are scan-ins of an isolation
       copy.
     - sign-off of build ``ndr`` (a156ce7)
   * - P3
     - closed
     - Slice setup -115.9 ps and 339 slew pins on the element buffer's
       select nets, whose routed wire exceeded global route's estimate.
     - Each bank keeps its own write row and each bit group its own read
       row and bank pointer copies, kept apart in synthesis and bounded
       with their bank in placement. The routed select trees stand 23 to
       38% above global route's estimate, so global route's own repair
       keeps slew and capacitance 35% inside the limits and repairs setup
       to a 65 ps margin. The slice's sign-off run at 672c659 passes:
       setup +12.2 ps at SS, hold +11.1 ps at FF, no pin over its slew
       limit (worst 285.9 ps against 320 at SS).
     - ``signoff run signoff/acl_slice.toml`` (SIGNOFF PASS),
       ``scripts/select_nets.tcl``, runs/slice_closure.rst
   * - P4
     - open
     - Flat timing missed setup by 295.4 ps on the beat link into
       ``u_slice3``, where the hierarchical run passed, and the link's
       nets reached 480 ps of slew.
     - The link is buffered as planned wires, with a buffer beside every
       slice pin, which the repairs keep (``SKIP_BUFFER_REMOVAL``), and no
       link net is over its slew limit on the routed top. The views and
       the flat netlist disagree because ``write_timing_model`` writes the
       slice's nominal delays: on ``u_slice3/link_data[198]`` at SS the
       view's setup is -46.3 ps where the derated flat path gives -22.9
       ps, and common path pessimism adds 4.4 ps, 27.6 ps in all against
       the 10 ps goal. The views were not changed. The route ECO holds
       paths at slice pins to 30 ps more setup, and every link path then
       passes flat. Flat timing still reads -8.6 ps at SS in ``func`` on
       four ingress inputs, whose budget counts from a mean arrival that
       the flat run takes over the slices' registers too (22 ps later),
       and passes every other mode and corner. On the signed-off layout
       of the RTL with six mends (e1b34d7) it reads -7.3 ps at SS in
       ``func`` on 19 ingress endpoints (``in_tkeep[1]`` into
       ``u_ingress/skid_fields[2]``), from the same cause; ``func_off``
       and ``shift`` at SS and every mode at FF pass. Those paths had
       +59.5 ps before the route ECO, which spends their setup down to its
       10 ps margin on hold buffers for the D pins of ``u_ingress`` flops
       in ``shift`` (runs/report_misses.rst). The route ECO on the code of
       ad1dd95 lines up the clock leaves first, and its first pass met
       29 such pins instead of 422 (runs/leaf_pass_build.rst). On that
       build's layout after the first pass, flat timing reads -28.6 ps
       at SS in ``func``, the worst on the beat link into ``u_slice3``,
       before the second pass's sizing; the layout was not built to its
       end.
     - ``make report-flat-timing`` on the sign-off layout at 8214744,
       runs/route_eco.rst; the same at e1b34d7, runs/bist_close_build.rst
   * - P5
     - partly closed
     - Top core registers at 1,022 to 1,272 ps of insertion at SS (skew
       249.8 ps), wire repeaters on clock nets, clock slew at TT 178.3 ps
       and port skew 69.7 ps.
     - A planned trunk with taps, delay lines and a leaf balance, stated
       in the specification (Clock trees). On the routed top of build
       ``ndr`` the core port registers stand at 607.9 ps mean at SS with
       a port skew of 42.9 ps (at most 48), and no clock net has a wire
       repeater. Two clock pins of the east strip's isolation copies read
       114.2 ps of slew at TT on one 167 um leaf net. The route ECO gives
       each of them a leaf buffer halfway along its wire, and every clock
       pin then meets the slew bound. Sign-off's clock items all pass
       (port skew 45.0 ps, clock pin slew 43.7 ps at TT). The project's
       clock report still holds every register to 48 ps, and the top's
       core registers spread from 570.4 to 659.9 ps at SS (89.4 ps), the
       slice's over 66.2 ps, so that bar is open at both levels. On the
       signed-off layout of e1b34d7 sign-off's clock items all pass (port
       skew 35.5 ps, clock pin slew 43.8 ps at TT); the top's registers
       spread from 604.8 to 684.2 ps (79.4 ps), and the four slice clock
       pins from 396.0 to 407.7 ps (11.7 ps, against 10 ps in the
       specification's Clock trees). The route ECO on the code of ad1dd95
       lines up the top's leaves near their mean in its first two
       passes. On that build's routed layout after
       the first pass the registers spread over 54.6 ps (617.8 to
       672.5 ps), and over 44.3 ps without the one pin of
       ``gen_slice[3].u_iso_enable``, which the pass's slew repair put
       behind a leaf buffer of its own; the layout was not built to its
       end (runs/leaf_pass_build.rst).
     - sign-off's clocks check at 8214744 and e1b34d7 (27 of 27 items);
       ``make report-clocks`` on the same layouts; runs/leaf_pass_build.rst
   * - P6
     - closed
     - 294 slew pins at SS, the worst at the scan enable spine and on the
       beat link.
     - The scan enable and scan mode trees follow their free paths, and
       the link and slice pins are buffered as planned. Build ``ndr`` left
       39 pins at SS on the command data from ``u_regs`` into the link
       register. The route ECO buffered those nets again through the
       channels, and its second pass the last link trunk net
       (``beat_link_branch_14/A``, 322.6 ps after the first). No pin is
       over its slew or capacitance limit at any corner in any mode, the
       worst at 317.3 ps against 320 at SS (``wire11948/A``). On the
       signed-off layout of e1b34d7 the worst is 315.9 ps at SS
       (``u_beat_link/command_data_seen[45]`` D pin).
     - sign-off's electrical check at 8214744 (runs/route_eco.rst) and
       e1b34d7 (runs/bist_close_build.rst)
   * - P7
     - closed
     - Shift removal -229.2 ps at ``u_verdict_reset`` from ``core_rst_n``,
       shift hold -31.9 ps into the TDR's fail registers, 32 unconstrained
       scan outputs.
     - The scan protocol holds ``core_rst_n``, ``cfg_rst_n`` and
       ``tap_trst_n`` high through shift (doc/integration.rst), the scan
       shift simulation asserts it, and the shift constraints hold them.
       On build ``ndr`` no removal path is left and constrained passes 26
       of 26. Shift hold read -20.4 ps at FF on 282 ingress D pins, whose
       hold arc has no scan enable condition and whose input nets the
       shift hold repair guards. The route ECO times the shift mode as
       sign-off does and puts delay buffers beside those pins where
       functional setup pays for them, and shift hold then passes at every
       corner.
     - ``scripts/scan_shift_sim.py`` (fails with ``--reset-pulse``),
       sign-off at 9741aa1 and 8214744 (runs/route_eco.rst) and e1b34d7
       (runs/bist_close_build.rst)
   * - P8
     - closed at peak
     - Static drop at peak VDD 2.71% and VSS 3.39% against 2.1%: the
       channels drew VDD along one M7 strap, and the slice's VSS current
       ran along M7 to one M8 row.
     - M8 and M9 straps every 3.125 um over the whole die, VDD straps
       across the slices every 25 um, dense straps over each SRAM. The
       routed top of build ``ndr`` reads VDD 1.36%, VSS 1.62% and
       VDD_SLICE 1.24% at peak, and the same after its route ECO. The
       signed-off layout of e1b34d7 reads 1.54%, 1.64% and 1.24% at peak,
       and at 1.25 times peak with the slice's own drop 1.92% on VDD,
       2.24% on VSS and 1.79% on VDD_SLICE.
     - sign-off's ir check of build ``ndr`` and at e1b34d7; ``make
       report-ir`` for 1.25 times peak
   * - P9
     - closed; at the top the round is off and an ECO stage takes its
       place
     - No repair round ran after routing at either level: one top round
       left 341 routing violations, and the slice's stopped at DRT-1231.
     - Each round repairs and routes in sessions of their own, nets whose
       wires reach a pin across a router box edge or run over a changed
       cell lose their wires first, and a stopped route starts again on
       the named nets. One round found nothing to do on the signed-off
       slice, routed 391 forced hold buffers there to 0 violations, and
       took the top of 6dad04d from -129.9 to -84.6 ps of setup and from
       300 to 26 slew pins, routed to 0 violations after one restart. A
       second top round stops at EST-0104. On build ``ndr`` the round took
       the top's setup from -66.1 to -80.8 ps and its worst slew to
       1,137 ps, so the top runs none. Its timing ECO stage
       (``flow/route_eco.tcl``) times every mode as sign-off does. The
       first pass rebuffers the repair's detoured repeater chains, delays
       hold pins in every mode and splits slow clock leaves. The second
       sizes 27 gates on the paths still short of setup, with 30 ps more margin at slice pins, buffers the last
       slew pin and delays 55 shift pins under the hold margin. Each pass
       routes its changed nets to 0 violations (9,182 and 2,789 after the
       first iteration). The top then signs off. The layout of the RTL
       with six mends takes three passes (12 and 3 gates sized in the
       second and third) and signs off at e1b34d7.
     - runs/route_repair.rst, runs/route_eco.rst, ``signoff run
       signoff/kantele_acl.toml --record`` at 8214744 and e1b34d7
       (SIGNOFF PASS, runs/bist_close_build.rst)
   * - P10
     - partly closed
     - Mutant 17 (slice 3's clock enable copy stuck at 1) survives, and the
       dispatcher's counts do not saturate.
     - The dispatcher's entry, credit, tag and bypass counts are held to
       their bounds by assertions in the RTL that stop any bench run in
       which a count would wrap, armed once a reset has acted so that the
       gate-level runs' random starts do not trip them (672c659), and every run ends with a four-slice rate
       check and an off request held to Drain's bound. The mutant (now
       numbered 20) changes nothing at the ports, and the bench may not
       reach inside the design, so it stays a survivor (runs/mutants.rst).
     - ``make bench``, ``make mutants`` (26 of 30 and 20 of 20),
       runs/mutants.rst
