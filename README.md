# Kantele-ACL

Kantele-ACL is the SRv6 segment-list packet classifier of one 400G port. It
takes packets from the header parser as 128-bit words, four to a beat,
classifies the outer source address and every SID of the segment list in
four identical slices, keeps the best rule of each packet, and sends a
160-bit verdict (action and status) east in arrival order. The four slices
sit on a rail that the board can switch off, and the top keeps issuing
default verdicts while they are off. The block is built in ASAP7 at
1.042 GHz (0.96 ns) with OpenROAD-flow-scripts, as a top `kantele_acl` and
one hardened slice `acl_slice` placed four times.

![Routed slice of revision 2](doc/images/acl_slice_6_final.png)

The routed slice of revision 2 (`make signoff` at 6dad04d, runs/revision2_pass.rst):
the element buffer's entries fill the rows above the SRAM row, whose four
macros stand along the south and east core edges, with every input on the
west edge and every output on the east. The placed top of revision 2 is
[doc/images/kantele_acl_3_place.png](doc/images/kantele_acl_3_place.png)
(trial `tv2`). [doc/images/kantele_acl_6_final.png](doc/images/kantele_acl_6_final.png)
is the routed top of the same run: the west band's wires reach the west
column across its west edge and the east column through the horizontal
channel between `u_slice0` and `u_slice2` (runs/revision2_pass.rst).

## Revision 2

The first full pass of revision 1 (`make signoff` at c60fc38) showed that
the top could not close with the four element buffers in it (runs/top_signoff.rst),
and its 28-entry buffers held lists of 63 and 127 SIDs to 1,378 elements a
kcycle. Revision 2 moves a 128-entry element buffer into each slice and
sends every dispatched beat over one shared beat link to all four slices
(doc/specification.rst, doc/partition.rst). The RTL, the bench and the
documents are revision 2's, and the RTL is frozen at commit 6dad04d (RTL
files unchanged since 333ae09).

The full pass of revision 2 (runs/revision2_pass.rst) built the slice to
GDS, wrote its views and signed it off. Its top went through twelve builds
on the routed slice's views, each stopped by a fault that views of an
unrouted slice had hidden, and each fault has a fix in the flow: a pin
under the slice's own wire, the register tree balanced to the slices'
longest clock path, the channels that carry every horizontal crossing once
the slices' wires close M2 to M6, the tck and cfg delay lines short of the
core tree in shift, each slice clock gate on the far edge from the slice's
clock pin, and the core clock mux that the tree builder cloned and moved
150 um from the tree's root while tck reached it without a buffer. The
twelfth build went to GDS with the mux in one copy beside the root and
through a whole sign-off run, missing setup by 131 ps and hold by 103 ps
at the fast corner (runs/revision2_pass.rst).

`make signoff` then ran as one command from a clean checkout of commit
6dad04d (RTL of 333ae09), in 294 minutes on 12 threads: both levels to GDS,
sign-off of both, the scan shift, four-state and off-and-on simulations,
flat timing and the clock, utilization, Vt and IR reports. The slice
routed clean and missed setup by 116 ps; the top routed clean (0
violations after 5 iterations) and missed setup by 130 ps at SS and hold
by 71 ps at FF; every miss stands in signoff/pending with its figure and
cause (runs/revision2_pass.rst).

## Targets and results

