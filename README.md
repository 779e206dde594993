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
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` | 333ae09 |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | 333ae09 |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 4000 | bench `test=long_lists` | 333ae09 |
| Very long lists: 63 and 127 SIDs back to back, mixes 118, 78, 52, 127 and 108, 72, 48, 127 | at least 3000 per 1000 cycles, lowest of the four | 3469 (4000, 4000, 3469, 3545) | bench `test=over_32` | 333ae09 |
| Verdict latency over n | at most 15 cycles | 14 | bench `test=latency` | 333ae09 |
| Line and branch coverage | 90% each | 100% and 100% | `make ci` (coverage) | 3c088d6 |
| Mutants caught, top draw | 26 of 30, and 14 of 20 in control | 27 of 30 and both bars; survivors 9, 17 and 26, explained in runs/mutants.rst (28 of 30 at 33460e8) | `make ci` (mutants) | 3c088d6 |
| Control outputs known after reset, RTL | every one | every one, 1,000 samples of the top's RTL in Icarus | `python3 scripts/four_state_sim.py --level kantele_acl --rtl` | 590351e |
| Slice cells at synthesis | estimate 24,000 | 31,545, of which 10,513 flops, at `PREFIX_ENTRIES` = 20 | `make signoff` at 6dad04d (sign-off figure `synth_cells`) | 6dad04d |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 17,017 (the flow's synthesis report counts 17,024); block 143,197 | `make signoff` at 6dad04d (sign-off figure `synth_cells`) | 6dad04d |
| Scan chains | each at most 1,500 flops | 36: top 4 x 988 to 990, slice 8 x 1,308 to 1,315, each slice chain through its scan-out gate (flow stitching) | `make signoff` at 6dad04d, flow reports | 6dad04d |
| Slice global route | no overflow | 0 overflowed edges (50.04% used) | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |
| Slice detailed route | no violation | 0 after 13 iterations (50,654 after the first), 61 minutes on 12 threads | `make signoff` at 6dad04d | 6dad04d |
| Slice setup slack, SS, routed | at least 0 | -115.9 ps, 278 of 21,354 endpoints, TNS -8.689 ns, the element buffer's read row into `u_context` (open) | `signoff run signoff/acl_slice.toml`, `make signoff` at 6dad04d | 6dad04d |
| Slice hold slack, FF, routed | at least 0 | -5.6 ps, 27 endpoints, `scan_in[0]` into its chain's first flop (open) | as above | 6dad04d |
| Slice slew | at most 0.32 ns | 339 pins over at SS, worst 0.494 ns (open) | as above | 6dad04d |
| Slice sign-off | SIGNOFF PASS | FAIL: 23 checks pass; clocks failed only on three pending rows under which nothing fails any more (its clock items pass); slack and electrical open, each failed item in signoff/pending; power 27.6 mW on the workload | `signoff run signoff/acl_slice.toml --record`, `make signoff` at 6dad04d | 6dad04d |
| Top placed setup, SS, ideal clocks | at least 0 | func -325.4 ps (TNS -29.98 ns), func_off -325.4 ps (TNS -26.97 ns), the packet queues' head select into the reorder buffer; shift +1,334.8 ps | `make top-timing TIMING_MODE=...` on the run's placement | 6dad04d |
| Top clock tree | setup and hold met after the tree | setup -115.3 ps (170 endpoints) and hold -97.7 ps (TNS -5.52 ns) after the tree's repairs, placement estimate; the core clock mux in one copy (open) | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |
| Top global route | no overflow | 0 overflowed edges at a 20% derate (16.26% used); setup -86.0 ps (TNS -9.42 ns) and hold -63.9 ps (TNS -2.87 ns) after the repair (open) | `make signoff` at 6dad04d | 6dad04d |
| Top detailed route | no violation | 0 after 5 iterations (6,697 after the first), 41 minutes on 12 threads | `make signoff` at 6dad04d | 6dad04d |
| Top routed timing, extracted | setup and hold at least 0 | setup -129.9 ps (TNS -9.62 ns), hold -71.1 ps (TNS -4.62 ns) with both corners in one session, no repair after routing (open) | `make signoff` at 6dad04d, flow/post_route_repair.tcl | 6dad04d |
| Top early IR, placed, at peak | at most 2.1% | VDD 1.70%, VSS 1.39%, VDD_SLICE 2.29% (estimate, first outline) | `scripts/ir_estimate.tcl`, runs/top_regions.rst | 3786a03 |
| Top routed IR, static, at peak | at most 2.1% each rail | VDD 2.71%, VSS 3.39% (open); VDD_SLICE passes | `signoff run signoff/kantele_acl.toml --record`, `make signoff` at 6dad04d | 6dad04d |
| Top routed setup and hold, sign-off | at least 0 | setup -129.9 ps at SS (207 of 9,532 endpoints, -8.56 ns, the packet queues' head select into the reorder buffer's written flags), hold -13.9 ps at SS (5 endpoints) and -71.1 ps at FF (270 endpoints, -4.78 ns, the reorder buffer's register file inputs); output hold passes; shift removal -229.2 ps at `u_verdict_reset` (open) | as above | 6dad04d |
| Top flat timing, both levels | at least 0 | setup -295.4 ps at SS in func (1,345 endpoints, the beat link into `u_slice3`'s input registers), hold -71.0 ps at FF; shift hold -207.0 ps at `core_rst_n` (open) | `make report-flat-timing`, `make signoff` at 6dad04d | 6dad04d |
| Top port skew, core_clk | at most 48 ps | 69.7 ps at SS, 3 of 739 port registers, the verdict reset synchronizer's second stage (open) | sign-off, `make signoff` at 6dad04d | 6dad04d |
| Rates and latency on the routed netlists | as on RTL | gatesim 24 of 24 runs pass at the top, 22 of 22 at the slice | as above | 6dad04d |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` runs to its end | ran to its end as one command from a clean checkout, 294 minutes on 12 threads; both levels to GDS; slice sign-off FAIL (three stale pending rows; slack and electrical open); top sign-off FAIL (20 passed, drc on 200 windows and gatesim among them; routing and lvs failed only on stale pending rows; slack and constrained failed; ir, clocks, electrical and levels open); scan shift of all 36 chains passes; four-state passes on the RTL and netlists of both levels; off-and-on passes (156 verdicts, 55 bypass, no unknown); flat timing, clock, utilization, Vt and IR at 1.25 times peak reports run, utilization (54.6% and 13.4%) and Vt (no SLVT) passing, flat timing, clock and IR failing; every failed item in signoff/pending | `make signoff` at 6dad04d, runs/revision2_pass.rst | 6dad04d |

