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

![Placed top of revision 2](doc/images/kantele_acl_3_place.png)

The placed top of revision 2 (trial `tv2`, on views of a placed slice): the
four slices in two columns, the keep-out on the south edge under
`u_slice2`, the ingress cells in the west band, the action SRAMs and the
reorder buffer in the east band and the control units in the north pocket.
The placed slice (trial v5) is
[doc/images/acl_slice_3_place.png](doc/images/acl_slice_3_place.png).
Revision 1's routed top and slice are
[doc/images/kantele_acl_6_final.png](doc/images/kantele_acl_6_final.png) and
[doc/images/acl_slice_6_final.png](doc/images/acl_slice_6_final.png).

## Revision 2

The first full pass of revision 1 (`make signoff` at c60fc38) showed that
the top could not close with the four element buffers in it (runs/top_signoff.rst),
and its 28-entry buffers held lists of 63 and 127 SIDs to 1,378 elements a
kcycle. Revision 2 moves a 128-entry element buffer into each slice and
sends every dispatched beat over one shared beat link to all four slices
(doc/specification.rst, doc/partition.rst). The RTL, the bench and the
documents are revision 2's. Revision 2 has not yet had a full pass: its
slice routes globally without overflow (runs/slice_routing.rst), and its
top has been placed and has had a first clock tree
(runs/top_regions.rst). The layout figures of revision 1 (slice run 8, top
run `chan`) stay in runs/ and no longer describe the design.

## Targets and results

Every figure names the run and the commit that gave it. Figures through the
SRAMs rest on their typical-only views and are estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` | 590351e |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | 590351e |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 4000 | bench `test=long_lists` | 590351e |
| Very long lists: 63 and 127 SIDs back to back, mixes 118, 78, 52, 127 and 108, 72, 48, 127 | at least 3000 per 1000 cycles, lowest of the four | 3469 (4000, 4000, 3469, 3545) | bench `test=over_32` | 590351e |
| Verdict latency over n | at most 15 cycles | 14 | bench `test=latency` | 590351e |
| Line and branch coverage | 90% each | 100% and 100% | `make ci` (coverage) | b859d49 |
| Mutants caught, top draw | 26 of 30, and 14 of 20 in control | 28 of 30 (93.3%), every control mutant; the two survivors are explained in runs/mutants.rst | `make ci` (mutants) | b859d49 |
| Control outputs known after reset, RTL | every one | every one, 1,000 samples of the top's RTL in Icarus | `python3 scripts/four_state_sim.py --level kantele_acl --rtl` | 590351e |
| Slice cells at synthesis | estimate 24,000 | 31,545, of which 10,513 flops, at `PREFIX_ENTRIES` = 20 | `make slice-cell-count`, trial v1 | 590351e |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 17,210, of which 3,966 flops | `make top-cell-count`, trial `tv2` | 590351e |
| Scan chains | each at most 1,500 flops | 36: top 4 x 987 to 989, slice 8 x 1,308 to 1,315 (flow stitching) | flow reports, trials v1 and `tv2` | 590351e |
| Slice global route | no overflow | 0 overflowed edges (131 at the platform's derate) | trial v5, runs/slice_routing.rst | 590351e |
| Slice placed setup slack, SS (estimate) | at least 0 | -20.7 ps before the repair after the tree | trial v5 | 590351e |
| Top placed setup slack, SS (ideal clocks) | at least 0 | -299.9 ps, TNS -29.4 ns (open) | trial `flop3`, runs/top_regions.rst | 590351e |
| Top clock tree | hold met after the tree | on views from the slice's placement: 2,025 delay buffers, hold repair stopped at -2,670.9 ps; on views after the slice's tree (trial `tv3`): 175 delay buffers, setup -80.5 ps and functional hold -52.0 ps after the repairs (open) | trials `tv2` and `tv3`, runs/top_regions.rst | 590351e |
| Top early IR, placed, at peak | at most 2.1% | VDD 1.70%, VSS 1.39%, VDD_SLICE 2.29% (estimate, first outline) | `scripts/ir_estimate.tcl`, runs/top_regions.rst | 3786a03 |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` runs to its end | not run on revision 2 (revision 1: 203 min at c60fc38, runs/top_signoff.rst) | | |

## What is closed and what is open

Closed for revision 2: the specification and interface, the RTL of both
levels, the bench with its runs for every revision 2 finding (V1 to V5 in
doc/design_review.rst), coverage and mutants in CI, the slice's floorplan
and pins, the slice's global route, the top's floorplan with a region for
each unit, bumps over each rail's cells and the flop-to-flop crossings
between regions.

Open:
- No full pass of revision 2 has run, so the RTL is not yet frozen again,
  and signoff/pending still lists revision 1's misses.
- Detailed route of the slice with the smaller global-route derate has not
  been shown to converge (runs/slice_routing.rst).
- The top's clock tree has been built only in trials. On views from the
  slice's placement, whose clock pin carries the unbuffered clock net
  (1,318 fF), it balanced the core clock with 2,025 delay buffers and left
  hold misses of up to 2.67 ns; on views after the slice's tree it took
  175 (runs/top_regions.rst). Neither trial reached the top's route.
- Placed setup at the top misses by 299.9 ps inside the east band (the
  merge's grant into the reorder buffer) and by 208 ps on the isolation
  enable's 356 clamp gates.
- The block has 143,390 cells at synthesis (4 x 31,545 + 17,210), above the
  customer's 110,000; `PREFIX_ENTRIES` = 20 is the lowest accepted value.
- Icarus 13 reads a package constant in a port connection as an implicit
  net; the RTL avoids the pattern (commit d1f14db).

## RTL freeze

Revision 1's RTL was frozen at commit cc09ea8. Revision 2 changes it for the
reasons above, from commit 66d6fec to 590351e. The RTL is to be frozen again
at the commit of the first full pass of revision 2, with the die
(399.6 x 249.75 um) and the slice outline (156.222 x 98.28 um) stated in the
specification.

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
203 minutes at c60fc38 with 8 threads on revision 1, and has not run on
revision 2. Every step runs however the ones before it ended, and
the target fails at the end if any did.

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
