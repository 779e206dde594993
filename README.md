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

![Placed top](doc/images/kantele_acl_3_place.png)

The placed top: the four slices in their 2x2 grid, the keep-out on the south
edge, the action SRAMs in the east band and the reorder buffer in the north
pocket. The picture of the placed slice is
[doc/images/acl_slice_3_place.png](doc/images/acl_slice_3_place.png).

## Targets and results

Every figure names the run and the commit that gave it. Figures through the
SRAMs rest on their typical-only views and are estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` | 950bd89 |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | 950bd89 |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 3825 | bench `test=long_lists` | 950bd89 |
| Long lists, 63 and 127 SIDs | at least 3000 per 1000 cycles | 1378 (open) | bench `test=over_32` | 950bd89 |
| Verdict latency over n | at most 15 cycles | 14 | bench `test=latency` | 950bd89 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | `make mutants`, runs/mutants.rst | 950bd89 |
| Slice cells at first synthesis | estimate 24,000 | 17,843 | flow `base`, runs/floorplan.rst | 6fe0719 |
| Top cells at first synthesis | estimate 14,000, ceiling 28,000 | 33,127 (over) | flow `base`, runs/floorplan.rst | 6fe0719 |
| Partition utilization | 53% at start | 52.4% placed | flow `base-2`, runs/check_floorplan.rst | 6fe0719 |
| Placed setup slack, slice, SS | no worse than about -48 ps | +47.4 ps | flow `rstfix`, runs/slice_reset_register.rst | ef76ab9 |
| Placed setup slack, top, SS | no worse than about -48 ps | -46.2 ps | flow `timing6`, runs/top_dispatch_timing.rst | 950bd89 |
| SLVT share | at most 25% | 0% | flow `base`, runs/slice_vt.rst | 6fe0719 |
| Scan chains | 24, each at most 1,500 flops | slice 4 x 588, top 7 x 1,407 and 1 x 1,405 | `make check-floorplan` on `base-2` and `timing6` | 950bd89 |
| Static IR, top share at peak | at most 2.1% | VDD 2.21%, VSS 2.42% (estimate, open) | runs/ir_estimate.rst | 6fe0719 |
| Static IR, VDD_SLICE at the top | at most 2.1% | 1.68% (estimate) | runs/ir_estimate.rst | 6fe0719 |

## What is closed and what is open

Closed: the specification (doc/), the RTL of both levels, the reference
model and the self-checking testbench, whose eleven runs pass on RTL; placed
setup slack at the slow corner no worse than -48 ps at both levels; the
constraints of every mode at both levels, which pass `signoff run --early`;
both levels synthesized at full size and placed on the designed floorplan,
with scan chains stitched and checked by the scan shift simulation.

Open, each with its reason in signoff/pending or the run records:
- The top's placement is congested in the west band, where the element
  buffers sit (the placer's estimate reads about 2,975 against 45 for the
  slice), so routing is still to be shown.
- Lists longer than 41 SIDs run below three elements a cycle
  (doc/design_review.rst, C6).
- The early IR estimate exceeds the top's 2.1% share on VDD and VSS
  (runs/ir_estimate.rst).
- The top's cell count exceeds the estimate and the planned ceiling.
- Clock trees, routing, GDS and sign-off of either level have not been run,
  so nothing is signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench
and its mutants on RTL under `signoff`, the slice flow through placement with the flow's own
checks, `signoff run --early` on both levels, and the floorplan and scan
check of the placed slice.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the testbench on RTL (`signoff run --only lock,design,bench`) |
| `make mutants` | mutants of the RTL against the testbench |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make slice-abstract` | the slice's LEF and Liberty views, one corner a session |
| `make slice-timing`, `make top-timing` | placed setup timing at the slow corner |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make ir-estimate` | early static IR of the placed top from the bump positions |
| `make scan-sim`, `make four-state` | scan shift and four-state simulations of the placed netlists |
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