Every figure names the run and the commit that gave it. Figures through the
SRAMs rest on their typical-only views and are estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` (`make bench`) | 27610cc |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | 27610cc |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 4000 | bench `test=long_lists` | 27610cc |
| Very long lists: 63 and 127 SIDs back to back, mixes 118, 78, 52, 127 and 108, 72, 48, 127 | at least 3000 per 1000 cycles, lowest of the four | 3469 (4000, 4000, 3469, 3545) | bench `test=over_32` | 27610cc |
| Verdict latency over n | at most 15 cycles | 15, one cycle more than before for the merge's grant register beside the reorder buffer (doc/specification.rst, Latency) | bench `test=latency` | 27610cc |
| Line and branch coverage | 90% each | 100% and 100% | `make ci` (coverage) | 3c088d6 |
| Mutants caught, top draw | 26 of 30, and 14 of 20 in control | 26 of 30 and 20 of 20 on the draw of the restructured merge; survivors 0, 9, 20 and 26, explained in runs/mutants.rst | `make mutants` | 0f8fdf9 |
| Control outputs known after reset, RTL | every one | every one, 1,000 samples of the top's RTL in Icarus, and the slice's | `python3 scripts/four_state_sim.py --level kantele_acl --rtl` (and `--level acl_slice`) | 27610cc |
| Slice cells at synthesis | estimate 24,000 | 32,522 with the element buffer's select copies (31,545 at 6dad04d, of which 10,513 flops), at `PREFIX_ENTRIES` = 20 | the slice flow's synthesis report, runs/slice_closure.rst | 72bc689 |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 18,903 by the flow's synthesis report with the restructured merge, the isolation copies and the dispatcher's count choices (17,024 at 6dad04d, where sign-off counted 17,017) | `make top-synth`, runs/revision2_closure.rst | 0f8fdf9 |
| Scan chains | each at most 1,500 flops | 36: top 4 x 988 to 990, slice 8 x 1,308 to 1,315, each slice chain through its scan-out gate (flow stitching) | `make signoff` at 6dad04d, flow reports | 6dad04d |
| Slice global route | no overflow | 0 overflowed edges (50.04% used) | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |
| Slice detailed route | no violation | 0 after 13 iterations (50,654 after the first), 61 minutes on 12 threads | `make signoff` at 6dad04d | 6dad04d |
| Slice setup slack, SS, routed | at least 0 | -115.9 ps, 278 of 21,354 endpoints, TNS -8.689 ns, the element buffer's read row into `u_context` (open) | `signoff run signoff/acl_slice.toml`, `make signoff` at 6dad04d | 6dad04d |
| Slice hold slack, FF, routed | at least 0 | -5.6 ps, 27 endpoints, `scan_in[0]` into its chain's first flop (open) | as above | 6dad04d |
| Slice slew | at most 0.32 ns | 339 pins over at SS, worst 0.494 ns (open) | as above | 6dad04d |
| Slice sign-off | SIGNOFF PASS | FAIL: 23 checks pass; clocks failed only on three pending rows under which nothing fails any more (its clock items pass); slack and electrical open, each failed item in signoff/pending; power 27.6 mW on the workload | `signoff run signoff/acl_slice.toml --record`, `make signoff` at 6dad04d | 6dad04d |
| Top placed setup, SS, ideal clocks | within 5% of the period (-48 ps) before the tree | func -46.9 ps (TNS -0.315 ns) and func_off -46.9 ps, from the BIST engine's `busy` into the reorder buffer's read enable (-325.4 ps at 6dad04d); these east-band paths move by about 40 ps from one placement to the next | `make top-timing TIMING_MODE=...`, runs/revision2_closure.rst | c91190c |
| Top clock tree | setup and hold met after the tree | setup -115.3 ps (170 endpoints) and hold -97.7 ps (TNS -5.52 ns) after the tree's repairs, placement estimate; the core clock mux in one copy (open) | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |
| Top global route | no overflow | 0 overflowed edges at a 20% derate (16.26% used); setup -86.0 ps (TNS -9.42 ns) and hold -63.9 ps (TNS -2.87 ns) after the repair (open) | `make signoff` at 6dad04d | 6dad04d |
| Top detailed route | no violation | 0 after 5 iterations (6,697 after the first), 41 minutes on 12 threads | `make signoff` at 6dad04d | 6dad04d |
| Top routed timing, extracted | setup and hold at least 0 | setup -129.9 ps (TNS -9.62 ns), hold -71.1 ps (TNS -4.62 ns) with both corners in one session, no repair after routing (open) | `make signoff` at 6dad04d, flow/post_route_repair.tcl | 6dad04d |
| Top early IR, placed, at peak | at most 2.1% | VDD 1.57%, VSS 1.56%, VDD_SLICE 1.14% on the redesigned grid; 1.96%, 2.17% and 1.71% at 1.25 times peak with the slice's own drop (estimate) | `make ir-estimate`, runs/top_grid.rst | 979ce9f |
| Top routed IR, static, at peak | at most 2.1% each rail | VDD 2.71%, VSS 3.39% (open); VDD_SLICE passes | `signoff run signoff/kantele_acl.toml --record`, `make signoff` at 6dad04d | 6dad04d |
| Top routed setup and hold, sign-off | at least 0 | setup -129.9 ps at SS (207 of 9,532 endpoints, -8.56 ns, the packet queues' head select into the reorder buffer's written flags), hold -13.9 ps at SS (5 endpoints) and -71.1 ps at FF (270 endpoints, -4.78 ns, the reorder buffer's register file inputs); output hold passes; shift removal -229.2 ps at `u_verdict_reset` (open) | as above | 6dad04d |
| Top flat timing, both levels | at least 0 | setup -295.4 ps at SS in func (1,345 endpoints, the beat link into `u_slice3`'s input registers), hold -71.0 ps at FF; shift hold -207.0 ps at `core_rst_n` (open) | `make report-flat-timing`, `make signoff` at 6dad04d | 6dad04d |
| Top port skew, core_clk | at most 48 ps | 69.7 ps at SS, 3 of 739 port registers, the verdict reset synchronizer's second stage (open) | sign-off, `make signoff` at 6dad04d | 6dad04d |
| Rates and latency on the routed netlists | as on RTL | gatesim 24 of 24 runs pass at the top, 22 of 22 at the slice | as above | 6dad04d |
| Top global route on the closure RTL and grid | no overflow, timing nearly met | 0 overflowed edges (17.16% used); after the tree setup -46.8 ps and hold met at the placement estimate, but global route's repair started at setup -1,088.0 ps and stayed at hold -938.8 ps on a register tree leaf net that arrives 257 ps late at FF (open, stopped) | runs/revision2_closure.rst, run lead12 | 272a054 |
| Shift removal, top | at least 0 | no removal path: the scan protocol holds the three resets high through shift, and the shift constraints hold them (doc/integration.rst); hold in shift -31.9 ps at SS on the routed top of 6dad04d | `signoff run signoff/kantele_acl.toml --only timing` on the routed top of 6dad04d | dba7400 |
| Memory BIST on the final netlists | every SRAM tested, each planted fault caught | 19 SRAMs, six runs pass: slices On, a stuck bit in one instance of each of the four kinds (only that fail bit sets), slices Off (the 16 slice fail bits set); on the netlists of 6dad04d | `make bist-sim`, runs/bist_sim.rst | da79aa1 |
| Scan chain description for the tester | every chain, checked | 36 chains written with their ports, lengths and flop order, agreeing with the scan shift simulation; on the netlists of 6dad04d | `make scan-chains` | 32df791 |
| Hand-off views | from the routed databases and committed files | every view written from the routed databases of 6dad04d in 11 minutes; the view check passes on 25 files and fails on a renamed pin and a flipped direction | `make handoff`, `make check-views` | 92e9538 |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` runs to its end | ran to its end as one command from a clean checkout, 294 minutes on 12 threads; both levels to GDS; slice sign-off FAIL (three stale pending rows; slack and electrical open); top sign-off FAIL (20 passed, drc on 200 windows and gatesim among them; routing and lvs failed only on stale pending rows; slack and constrained failed; ir, clocks, electrical and levels open); scan shift of all 36 chains passes; four-state passes on the RTL and netlists of both levels; off-and-on passes (156 verdicts, 55 bypass, no unknown); flat timing, clock, utilization, Vt and IR at 1.25 times peak reports run, utilization (54.6% and 13.4%) and Vt (no SLVT) passing, flat timing, clock and IR failing; every failed item in signoff/pending | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |

