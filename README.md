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

The routed slice of revision 2 (the full pass, runs/revision2_pass.rst):
the element buffer's entries fill the rows above the SRAM row, whose four
macros stand along the south and east core edges, with every input on the
west edge and every output on the east. The placed top of revision 2 is
[doc/images/kantele_acl_3_place.png](doc/images/kantele_acl_3_place.png)
(trial `tv2`). [doc/images/kantele_acl_6_final.png](doc/images/kantele_acl_6_final.png)
is the routed top of revision 2 (twelfth build of the full pass): the west
band's wires reach the west column across its west edge and the east
column through the horizontal channel between `u_slice0` and `u_slice2`,
whose clock and link nets weave there (runs/revision2_pass.rst).

## Revision 2

The first full pass of revision 1 (`make signoff` at c60fc38) showed that
the top could not close with the four element buffers in it (runs/top_signoff.rst),
and its 28-entry buffers held lists of 63 and 127 SIDs to 1,378 elements a
kcycle. Revision 2 moves a 128-entry element buffer into each slice and
sends every dispatched beat over one shared beat link to all four slices
(doc/specification.rst, doc/partition.rst). The RTL, the bench and the
documents are revision 2's, and the RTL is frozen at commit 333ae09.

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
| Slice cells at synthesis | estimate 24,000 | 31,545, of which 10,513 flops, at `PREFIX_ENTRIES` = 20 | `make slice-cell-count`, full pass | 8b2488b |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 17,017, of which 3,970 flops | `make top-cell-count`, full pass | abee3ad |
| Scan chains | each at most 1,500 flops | 36: top 4 x 988 to 990, slice 8 x 1,308 to 1,315 (flow stitching) | flow reports, full pass | abee3ad |
| Slice global route | no overflow | 0 overflowed edges | full pass, runs/revision2_pass.rst | 8b2488b |
| Slice detailed route | no violation | 0 after 11 iterations (53,248 after the first) | full pass | 8b2488b |
| Slice setup slack, SS, routed | at least 0 | -158.4 ps, 410 of 21,354 endpoints, TNS -9.985 ns (open) | `signoff run signoff/acl_slice.toml`, full pass | 16197f3 |
| Slice hold slack, FF, routed | at least 0 | -14.5 ps, 5 endpoints (open) | as above | 16197f3 |
| Slice slew | at most 0.32 ns | 508 pins over at SS, worst 0.512 ns (open) | as above | 16197f3 |
| Slice sign-off | SIGNOFF PASS | OPEN: 23 checks pass; slack, clocks and electrical open, each failed item in signoff/pending; power 27.7 mW on the workload | `signoff run signoff/acl_slice.toml --record`, full pass | aacc2e0 |
| Top placed setup, SS, ideal clocks | at least 0 | -254.2 ps, TNS -21.5 ns (the packet queues' head select into the reorder buffer) | `make top-timing`, eighth build | fe42d1f |
| Top clock tree | setup and hold met after the tree | setup -65.9 ps (39 endpoints) and hold -92.1 ps (TNS -2.99 ns) after the tree's repairs, placement estimate; the core clock mux keeps one copy beside the root (open) | twelfth build, runs/revision2_pass.rst | 368be55 |
| Top global route | no overflow | 0 overflowed edges at a 20% derate (15.97% used); setup -77.8 ps (TNS -7.5 ns) and hold -105.3 ps (TNS -2.65 ns) after the repair (open) | twelfth build | 694a399 |
| Top detailed route | no violation | 3 shorts on M5 at `u_slice2`'s west edge after 64 iterations (8,010 after the first) (open) | twelfth build | 694a399 |
| Top routed timing, extracted | setup and hold at least 0 | setup -131.3 ps (TNS -10.4 ns), hold -103.4 ps (TNS -10.6 ns) with both corners in one session, no repair after routing (open) | twelfth build, flow/post_route_repair.tcl | 01b6a9a |
| Top early IR, placed, at peak | at most 2.1% | VDD 1.70%, VSS 1.39%, VDD_SLICE 2.29% (estimate, first outline) | `scripts/ir_estimate.tcl`, runs/top_regions.rst | 3786a03 |
| Top routed IR, static, at peak | at most 2.1% each rail | VDD 2.76%, VSS 3.40% (open); the third rail's item, VDD_SLICE, passed | `signoff run signoff/kantele_acl.toml --record`, twelfth build | 01b6a9a |
| Top routed setup and hold, sign-off | at least 0 | setup -131.3 ps at SS (225 of 9,532 endpoints, -12.74 ns, the packet queues' head select into the reorder buffer's written flags), hold -22.1 ps at SS (5 endpoints) and -103.4 ps at FF (421 endpoints, -10.04 ns, the reorder buffer's register file inputs); shift removal -144.1 ps at `u_verdict_reset` (open) | as above | 01b6a9a |
| Top flat timing, both levels | at least 0 | setup -224.3 ps at SS in func (1,352 endpoints, the beat link into `u_slice3`'s input registers), hold -22.1 ps; shift hold -128.7 ps at `core_rst_n` (open) | `make report-flat-timing`, twelfth build | 01b6a9a |
| Top port skew, core_clk | at most 48 ps | 70.6 ps at SS, the verdict registers of `u_action` (open) | sign-off, twelfth build | 01b6a9a |
| Rates and latency on the routed netlists | as on RTL | gatesim 24 of 24 runs pass | as above | 01b6a9a |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` runs to its end | not run as one command: the pass ran in a fresh clone carried forward build by build. Slice to GDS and signed off (OPEN); top to GDS in its twelfth build and through a whole sign-off run (FAIL: 21 passed, drc, gatesim and mutants among them; slack, clocks and electrical failed; routing, ir, lvs and levels open), every failed item in signoff/pending; scan shift of all 36 chains passes (`make scan-sim`); four-state fails on the slice's netlist (`scan_out` unknown after reset) and passes on the top's (1,000 samples); off-and-on passes on sign-off's final netlists (156 verdicts, 55 bypass, no unknown); flat timing, clock, utilization (slice 54.9%, top 13.4% of the free area), Vt (no SLVT) and IR at 1.25 times peak reports run, IR failing | full pass, runs/revision2_pass.rst | 01b6a9a |

## What is closed and what is open

Closed for revision 2: the specification and interface, the RTL of both
levels, the bench with its runs for every revision 2 finding (V1 to V5 in
doc/design_review.rst), coverage and mutants in CI, the slice's floorplan,
pins, global and detailed route, the top's floorplan with a region for each
unit, bumps over each rail's cells and the flop-to-flop crossings between
regions.

Open:
- The routed top misses setup by 131 ps at the slow corner, on the
  packet queues' head select in the west band into the reorder buffer's
  written flags in the east band, and hold by 103 ps at the fast corner at
  the reorder buffer's register file inputs.
  Flat timing also finds the beat link's nets into the slices' input
  registers (-224.3 ps), whose slew reaches 480 ps. No repair runs after
  routing: the one round tried left 341 routing violations
  (runs/revision2_pass.rst).
- The register tree reaches the east band's leaves through long wires
  from taps near the die's centre, which sets the port skew (70.6 ps
  against 48) and clocks the reorder buffer's register file about 300 ps
  after the packet queues that write it.
- The routed top's three M5 shorts at `u_slice2`'s west edge, one open at
  `u_slice3/consumed`, static drop on VDD (2.76%) and VSS (3.40%; 3.45% and 4.47% at 1.25 times
  peak against 3%), and the
  four-state simulation of the slice's netlist (`scan_out` unknown after
  reset, since no gate stands at the chains' ends). The top's four-state
  and off-and-on simulations pass on the twelfth build's netlists.
- The slice's routed setup (-158.4 ps) and slew (508 pins) come from the
  element buffer's read and write select registers, whose routed nets are
  longer than global route estimated. The repair after routing could not
  route its changes (DRT-1231 on untouched entry flops) and runs no round
  on the slice.
- The block has 143,197 cells at synthesis (4 x 31,545 + 17,017), above the
  customer's 110,000; `PREFIX_ENTRIES` = 20 is the lowest accepted value.

## RTL freeze

Revision 1's RTL was frozen at commit cc09ea8. Revision 2 changes it for the
reasons above, from commit 66d6fec to 333ae09, which added a copy of the
slice clock enable register beside each slice clock gate. The RTL of
revision 2 is frozen at commit 333ae09, on which the full pass was built,
with the die of 399.6 x 249.75 um and the slice outline of 156.222 x
98.28 um stated in the specification.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench,
its line and branch coverage and its mutants on RTL under `signoff`, the
slice flow through placement with the flow's own checks, `signoff run
--early` on both levels, and the floorplan and scan check of the placed
slice.

`make signoff` runs outside CI. It builds the slice to GDS and writes its
views, builds the top on those views to GDS, writes the bump feed points,
runs `signoff run` on `acl_slice` and then on `kantele_acl`, recording their
figures in runs/signoff.csv, and then the project's own checks. It took
203 minutes at c60fc38 with 8 threads on revision 1. On revision 2 it has
not yet run to its end (runs/revision2_pass.rst). The sign-off steps run
however the ones before them ended, and the target fails at the end if any
did; a failed build stops it.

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
