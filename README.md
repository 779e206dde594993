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

The signed-off slice (runs/slice_closure.rst, sign-off at 672c659, and
again on its layout rebuilt at 00f1980): the element buffer's banks fill the
rows above the SRAM row, whose four macros stand along the south and east
core edges, with every input on the west edge and every output on the east.
The routed top on its views is
[doc/images/kantele_acl_6_final.png](doc/images/kantele_acl_6_final.png)
(the layout of the RTL of 7ea250e after three route ECO passes,
runs/bist_close_build.rst): the beat link's trunk runs along the west
column's horizontal channel and up the vertical channel, and the north
pocket stands over `u_slice1`.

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

The closure of revision 2 (rows P1 to P10 in doc/design_review.rst) then
signed the slice off: SIGNOFF PASS at 672c659 with setup +12.2 ps and hold
+11.1 ps (runs/slice_closure.rst). The first top on the signed-off slice's
views, with the restructured merge, the new grid and the planned clock,
link and scan trees, routed clean and passes 25 of sign-off's checks (the
static drop, routing, LVS, DRC on 200 windows and the gate-level runs among
them) and its port skew items. It missed setup by 66.1 ps on 26 endpoints, hold by 2.3 ps
at FF and by 20.4 ps in shift, 39 slew pins and the clock slew at two pins
(runs/closure_build.rst). The repair round after routing made that layout
worse and is off at the top. A timing ECO on the routed layout, which times
each mode as sign-off does, rebuffered the repair's detoured repeater
chains through the channels, delayed the hold pins of every mode and split
the slow clock leaf (runs/route_eco.rst). Its second pass sizes the gates
of the paths still short of setup on sign-off's parasitics, with more
margin at the slice pins, whose views leave out the derates. In
sign-off's functional modes `scan_in` is bounded as a static input, since
`scan_en` holds every scan flop on D there (doc/constraints.rst). The top
then signs off: SIGNOFF PASS at 8214744, with setup +11.9 ps at SS in
`func` and +10.4 ps in `func_off`, hold +4.8 ps at FF, and no pin over
its slew limit. signoff/pending is empty.

The RTL then changed for six defects of the top: at 4226322 a BIST run
started after a core reset with no start, table writes accepted after a
BIST start and erased by the run, a TAP capture that showed the last run's
result right after a start, the register port's decision under a core
reset, and a gap timer counted at the dispatcher instead of at the pins;
at 7ea250e a BIST start that hung the block when a packet opened as the
start's close acted. The bench has a case for each; each fails on the RTL
before its mend but the register port's, which passes there too (Open, below;
the commit messages of d9c303b and 7ea250e). The slice's RTL is unchanged.
The top was built from an empty folder on the RTL of 7ea250e and closed by
three passes of the route ECO stage (runs/bist_close_build.rst). Its first
sign-off run at 00f1980 ended SIGNOFF FAIL with 30 checks passed: only
`levels` failed, since the slice's sign-off report then predated
rtl/acl_dispatch.sv, one of that run's inputs. Both levels were then built
again from an empty build folder on the code of 00f1980: the slice signs
off (SIGNOFF PASS, 29 passed) and its views equal the committed ones byte
for byte. The top's rebuild repeats the first build stage by stage through
the route ECO's three passes, and **the top of the RTL with six mends signs
off: SIGNOFF PASS, 31 passed, at e1b34d7** (code of 00f1980), with setup
+14.8 ps at SS in `func` and +13.0 ps in `func_off`, hold +3.7 ps at FF
and no pin over its slew limit. signoff/pending is empty.
At 14a7a8e one comment of rtl/acl_dispatch.sv changed, with no logic
change, and both levels were signed off again on the same layouts: the
slice SIGNOFF PASS, 29 passed (32 minutes on 8 threads), then the top
SIGNOFF PASS, 31 passed (82 minutes on 8 threads), every figure in
runs/signoff.csv unchanged.
The signed-off layouts of e1b34d7 were built on the code of 00f1980,
whose route ECO stage has no leaf pass; `make signoff-build` on a checkout
of 00f1980 builds them again. On this code the route ECO also lines up the
top's core clock leaves in its first two passes and keeps 20 ps more setup
on input paths where hold clears without it (flow/top/config.mk). The
layout that this code builds was taken through the first pass of that
stage, not to its end, and is not signed off (runs/leaf_pass_build.rst).