## What is closed and what is open

Closed for revision 2: the specification and interface, the bench with its
runs for every revision 2 finding (V1 to V5 in doc/design_review.rst),
coverage and mutants in CI, the slice's floorplan, pins, global and
detailed route, the top's floorplan with a region for each unit, bumps over
each rail's cells, and the full pass from a clean checkout.

The closure of revision 2 (rows P1 to P10 in doc/design_review.rst) has
changed, since that pass:
- the top's merge and reorder write (P1): the merge's grant is registered
  beside the reorder buffer, every source presents registered head flags,
  each slice's clamps take their own isolation copy placed between its
  return pins, and placed setup at SS with ideal clocks reads -46.9 ps in
  `func` and `func_off` against -325.4 ps (runs/revision2_closure.rst);
  the verdict latency is 15, the bound;
- the slice's element buffer (P3): each bank and bit group has its own
  copies of the select registers (runs/slice_closure.rst);
- the shift mode (P7): the scan protocol holds the resets high through
  shift, the scan shift simulation asserts it, and the shift hold repair
  can pad scan-in loads on guarded nets;
- the top's power grid (P8): M8 and M9 straps over the whole die and VDD
  across the slices, which the early estimate reads within 2.1% on every
  rail (runs/top_grid.rst);
- the tests (P10): assertions hold the dispatcher's counts and the merge's
  registered flags, and the bench puts a cut packet in every packet queue
  entry;
- the hand-off: views, a view check, the BIST simulation of the netlists
  and the chain description (doc/handoff.rst).

Open:
- No routed top exists on the closure RTL. The integrated build went to
  global route without overflow, and its register tree then left one leaf
  257 ps late at FF under global route's parasitics, so its repair stopped
  at hold -938.8 ps (runs/revision2_closure.rst). The planned clock tree,
  the beat link's buffers and the scan enable trees (P4, P5, P6,
  runs/top_physical.rst) have not been built together with this RTL.
