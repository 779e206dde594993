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

![Routed top](doc/images/kantele_acl_6_final.png)

The routed top (run `chan`, detailed route ended after its second
iteration with 8,689 violations): the four slices in two columns, the
keep-out on the south edge, the action SRAMs in the east band, and the
top's horizontal wires crossing the slices in the slices' M6 corridors.
The routed slice (run 8) is
[doc/images/acl_slice_6_final.png](doc/images/acl_slice_6_final.png), and
the placed top of the first pass is
[doc/images/kantele_acl_3_place.png](doc/images/kantele_acl_3_place.png).

## Targets and results

Every figure names the run and the commit that gave it. Figures through the
SRAMs rest on their typical-only views and are estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` | cc09ea8 |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | cc09ea8 |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 3825 | bench `test=long_lists` | cc09ea8 |
| Long lists, 63 and 127 SIDs | at least 3000 per 1000 cycles | 1378 (open) | bench `test=over_32` | cc09ea8 |
| Verdict latency over n | at most 15 cycles | 14 | bench `test=latency` | cc09ea8 |
| Line and branch coverage | 90% each | 100% and 100% | `make coverage` | cc09ea8 |
| Mutants caught, top draw | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | `make mutants` | cc09ea8 |
| Mutants caught, slice draw | 26 of 30, and 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run signoff/acl_slice.toml --only mutants` | 0a35c39 |
| Slice setup slack, SS | at least 0 | +5.3 ps | slice sign-off, run 8 | af9a3ef |
| Slice hold slack, FF | at least 0 | +18.5 ps, at an SRAM data pin (estimate) | slice sign-off, run 8 | af9a3ef |
| Slice slew, every corner | at most 0.32 ns | 26 pins over at SS, worst 0.368 ns (open) | slice sign-off, run 8 | af9a3ef |
| Slice static IR at peak | at most 0.3% | 0.213% VDD, 0.190% VSS (estimate: SRAM power typical only) | slice sign-off, run 8 | af9a3ef |
| Slice clock skew and latency, SS | skew at most 48 ps | 41.5 ps, 206.9 to 248.4 ps | `scripts/clock_report.tcl`, run 8 | af9a3ef |
| Slice power, workload | estimate | 26.0 mW (estimate: SRAM power typical only) | slice sign-off, run 8 | af9a3ef |
| Slice utilization | 53% at start | 42.7% of the free area, 56.2% with macros | `scripts/utilization.tcl`, run 8 | af9a3ef |
| SLVT share | at most 25% | 0% (slice run 8), 0% (top run `chan`) | `scripts/vt_share.tcl` | 9c18576 |
| Slice cells at synthesis | estimate 24,000 | 17,845 | slice sign-off, run 8 | af9a3ef |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 33,127 (over) | flow `base`, runs/floorplan.rst | 6fe0719 |
| Scan chains | 24, each at most 1,500 flops | slice 4 x 588, top 7 x 1,407 and 1 x 1,405, pattern intact | `make scan-sim`, routed top of run `chan` on slice run 8 | 9c18576 |
| Control outputs known after reset | every one | every one: slice 600 samples, top 1,000 | `make four-state`, slice run 8 and top run `chan` | 9c18576 |
| Top setup slack, SS | at least 0 | -365.2 ps at 398 endpoints (open) | top sign-off, run `chan` | 9c18576 |
| Top hold slack | at least 0 | -31.3 ps in `func`, -748.2 ps in `shift` (open) | top sign-off, run `chan` | 9c18576 |
| Top routing | no overflow, no violation | 8,984 overflowed edges, 8,689 violations (open) | runs/top_routing.rst, run `chan` | 9c18576 |
| Top static IR at peak | at most 2.1% | VDD 2.87%, VSS 4.57%, VDD_SLICE 3.65% (open; estimate) | top sign-off, run `chan` | 9c18576 |
| Top power, workload | estimate | 138.7 mW (estimate: SRAM power typical only) | top sign-off, run `chan` | 9c18576 |
| Top static IR at 1.25 times peak, with the slice's | at most 3% | VDD 3.59%, VDD_SLICE 4.83%, VSS 5.95% (open; estimate) | `make report-ir`, run `chan` | 9c18576 |
| Flat timing across the levels, SS | at least 0 | setup -365.2 ps, hold -31.3 ps in `func`; hold -682.9 ps in `shift` (open) | `make report-flat-timing`, run `chan` | 9c18576 |
| Top clock skew, SS | at most 48 ps | 224.5 ps over 11,122 registers (open) | `scripts/clock_report.tcl`, run `chan` | 9c18576 |
| Top utilization | estimate | 31.5% of the free area | `scripts/utilization.tcl`, run `chan` | 9c18576 |
| Off and on, final netlists | no unknown, verdicts match | 156 verdicts match, no unknown | `make off-on`, run `chan` | 9c18576 |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` runs to its end | ran in 203 min; same layouts as slice run 8 and top run `chan`; slice OPEN, top OPEN (every failed item pending), reports fail (open) | `make signoff`, runs/top_signoff.rst | c60fc38 |
| Gate-level bench, final netlists | every run passes | 24 of 24 runs on both netlists of the top | `make signoff` (gatesim) | c60fc38 |
| Top hold slack in `shift`, after the tree (trial) | at least 0 | +1.1 ps with the clock delay lines and the shift hold repair, functional setup unchanged (estimated parasitics) | run `t5`, runs/top_shift_hold.rst | 62f8785 |
| Top slack, routed trial of the new flow (`--only slack,clocks,electrical`) | at least 0 | setup -353.3 ps; hold +3.3 ps SS and -10.9 ps FF in `func`, -32.3 ps in `shift` (open) | run `t5`, runs/top_shift_hold.rst | 62f8785 |

## What is closed and what is open

Closed: the specification (doc/), the RTL of both levels, frozen at cc09ea8,
the reference model and the self-checking testbench, whose twelve runs pass
on RTL and on both netlists of the slice; the constraints of every mode at
both levels; the slice from RTL to GDS with its views written from the
routed layout, one corner a session, and every sign-off check of the slice
but electrical (run 8: setup and hold met at every corner); the scan
chains, their port buffers and the tiled scan-enable tree; the bump feed
points for the top's static IR; the project's own report scripts and
simulations.

Open, each with its reason in signoff/pending or the run records:
- The slice's slew exceeds 0.32 ns at 26 pins at the slow corner (worst
  0.368 ns), on two nets that the placement repair's buffers drive
  (runs/slice_signoff.rst).
- The top's clock gates take their enables late after the tree (up to
  343 ps at the slow corner in run `chan`), because the element buffers'
  write enables come from the packet queues' credits through the
  dispatcher (runs/top_clock_tree.rst). The RTL freeze lists the change.
- The top does not route clean. Its floorplan keeps the south pocket and
  the east column's channel free of cells and the slice keeps M6 corridors
  open, which took global route from 25,411 to 8,984 overflowed edges; the
  rest follows the element buffers and the dispatcher, which placement
  spreads over the whole die (runs/top_routing.rst). Global route is
  allowed to end with overflow and detailed route is bounded to two
  iterations, so that the top reaches GDS and sign-off with its misses
  listed.
- Two VDD bumps in the channel between `u_slice3` and `u_slice1` have no
  VDD strap on M9 under their pads, because the slices' VDD_SLICE straps
  run across the channel there, so they are fed on M8.
- Lists longer than 41 SIDs run below three elements a cycle
  (doc/design_review.rst, C6).
- The top's cell count exceeds the estimate and the planned ceiling.
- `make signoff` from a clean checkout (c60fc38, runs/top_signoff.rst)
  rebuilt both levels to the same layouts as slice run 8 and top run
  `chan` and ran every step. The top's sign-off is OPEN: gatesim and
  structure now pass, and routing, ir, drc, lvs, slack, clocks and
  electrical fail on items that signoff/pending lists: setup -365.2 ps,
  hold -31.3 ps in `func` and -748.2 ps in `shift`, 8,689 route
  violations with supply shorts, static drop up to 4.57% against 2.1%.
  The scan shift, four-state and off-and-on simulations pass; flat
  timing, the top's clock report and IR at 1.25 times peak fail with the
  sign-off run's misses, so the target ends with a failed step.
- The flow after c60fc38 balances the tck and cfg trees to the core tree
  for `shift`, repairs shift hold in a session of its own, and buffers
  scan_en and scan_mode over the top's die (runs/top_shift_hold.rst). On
  run `t5`'s tree, shift hold went from -666.3 ps to +1.1 ps with
  functional setup unchanged. Routed, run `t5` gave shift hold -32.3 ps
  (run `chan` -748.2), functional hold +3.3 ps at SS, clock skew 204.7 ps
  (858.6) and passing tck port skew, from slack, clocks and electrical
  alone; it has had no whole sign-off run, so signoff/pending and the
  other rows above stay with run `chan`. The scan trees' stronger
  buffers (run `t6`) are not yet routed.

## RTL freeze

The RTL of both levels is frozen at commit cc09ea8. Every later change needs
a reason from a report, a review or a failing test, and its commit names
it. doc/specification.rst (RTL freeze) lists the changes that the first
routed runs already call for.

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
203 minutes at c60fc38 with 8 threads. Every step runs however the ones before it ended, and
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