## What is closed and what is open

Closed for revision 2: the specification and interface, the RTL of both
levels, the bench with its runs for every revision 2 finding (V1 to V5 in
doc/design_review.rst), coverage and mutants in CI, the slice's floorplan,
pins, global and detailed route, the top's floorplan with a region for each
unit, bumps over each rail's cells, the flop-to-flop crossings between
regions, the top's global and detailed route, and the full pass from a
clean checkout.

Open, from `make signoff` at 6dad04d (runs/revision2_pass.rst):
- The routed top misses setup by 130 ps at the slow corner, on the
  packet queues' head select in the west band into the reorder buffer's
  written flags in the east band, and hold by 71 ps at the fast corner at
  the reorder buffer's register file inputs, whose write clock the
  register tree reaches through long wires from taps near the die's
  centre. No repair runs after routing: the one round tried on the
  twelfth build left 341 routing violations.
- The top's slew (294 pins at SS: a scan enable spine buffer at 0.650 ns
  and the beat link's nets to the slices), port skew (69.7 ps against 48,
  the verdict reset synchronizer's second stage), clock slew at TT (178.3
  ps at a packet queue's done registers), shift removal (-229.2 ps at
  `u_verdict_reset`) and static drop on VDD (2.71%) and VSS (3.39%).
- In shift, sign-off found the top's 32 scan outputs that carry the
  slices' chains unconstrained: the run's slice views were written with
  scan_en held low, where the new scan-out gates hold `scan_out` at 0.
  The views now leave scan_en free (commit 2499de1) and gain the arcs;
  with them, the constrained check alone passes on the run's routed top,
  but no whole sign-off run has used them.
- The slice's routed setup (-115.9 ps) and slew (339 pins) come from the
  element buffer's read and write select registers, whose routed nets are
  longer than global route estimated; the repair after routing could not
  route its changes (DRT-1231 on untouched entry flops) and runs no round
  on the slice.
- The block has 143,197 cells at synthesis (4 x 31,545 + 17,017), above the
  customer's 110,000; `PREFIX_ENTRIES` = 20 is the lowest accepted value.

Fixed for this run: the slice's four-state simulation, which now passes
on its netlist (each chain leaves through an AND gate with `scan_en`).
Gone in this run against the twelfth build, with no change aimed at them:
the three M5 shorts at `u_slice2` (detailed route ended clean), the LVS
open at `u_slice3/consumed` (LVS passes) and the top's output hold. The
cause of the LVS open was traced on the twelfth build: the slice's
abstract gave `consumed` a whole obstruction that ran 0.47 um past the
net's own M4, and the top's via landed there; this run's abstract held
the same obstruction, and the top's via landed on the net's metal. The
abstract now gives a pin only the part of such an obstruction that its
net covers (commit 369d464); no top has been built on it yet.

## RTL freeze

Revision 1's RTL was frozen at commit cc09ea8. Revision 2 changes it for the
reasons above, from commit 66d6fec to 333ae09, which added a copy of the
slice clock enable register beside each slice clock gate. The RTL of
revision 2 is frozen again at commit 6dad04d, the commit of its full pass
(`make signoff` from a clean checkout), whose RTL files are those of
333ae09, with the die of 399.6 x 249.75 um and the slice outline of
156.222 x 98.28 um stated in the specification.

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
ended, three at a time where their inputs allow: `signoff run` on
`acl_slice` while the top is built, then `signoff run` on `kantele_acl`
beside the scan shift and four-state simulations, and the off-and-on
simulation and the reports after it. Both sign-off runs record their
figures in runs/signoff.csv. Each step keeps its log and exit code in
build/signoff/steps, and the target fails at the end if any step failed.
It took 203 minutes at c60fc38 with 8 threads on revision 1, and 294
minutes at 6dad04d with `NUM_CORES=12 SIGNOFF_CORES=8
SLICE_SIGNOFF_CORES=4` on revision 2 (runs/revision2_pass.rst).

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