- Sign-off of both levels, flat timing, the routed IR on the new grid and
  the repair after routing (P9, runs/route_repair.rst) wait for that build;
  every item of the last whole runs stands in signoff/pending.
- The block has 148,991 cells at synthesis (4 x 32,522 + 18,903, the
  flows' reports), above the customer's 110,000; `PREFIX_ENTRIES` = 20 is
  the lowest accepted value.
- Mutants 0, 9, 20 and 26 survive, each without an effect at the ports
  (runs/mutants.rst).

## RTL freeze

Revision 1's RTL was frozen at commit cc09ea8. Revision 2 changes it for the
reasons above, from commit 66d6fec to 333ae09, and was frozen again at
commit 6dad04d, the commit of its full pass, with the die of 399.6 x 249.75
um and the slice outline of 156.222 x 98.28 um stated in the specification.

The closure changes the RTL after that freeze only for its findings: P1
(commits d922190 to c76a2dc: the registered merge grant, the registered
source flags, the isolation copies and the dispatcher's count choices), P3
(the element buffer's select copies, runs/slice_closure.rst) and P10
(0f8fdf9: assertions that synthesis removes), and once so that Icarus
compiles the merge (27610cc, no change of function). The RTL is not frozen
again until the closure's full pass; the outlines stay as stated.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench,
its line and branch coverage and its mutants on RTL under `signoff`, the
slice flow through placement with the flow's own checks, `signoff run
--early` on both levels, and the floorplan and scan check of the placed
slice.

`make signoff` runs outside CI. It builds the slice to GDS and writes its
views, builds the top on those views to GDS and writes the bump feed
points; each level's flow runs one stage at a time, and a failed build
stops the target. The steps after the builds run however the others
ended, three at a time where their inputs allow: the slice's hand-off views
and `signoff run` on `acl_slice` while the top is built, then the scan
shift, four-state and BIST simulations of the final netlists, then
`make handoff` (whose chain description reads the scan shift logs), then
`signoff run` on `kantele_acl`, which compares the committed views with the
hand-off's, and the off-and-on simulation and the reports after it. Both
sign-off runs record their figures in runs/signoff.csv. Each step keeps its
log and exit code in build/signoff/steps, and the target fails at the end
if any step failed. A rebuild that changes a committed view or the bump
table stops that step until the new file is committed. `make signoff` took
203 minutes at c60fc38 with 8 threads on revision 1, and 294 minutes at
6dad04d with `NUM_CORES=12 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=4` on
revision 2 (runs/revision2_pass.rst), before the hand-off and BIST steps
joined it.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make bench`, `make coverage`, `make mutants` | the testbench, its coverage and its mutants on RTL |
| `make signoff` | both levels to GDS, sign-off of both and the project's checks |
| `make slice-final`, `make top-final` | each level to GDS |
| `make slice-abstract` | the slice's LEF and Liberty views, one corner a session |
| `make bump-sources` | the bump feed points of the routed top (signoff/kantele_acl.bumps.toml) |
| `make reports` | flat timing of both levels, utilization, clock skew and latency, Vt shares, IR at 1.25 times peak |
| `make scan-sim`, `make four-state`, `make off-on` | scan shift, four-state and off-and-on simulations of the netlists |
| `make slice-timing`, `make top-timing` | placed setup at SS with ideal clocks, in the mode that `TIMING_MODE` names |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make pictures` | the layout pictures in doc/images |
| `make handoff` | the hand-off views of both levels into build/handoff (doc/handoff.rst), then the view check |
| `make check-views`, `make check-views-bad` | the view check, and the same check on copies with planted faults, which must fail |
| `make bist-sim` | memory BIST through the TAP on the final netlists, with planted stuck bits |
| `make scan-chains` | the chain description of both levels for the tester |
| `make ir-estimate` | the early static IR estimate of the placed top (`IR_PICTURES=1` draws the maps in doc/images) |

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3 and ImageMagick for the pictures. Build outputs go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| models/ | behavioural models of the SRAM macros |
| tb/ | reference model and testbench |
| constraints/ | SDC of each level, all modes |
| flow/ | flow configurations and Tcl hooks |
| scripts/ | the project's own checks and simulations |
| signoff/ | sign-off configurations, the specification's limits and the open items |
| upf/ | power intent of both levels |
| doc/ | specification, interface, partition, constraints, integration notes, review table |
| runs/ | run table (runs.csv) and records of deciding runs |