## Targets and results

Every figure names the run and the commit that gave it. Figures through the
SRAMs rest on their typical-only views and are estimates. Figures at commits
before 7ea250e are of the RTL before one or more of the six mends; the
bench, coverage and mutant figures at earlier commits were not measured
again unless the row says so.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained elements, eight-SID packets | at least 4000 per 1000 cycles | 4000 | bench `test=workload` (`make bench`), in the top sign-off | 00f1980 |
| Sustained packets, 0 to 3 SIDs | at least 1000 per 1000 cycles | 1000 | bench `test=short_packets` | 00f1980 |
| Long lists, 8 to 32 SIDs | at least 3000 per 1000 cycles | 4000 | bench `test=long_lists` | 00f1980 |
| Very long lists: 63 and 127 SIDs back to back, mixes 118, 78, 52, 127 and 108, 72, 48, 127 | at least 3000 per 1000 cycles, lowest of the four | 3469 (4000, 4000, 3469, 3545) | bench `test=over_32` | 00f1980 |
| Verdict latency over n | at most 15 cycles | 15, one cycle more than before for the merge's grant register beside the reorder buffer (doc/specification.rst, Latency) | bench `test=latency` | 00f1980 |
| Line and branch coverage | 90% each | 99.9% and 99.8% (4 points in constant code not counted) | `make coverage`, and in the top sign-off | 7ea250e, 00f1980 |
| Mutants caught, top draw | 26 of 30, and 14 of 20 in control | 26 of 30 and 20 of 20; survivors 0, 8, 19 and 25, the four changes explained in runs/mutants.rst | `make mutants`, and in the top sign-off | 7ea250e, 00f1980 |
| Control outputs known after reset | every one | every one on the RTL and the final netlists of both levels, 600 samples of the slice and 1,000 of the top with its slices; Icarus reads rtl/slice_buffer.sv from a copy with its select after the loop index rewritten, the file itself unchanged (runs/four_state_sim.rst); on the signed-off layouts of both levels | `python3 scripts/four_state_sim.py --level kantele_acl` on the signed-off top, and `--level acl_slice` on the signed-off slice | e1b34d7 |
| Slice cells at synthesis | estimate 24,000 | 32,518 by sign-off's size check (32,522 by the flow's report at 72bc689; 31,545 at 6dad04d, of which 10,513 flops), at `PREFIX_ENTRIES` = 20 | slice sign-off | 00f1980 |
| Top layout of the RTL with six mends | sign-off | built from an empty folder and routed clean, three route ECO passes, 192 minutes on 12 threads (runs/bist_close_build.rst) | `make top-final NUM_CORES=12` | 7ea250e |
| Top cells at synthesis | estimate 14,000, ceiling 28,000 | 18,850 by sign-off's size check (17,345 logic cells and 4,080 registers); 18,857 by the flow's synthesis report | top sign-off | 00f1980 |
| Scan chains | each at most 1,500 flops | 36: top 4 x 988 to 990, slice 8 x 1,308 to 1,315, each slice chain through its scan-out gate (flow stitching); the shift simulation passes on all 36, longest 1,398 | `python3 scripts/scan_shift_sim.py --level kantele_acl` (1,287 s) on the final top | 7ea250e |
| Slice global route | no overflow | 0 overflowed edges (43.03% used), no select pin over its slew limit | the slice flow, runs/slice_closure.rst | fdbba2e |
| Slice detailed route | no violation | 0 after 9 iterations (43,796 after the first), 63 minutes on 6 threads | the slice flow, runs/slice_closure.rst | fdbba2e |
| Slice setup slack, SS, routed | at least 0 | +12.2 ps, `beat_select` into an element buffer entry (was -115.9 ps at 6dad04d); the same on the layout rebuilt at 00f1980 | `signoff run signoff/acl_slice.toml --record` | 672c659, 00f1980 |
| Slice hold slack, FF, routed | at least 0 | +11.1 ps in `func` and `shift` | as above | 672c659, 00f1980 |
| Slice slew | at most 0.32 ns | no pin over at any corner, worst 0.286 ns at SS (339 pins over at 6dad04d) | as above | 672c659, 00f1980 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, on the layout rebuilt from an empty build folder at 00f1980 on 6 threads (views equal to the committed ones); static drop VDD 0.19% and VSS 0.15%; port skew 18.4 ps; clock slew 30.5 ps; 32,518 cells at synthesis; power 28.3 mW on the workload (SRAMs an estimate); mutants 96.7% and 95% of the control draw (survivors 18 and 102, runs/mutants.rst); again SIGNOFF PASS at 14a7a8e on the same layout, the same figures | `signoff run signoff/acl_slice.toml --record` | 00f1980, 14a7a8e |
| Top placed setup, SS, ideal clocks | within 5% of the period (-48 ps) before the tree | func -46.9 ps (TNS -0.315 ns) and func_off -46.9 ps, from the BIST engine's `busy` into the reorder buffer's read enable (-325.4 ps at 6dad04d); these east-band paths move by about 40 ps from one placement to the next | `make top-timing TIMING_MODE=...`, runs/revision2_closure.rst | c91190c |
| Top clock tree | sign-off's clock items | planned trunk: port skew 35.5 ps on `core_clk` at SS (38.8 ps, sign-off's figure over every mode; at most 48), worst clock pin slew 43.8 ps at TT (at most 60); 27 of 27 clock items pass | top sign-off, rebuild (SIGNOFF PASS); `make report-clocks` on the same layout gives the four slice clock pins at 396.0 to 407.7 ps (11.7 ps) | e1b34d7 |
| Top global route | no overflow | 0 overflowed edges (16.46% used), 13 minutes | `make top-final`, runs/bist_close_build.rst | 7ea250e |
| Top detailed route | no violation | 0 after 7 iterations (9,869 after the first), 37 minutes on 12 threads; each route ECO pass again to 0 | as above | 7ea250e |
| Top routed timing, extracted | setup and hold at least 0 | in the route ECO's sign-off view: setup -66.7 ps at SS before the first pass, +9.8 ps before the third and +16.6 ps after its sizing; shift hold -17.2 ps at FF before the first pass, +4.7 ps before the third; under the flow's own tighter `scan_in` budget the flow reads -77.7 ps at SS after the ECO (not sign-off's constraints), on four `u_slice0/scan_in` pins alone (runs/bist_close_build.rst). The stage's last measure now times each corner and mode as sign-off does (not yet run at the end of a whole stage). With the leaf pass, before the first pass: setup -48.6 ps at SS, hold -3.4 ps at FF, 29 hold pins in `shift`; routed to 0 violations; before the second pass: setup -16.7 ps at SS, hold +5.9 ps at FF in `func` and -3.9 ps in `shift` (146 pins); the second pass sized 21 gates and placed 146 hold buffers, and its routing and the third pass did not run in that build (runs/leaf_pass_build.rst) | `make top-route-eco`, runs/bist_close_build.rst; `make top-final`, runs/leaf_pass_build.rst | 7ea250e, ad1dd95 |
| Top early IR, placed, at peak | at most 2.1% | VDD 1.57%, VSS 1.56%, VDD_SLICE 1.14% on the redesigned grid; 1.96%, 2.17% and 1.71% at 1.25 times peak with the slice's own drop (estimate) | `make ir-estimate`, runs/top_grid.rst | 979ce9f |
| Top routed IR, static, at peak | at most 2.1% each rail | VDD 1.54%, VSS 1.64%, VDD_SLICE 1.24%, with each slice at the 28.31 mW of its own run | top sign-off, rebuild (SIGNOFF PASS) | e1b34d7 |
| Top routed setup and hold, sign-off | at least 0 | setup +14.8 ps at SS in `func` and +13.0 ps in `func_off` (`in_tkeep[1]` into `u_ingress/skid_fields[2]`), +5.30 ns in `shift`; hold +3.7 ps at FF in every mode (`u_regs/data[0][25]` into `u_action/command_data[25]`), +20.7 ps at SS in `shift`; every slew, capacitance and fanout within its limit (worst slew 315.9 ps at SS) | top sign-off, rebuild (SIGNOFF PASS) | e1b34d7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, on the top rebuilt from an empty build folder (three route ECO passes, the same figures as the first build) beside the slice signed off on its own rebuild; 147.9 mW on the workload (SRAMs an estimate), cell area 4,756.0 um2, 572,328 um of wire, drc on 200 windows clean, faults 6 of 6; signoff/pending is empty (runs/bist_close_build.rst). The first build's run failed `levels` only. Again SIGNOFF PASS, 31 passed, at 14a7a8e on the same layouts, the same figures | `signoff run signoff/kantele_acl.toml -j 8 --record` | e1b34d7, 14a7a8e |
| Off-and-on simulation, final netlists | no unknown, every verdict | no unknown at the outputs or in the 4,151 watched top flops, 156 verdicts match the model (55 bypass), 2,528 s; top flops without reset hold power-up values (runs/off_on_sim.rst) | `make off-on` on the signed-off layouts | e1b34d7 |
| Top flat timing, both levels | at least 0 | signed-off rebuild, the same as the first build of 7ea250e: setup -7.3 ps at SS in `func` on 19 endpoints (total -69.0 ps, `in_tkeep[1]` into `u_ingress/skid_fields[2]`), the reference register cause of P4 (open); `func_off` +13.0 ps at SS; `shift` passes; at FF setup +241.4 ps in `func` and +265.2 ps in `func_off`; hold met in every mode (+3.7 ps at FF in each, +20.7 ps at SS in `shift`) ; cause in runs/report_misses.rst. With the route ECO's leaf pass, on the layout after its first pass with the rebuilt slice: setup -28.6 ps at SS in `func` on 19 endpoints (total -177.5 ps), the worst on the beat link into `u_slice3` (`link_data[230]`), before the second pass's sizing; hold +22.3 ps (not the final layout, runs/leaf_pass_build.rst) | `make report-flat-timing` on the signed-off layouts (all six runs, three modes at SS and FF, 1,591 s); its script on the layout after the first pass | e1b34d7, ad1dd95 |
| Clock report, every register | all registers within 5% of the period (48 ps) | slice 309.2 to 375.5 ps at SS (66.2 ps), top 604.8 to 684.2 ps (79.4 ps) in `func`, both over the bar (open); the four slice clock pins within 11.7 ps (396.0 to 407.7 ps), the top's SRAM taps within 7.1 ps ; causes and trials in runs/report_misses.rst; with the route ECO's leaf pass, the top's registers at 617.8 to 672.5 ps (54.6 ps) after its first pass, still over the bar, with `gen_slice[1].u_iso_enable` earliest and `gen_slice[3].u_iso_enable` latest (not the final layout, runs/leaf_pass_build.rst); the slice's unchanged rebuild again 66.2 ps | `make report-clocks` on the signed-off layouts; its script on the route ECO's layout after the first pass | e1b34d7, ad1dd95 |
| Routed IR at 1.25 times peak | at most 3% on each rail, shared as 2.625% at the top and 0.375% in the slice | top VDD 1.92%, VSS 2.05%, VDD_SLICE 1.56%; slice 0.24% (on VDD_SLICE) and 0.18%; VDD_SLICE with both levels 1.79%, VSS 2.24% | `make report-ir` (scripts/ir_margin.py) on both sign-off runs | e1b34d7 |
| Top port skew, core_clk | at most 48 ps | 35.5 ps at SS in `func` | top sign-off, rebuild (SIGNOFF PASS) | e1b34d7 |
| Rates and latency on the routed netlists | as on RTL | gatesim 24 of 24 runs pass at the top, 22 of 22 at the slice | top sign-off, rebuild (SIGNOFF PASS), slice sign-off | e1b34d7 |
| Shift removal, top | at least 0 | no removal path: the scan protocol holds the three resets high through shift, and the shift constraints hold them (doc/integration.rst); constrained passes 26 of 26 | sign-off, build `ndr` | a156ce7 |
| Memory BIST on the final netlists | every SRAM tested, each planted fault caught | 19 SRAMs, six runs pass: slices On, a stuck bit in one instance of each of the four kinds (only that fail bit sets), slices Off (the 16 slice fail bits set); 553 s on the signed-off top and slice | `make bist-sim`, runs/bist_sim.rst | e1b34d7 |
| Scan chain description for the tester | every chain, checked | 36 chains written with their ports, lengths and flop order, agreeing with the scan shift simulation (36 chains pass, longest 1,398 flops, 1,847 s on the signed-off top) | `make scan-sim`, `make handoff` | e1b34d7 |
| Hand-off views | from the routed databases and committed files | every view written again from the signed-off slice and top equals the committed one (views of 00f1980); the view check passes on 25 files; sign-off's rebuilt check passes 7 of 7 | `make handoff`, `make check-views`, sign-off | e1b34d7 |
| Power table for the hand-off | each level at TT, annotated share at least 95% | block 133.41 mW at peak, 132.38 mW typical, 26.75 mW in `func_off`; slice 25.69 and 25.01 mW; every row at least 99.99% annotated (SRAMs an estimate) | `make power-table` on the final netlists of the signed-off layouts, runs/power_table.rst | 14a7a8e |
| Both levels rebuilt and signed off from a clean checkout | `make signoff` ends with every step passed | not met: on the code of 00f1980 the `reports` step fails, since flat timing and the clock report (rows above) fail on the layouts that it builds, which are the signed-off ones (runs/report_misses.rst); on this code the top's route ECO has a leaf pass, and `make signoff` was not run to its end (runs/leaf_pass_build.rst). The last whole run recorded, at 6dad04d, ran to its end in 294 minutes on 12 threads with both sign-offs failing (runs/revision2_pass.rst) | `make report-flat-timing` and `make report-clocks` on the signed-off layouts; `make signoff` at 6dad04d | e1b34d7, 6dad04d |

## What is closed and what is open

Closed for revision 2: the specification and interface, the bench with its
runs for every revision 2 finding (V1 to V5 in doc/design_review.rst),
coverage and mutants in CI, the top's floorplan with a region for each
unit, bumps over each rail's cells, and the slice, which is signed off
(SIGNOFF PASS at 672c659, runs/slice_closure.rst).

The closure of revision 2 (rows P1 to P10 in doc/design_review.rst) has
changed, since the full pass of 6dad04d:
- the top's merge and reorder write (P1): the merge's grant is registered
  beside the reorder buffer and every source presents registered head
  flags; placed setup at SS with ideal clocks reads -46.9 ps against
  -325.4 ps, and the verdict latency is 15, the bound;
- the slice's element buffer (P3): each bank and bit group has its own
  copies of the select registers, and the slice signs off;
- the top's clock, link and scan trees (P4 to P6): a planned core clock
  trunk, buffers beside every slice pin and along the link, scan trees on
  free paths; the routed top meets port skew (42.9 ps) and has no wire
  repeater on a clock net (runs/top_physical.rst, runs/closure_build.rst);
- the shift mode (P7): the scan protocol holds the resets high through
  shift, the scan shift simulation asserts it, and no removal path is left;
- the top's power grid (P8): the routed top's static drop is 1.36%, 1.62%
  and 1.24% on VDD, VSS and VDD_SLICE at peak, against 2.1%;
- the repair after routing (P9): one round converged on the slice
  (runs/route_repair.rst); at the top, where a round made build `ndr`
  worse, a timing ECO stage times every mode as sign-off does and routes
  its changes to 0 violations (runs/route_eco.rst);
- the top's sign-off: after the route ECO's second pass the top passed
  every check, SIGNOFF PASS at 8214744 (runs/route_eco.rst); the layout of
  the RTL with six mends, closed by three passes of the same stage, signs
  off at e1b34d7 (runs/bist_close_build.rst);
- the tests (P10): assertions hold the dispatcher's counts and the merge's
  registered flags, armed once a reset has acted;
- the hand-off: views, a view check, the BIST simulation of the netlists,
  the chain description and the power table script (doc/handoff.rst,
  runs/power_table.rst).

Open:
- The four slice clock pins spread over 11.7 ps at SS in `func`, against
  the specification's 10 ps (Clock trees); sign-off's clock items pass.
- Flat timing reads -7.3 ps at SS in `func` on 19 ingress endpoints on the
  signed-off layout of e1b34d7. Their budget counts from the mean clock
  arrival at the registers, and the flat run takes that mean over the
  slices' registers too, 22 ps later than sign-off's. The route ECO of
  00f1980 pays for the hold buffers of 402 `u_ingress` D pins in `shift`
  from those paths' setup, down to its 10 ps margin
  (runs/report_misses.rst). The route ECO on this code lines up the clock
  leaves first, so that the ingress leaves give up a delay buffer each and
  its first pass meets 29 hold pins in `shift`, and keeps 20 ps more setup
  on input paths where hold clears without it. After that first pass, flat
  timing reads -28.6 ps at SS in `func` on 19 endpoints, none of them an
  ingress register (the worst on the beat link into `u_slice3`; the worst
  input path +17.2 ps), before the second pass's sizing, and before the
  second pass 146 hold pins in `shift` stood under the margin, 145 of them
  on input paths. The final
  layout of this code is not built, so its flat timing is not known
  (runs/leaf_pass_build.rst). The slice views leave out the derates inside
  the slice (27.6 ps on the worst link path against P4's 10 ps goal); the
  route ECO keeps 30 ps more margin at slice pins in their place, and every
  link path passes flat.
- The clock report's whole-register spread is 79.4 ps at the top and 66.2 ps
  in the slice on the signed-off layouts of e1b34d7, against 48 ps. The
  top's leaves are lined up to the latest leaf on the placement estimate by
  the tree step; the route ECO on this code lines them up near their mean on
  the extracted layout in its first two passes. After the first pass the
  top's registers spread over 54.6 ps (617.8 to 672.5 ps), 44.3 ps
  without the one pin of `gen_slice[3].u_iso_enable`, which that pass's
  slew repair put behind a leaf buffer of its own; the second pass's leaf
  step moved neither extreme leaf, and the final layout is not built
  (runs/leaf_pass_build.rst). The slice's tree builder balances each clock
  gate's branch on its own: the 144 gates' groups differ by as much as the
  whole spread, and routing widens some groups from inside (up to 37.8 ps).
  A balance of the gates' groups on the routed slice (`LEAF_BALANCE_GROUP` =
  gate, flow/slice/trial_gate.mk) takes 299 buffers to a spread of 49.4 ps
  by the flow's late arrivals, with the new nets estimated; its routing was
  not ended. The slice's flow has no balance on, so the slice is the
  signed-off one (runs/leaf_pass_build.rst).
- The route ECO stage's last measure opens each corner and mode as sign-off
  does, with `scan_in` bounded as a static input in the functional modes
  (doc/constraints.rst), so that it prints no miss of the flow's own tighter
  `scan_in` budget. It has not yet run at the end of a whole stage; in a run
  of its own on the first pass's input of the leaf pass build it read setup
  -48.6 ps at SS in `func`, as that pass's analysis did
  (runs/leaf_pass_build.rst).
- `make signoff` fails at its `reports` step, on flat timing and the clock
  report, so the RTL is not frozen again and release 1.0 is not made.
- The block has 148,945 cells at synthesis (4 x 32,522 + 18,857, the
  flows' reports; sign-off counts 134,097 over both levels), above the
  customer's 110,000; `PREFIX_ENTRIES` = 20 is the lowest accepted value.
- Mutants 0, 8, 19 and 25 of the top's draw, and 18 and 102 of the
  slice's, survive, each without an effect at the ports found
  (runs/mutants.rst); none of them is proved.
- The bench's case for the register port's decision under a core reset
  (`core_reset_at_acknowledge` in `test=reset_single`) passes on the RTL
  before its mend as well: an RTL simulation resolves the reset at a clock
  edge to one value, so that defect is held by the structure of the
  crossing (sign-off's crossings check, 14 of 14) and not by the bench.

## RTL freeze

Revision 1's RTL was frozen at commit cc09ea8. Revision 2 changes it for the
reasons above, from commit 66d6fec to 333ae09, and was frozen again at
commit 6dad04d, the commit of its full pass, with the die of 399.6 x 249.75
um and the slice outline of 156.222 x 98.28 um stated in the specification.

The closure changes the RTL after that freeze only for its findings: P1
(commits d922190 to c76a2dc: the registered merge grant, the registered
source flags, the isolation copies and the dispatcher's count choices), P3
(the element buffer's select copies, runs/slice_closure.rst) and P10
(0f8fdf9: assertions that synthesis removes, and 672c659: the same
assertions armed once a reset has acted, since the gate-level runs start
the top's registers at random values), and once so that Icarus compiles
the merge (27610cc, no change of function). It changed again at 4226322
for five defects of the top (runs/rtl_mends_build.rst). It changed
once more at 7ea250e for the dispatcher's BIST close
(runs/bist_close_build.rst). The RTL is not frozen again until the
closure's full pass; the outlines stay as stated.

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
if any step failed. On this code it fails at the `reports` step (Open,
above). A rebuild that changes a committed view or the bump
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
| `make power-table` | power of both levels at TT on the peak and typical workloads and of the block in `func_off`, with the annotated share and the sign-off runs' static drop (runs/power_table.rst) |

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
