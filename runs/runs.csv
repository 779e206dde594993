run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
base-svt,acl_slice,synth,,,,,,2232.0,LVT RVT SLVT: SLVT 33.7% of cells (slice_vt.rst)
base,acl_slice,detail_place,-73.6,-79416.6,2.7,52.5,,,every miss from the rst_n port (slice_reset_register.rst)
rstfix,acl_slice,detail_place,47.4,0.0,7.3,,,,rst_n registered in the slice
base-2,acl_slice,detail_place,47.4,0.0,7.3,44.9,,2278.9,current RTL; worst path is the table read to rsp_data
base,kantele_acl,detail_place,-229.6,-144486.4,5.6,3126.8,,,dispatcher and element buffer loops (top_placement.rst)
base-2,kantele_acl,detail_place,-268.5,-164881.9,9.0,3088.2,,6542.2,slice views of base-2; same loops
base-3,kantele_acl,detail_place,-287.6,-148630.2,5.7,3089.9,,6541.4,strip rows north of u_slice0 cut; IR estimate (ir_estimate.rst)
ci,acl_slice,cts,,,,,,,flow/post_cts.tcl: 2 setup endpoints repaired, 296 hold buffers, legal
timing1,kantele_acl,detail_place,-210.6,-38487.8,19.3,2898.8,,,beat decoded in the ingress; registered pair order; buffer head lanes registered (top_dispatch_timing.rst)
timing2,kantele_acl,detail_place,-249.6,-98924.7,19.4,2945.3,,,room flags registered in the buffers; wires both ways remain
timing3,kantele_acl,detail_place,-71.2,-13821.0,19.0,2955.2,,,room counted in the dispatcher; bank_first registered
timing4,kantele_acl,detail_place,-81.2,-10524.8,19.1,2749.6,,,pop made in the buffer; worst from power state and slice ready
timing5,kantele_acl,detail_place,-73.3,-4220.9,19.2,2901.8,,,buffer counts from the dispatcher; classify mode registered
timing6,kantele_acl,detail_place,-46.2,-2695.9,16.5,2974.6,,,open slice one-hot; table request from pending flags
base,acl_slice,global_route,7.3,0.0,,0,,,stock tree; 296 hold buffers; no overflow (first_clock_tree.rst)
timing6,kantele_acl,cts,-10191.4,-6735398.0,,,,,stopped in the repair after the tree; misses at the slice clock gate enables (first_clock_tree.rst)
base-r1,acl_slice,signoff,,,-7.1,0,0,,first routed slice; hold margin 0.01 ps; scan enable unbuffered (slice_signoff.rst)
base-r3,acl_slice,signoff,,,,0,0,,scan enable tree in 16 um tiles; enable slew 0.85 ns (slice_signoff.rst)
base-r4,acl_slice,signoff,-2.8,-5.6,,0,0,,8 um tiles; IR 0.84% VDD 0.54% VSS (slice_signoff.rst)
base-r6,acl_slice,signoff,-6.0,-6.0,4.3,0,0,2448.3,M5 straps 2.7 um; IR 0.32%; mutants 24 of 30 (slice_signoff.rst)
timing6-dbg,kantele_acl,cts,-10367.9,,,,,,tree on placed slice views: 2401 delay buffers (top_clock_tree.rst)
base-v3,kantele_acl,cts,-133.4,-2512.0,-172.9,,,,ICGx4 and M5 clock RC; 11635 hold buffers then RSZ-0060 budget (top_clock_tree.rst)
base-v6,kantele_acl,global_route,,,15.0,,,,chains by clock branch; 4920 hold buffers; global route did not converge in 40 min
spread,kantele_acl,global_route,,,,,,,placement density 0.42; global route did not converge with the bloated slice abstract (top_routing.rst)
swaptest,kantele_acl,global_route,,,,12704,,,open slice abstract of run 4; overflow moved to the keep-out corner (top_routing.rst)
base-r7,acl_slice,signoff,-10.6,-39.1,-2.0,0,0,2449.3,M5 straps 1.8 um; IR 0.29%; 25.8 mW; verdict OPEN (slice_signoff.rst)
base-final,kantele_acl,detail_route,,,,25411,31934,,open abstract of slice run 7 swapped in after the tree; clock NDR cleared; detailed route stopped in its first iteration at 40% (top_routing.rst)
hardpocket,kantele_acl,detail_place,,,,,,,hard placement blockage over the south pocket; DPL-0036 on 8 wire buffers of the repair left inside it (top_routing.rst)
pocket,kantele_acl,global_route,-206.3,-8748.3,15.0,14526,,,soft blockage over the south pocket; 6176 hold buffers; overflow moved into the east column's slices (top_routing.rst)
r8a,acl_slice,global_route,,,,4160,,,signals on M2 to M5 only; setup margin 40 ps and hold margin 25 ps; 2891 hold buffers; global route overflowed (top_routing.rst)
base-s8,kantele_acl,global_route,-210.4,-7764.1,15.0,,,,south pocket free; slice run 8 with M6 corridors; 5789 hold buffers; 7167 congestion markers at the fifth iteration; stopped (top_routing.rst)
chan,kantele_acl,global_route,-343.5,-20157.4,15.0,8984,,,south pocket and east channel free; slice run 8; 4770 hold buffers; overflow at the keep-out corner from slice 3's element buffer (top_routing.rst)
r9,acl_slice,global_route,,,,0,,,corridors 3.2 um and slew margin 20%; global route clean (top_routing.rst)
r9-signoff,acl_slice,signoff,-117.6,,,0,,,corridors 3.2 um and slew margin 20%: setup -117.6 ps and 9 slew misses; run 8 kept (slice_signoff.rst)
chan-final,kantele_acl,signoff,-365.2,-28300.0,-748.2,8984,8689,7735.1,first whole top sign-off: FAIL in gatesim structure routing ir drc lvs slack clocks electrical (top_signoff.rst)
t2,kantele_acl,cts,-327.8,-18868.4,-60.6,,,,scan-enable tree of 8/32/96/192 um tiles and a scan_mode tree; functional hold margin 35 ps: repair ended 60.6 ps short of the margin on 14642 endpoints; stopped in global route (top_shift_hold.rst)
t3,kantele_acl,cts,-327.8,-18868.4,15.0,,,,t2's placement with hold margin 15: 4976 hold buffers; shift hold repair unguarded; stopped in global route (top_shift_hold.rst)
sh,kantele_acl,cts,-402.6,-33117.6,,,,,chan's tree with the shift hold repair (150 ps guard): shift hold -659.7 to +17.0 ps; functional setup -350.9 to -402.6 ps on a tck to core_clk crossing (top_shift_hold.rst)
t4,kantele_acl,cts,-414.3,-27906.7,,,,,t3's tree with the shift hold repair (700 ps guard): shift hold -393.0 ps; functional setup -357.6 to -414.3 ps; stopped (top_shift_hold.rst)
t5,kantele_acl,cts,-327.8,-18868.4,15.0,,,,t3's placement with clock delay lines (tck_regs 30 and cfg_clock 23 buffers) and the shift hold repair (700 ps guard): shift hold -184.7 to +1.1 ps with 2166 cells; functional setup -357.6 ps before and after it (top_shift_hold.rst)
make-signoff,both,signoff,-365.2,-28300.0,-748.2,8984,8689,7735.1,make signoff from a clean checkout at c60fc38 in 203 min: same layouts as slice run 8 and top run chan; slice OPEN (slew); top OPEN with every failed item pending; reports fail (top_signoff.rst)
t6,kantele_acl,cts,-326.0,-19196.8,15.0,,,,t5's flow with BUFx6f leaves and BUFx16f and BUFx24 upper levels and root in the scan trees: slew violators after the tree 180 to 59; shift hold -182.0 to -2.5 ps after the repair (top_shift_hold.rst)
t5-final,kantele_acl,signoff,-353.3,-35520.0,-32.3,9459,8486,,run t5 routed (flow of 62f8785) with signoff --only slack clocks electrical: func hold +3.3 ps SS and -10.9 ps FF; shift hold -32.3 ps SS (was -748.2); clock skew 204.7 ps; tck port skew passes; 557 slew pins at SS (top_shift_hold.rst)
rev2,acl_slice,global_route,-232.0,-459247.0,,2624,,,revision 2 slice with the element buffer in a 24 um band at the west edge and M6 corridors; GRT-0116 (slice_routing.rst)
rev2b,acl_slice,global_route,-433.1,-521668.0,,40904,,,buffer band widened by 30 um north of the SRAM row (slice_routing.rst)
v1,acl_slice,global_route,-12.8,-103.4,,131,,,element buffer placed freely and no M6 corridors at the platform's 25% derate (slice_routing.rst)
v5,acl_slice,global_route,-20.7,,,0,,,as v1 with every input pin on the west edge and global route derated by 20%; the flow of d5e9596 (slice_routing.rst)
first,kantele_acl,place,-1001.6,-410000.0,,,,,revision 2 top with a region for each unit at 66d6fec: one-cycle paths across the die (top_regions.rst)
flop3,kantele_acl,place,-299.9,-29400.0,,,,,every crossing between regions flop to flop at 590351e; worst paths inside the east band (top_regions.rst)
tv2,kantele_acl,cts,-373.6,-38256.7,-2670.9,,,,on slice views from placement (core_clk pin 1318 fF): 2025 delay buffers and the hold repair stopped (top_regions.rst)
tv3,kantele_acl,cts,-80.5,-303331.8,-52.0,,,,on views of slice trial v5 after its clock tree: 175 delay buffers; shift hold repair started at -457.9 ps and did not end before the stop (top_regions.rst)
tv4,kantele_acl,global_route,-98.5,-4888.3,15.0,0,,,as tv3 with the SRAM clock pins hung on the register tree after the tree: setup -62.0 ps after the tree's repair (tv3 -80.5) and 3448 hold buffers; worst at scan_in to the slices (top_regions.rst)
pass2,acl_slice,global_route,2.8,0.0,-8.4,0,,,full pass of revision 2 at 8b2488b; figures on the stage's own route guides (slice_routing.rst)
pass2,acl_slice,detail_route,-158.4,-9984.8,-14.5,0,0,,detailed route converged in 11 iterations (53248 to 0) in 52 min on 10 threads; 515 slew pins after extraction; the repair round could not route (DRT-1231) and was dropped (revision2_pass.rst)
tv6,kantele_acl,cts,-166.6,-28734.3,-147.6,,,,register tree step on the first pass build's placement: hold repair stopped at the gated ingress registers; global route stopped at pin access on the old abstract (revision2_pass.rst)
pass2,kantele_acl,cts,-183.1,-31013.0,-117.5,,,,third build of the pass at aad949b with the register tree step: hold repair stopped after 13 buffers (revision2_pass.rst)
pass2,kantele_acl,global_route,-637.5,-334384.1,,0,,,at c6c1b8e with a 20% derate (12 overflowed edges at 25%); figures of the setup repair's table (revision2_pass.rst)
tv7,kantele_acl,cts,-164.2,-15144.2,,,,,slice clock gates delayed by 8 buffers in place of the register tree step; stopped in the setup repair (revision2_pass.rst)
pass2,kantele_acl,cts,-164.3,-8147.5,-33.5,,,,seventh build at aacc2e0: each slice clock gate delayed by 8 buffers; worst at slice 1 clock gate enable; 7784 hold buffers (revision2_pass.rst)
pass2-b7,kantele_acl,global_route,-423.9,-223317.8,-555.9,0,,,seventh build resumed at 342d62b with the shift lines; stopped in global route's hold repair (revision2_pass.rst)
pass2-b11,kantele_acl,place,-254.2,-21527.0,,,,,eighth build's placement at fe42d1f: clock gates beside the slices' clock pins; make top-timing (revision2_pass.rst)
pass2-b11,kantele_acl,cts,-82.7,-2308.7,-72.1,,,,eleventh build at bb14075; core clock mux cloned and moved inside the tree step (revision2_pass.rst)
pass2-b11,kantele_acl,global_route,-1618.5,-1478713.4,,0,,,setup-only repair at 91259ba; figures of the repair's table (revision2_pass.rst)
pass2-b11,kantele_acl,route,-1012.4,-787169.4,-737.8,,3,,extracted after 64 detailed route iterations; no repair round (revision2_pass.rst)
pass2-b11,kantele_acl,signoff,-999.0,-770200,-860.0,,3,,signoff run --record at 91259ba; setup and hold at SS; IR VDD 4.39% VSS 2.84%; drc not ended when recorded (revision2_pass.rst)
pass2-b12,kantele_acl,cts,-65.9,-1374.9,-92.1,,,,twelfth build at 368be55; buffer on each clock mux's tck input, no clone (revision2_pass.rst)
pass2-b12,kantele_acl,global_route,-77.8,-7514.5,-105.3,0,,,setup and hold repair at 694a399; 15.97% used (revision2_pass.rst)
pass2-b12,kantele_acl,route,-131.3,-10431.8,-103.4,,3,,extracted after 64 detailed route iterations; no repair round (01b6a9a; the round tried left 341 violations) (revision2_pass.rst)
pass2-b12,kantele_acl,signoff,-131.3,-12740,-103.4,,3,,signoff run --record at 01b6a9a; setup at SS; hold at FF (-22.1 ps at SS); IR VDD 2.76% VSS 3.40%; drc passed on 200 windows (revision2_pass.rst)
full-6dad04d,acl_slice,place,-20.8,-20.8,,,,,make signoff at 6dad04d from a clean checkout; make slice-timing on its placement; shift +4553.5 (revision2_pass.rst)
full-6dad04d,acl_slice,global_route,-81.2,,,0,,,50.04% used; flow report after the repair (revision2_pass.rst)
full-6dad04d,acl_slice,route,-115.9,-8689.2,-0.03,,0,,13 detailed route iterations on 12 threads (50654 after the first); extracted; no repair round (revision2_pass.rst)
full-6dad04d,acl_slice,signoff,-115.9,-8689,-5.6,,0,,signoff run --record: FAIL on three stale pending rows; slack and electrical open; 339 slew pins (revision2_pass.rst)
full-6dad04d,kantele_acl,place,-325.4,-29979.8,,,,,make top-timing on its placement; func_off -325.4 (TNS -26968.9); shift +1334.8 (revision2_pass.rst)
full-6dad04d,kantele_acl,cts,-115.3,-4494.0,-97.7,,,,after the tree's repairs; shift hold -207.5 after 3492 cells (revision2_pass.rst)
full-6dad04d,kantele_acl,global_route,-86.0,-9419.5,-63.9,0,,,setup and hold repair; 16.26% used (revision2_pass.rst)
full-6dad04d,kantele_acl,route,-129.9,-9616.6,-71.1,,0,,5 detailed route iterations on 12 threads (6697 after the first); extracted; no repair round (revision2_pass.rst)
full-6dad04d,kantele_acl,signoff,-129.9,-8558,-71.1,,0,,signoff run --record: FAIL (20 passed); setup at SS; hold at FF (-13.9 at SS); IR VDD 2.71% VSS 3.39%; drc passed on 200 windows (revision2_pass.rst)
p1-restructure,kantele_acl,detail_place,-111.0,-229.0,,,,,merge grant registered beside the reorder buffer; registered source flags; per-slice isolation copies; func_off -33.8 ps (revision2_closure.rst)
p1-isobox,kantele_acl,detail_place,-46.9,-314.8,,,,,isolation copy and its consumed and ready clamps in a box between the pins; func_off -46.9 ps (revision2_closure.rst)
lead12,kantele_acl,global_route,-1088.0,,-938.8,0,,,integrated main at 272a054 with the new grid; hold stuck in global route's repair on a long register tree leaf net; stopped (revision2_closure.rst)
p3-select,acl_slice,detail_route,42.3,0.0,15.0,0,0,,select register copies per bank and bit group with placement boxes; setup and hold from global route's repair; detailed route 43066 to 0 in 8 iterations (slice_closure.rst)
p3-signoff,acl_slice,signoff,12.2,0.0,11.1,0,0,7309.1,signoff run --record at 672c659: PASS (29 passed); global route repair at 35% inside the electrical limits and a 65 ps setup margin (fdbba2e); IR VDD 0.19% VSS 0.15% (slice_closure.rst)
s11a,kantele_acl,global_route,-303.6,-861.0,36.0,0,,,first top on the closed slice's views; unbuffering removed two slice pin buffers; scan_in[22] into u_slice2 at 1065 ps of slew (closure_build.rst)
s11b,kantele_acl,detail_route,-48.1,-79.9,15.0,0,67,,planned buffers kept (SKIP_BUFFER_REMOVAL); detailed route stalled at 58 to 67 violations, 54 of them rectangle-only on the double-width trunk; stopped (closure_build.rst)
ndr,kantele_acl,signoff,-66.1,-724.1,-2.3,0,0,,signoff run --record at a156ce7: FAIL (25 passed); trunk rule at twice the spacing; detailed route 0 in 7 iterations; IR VDD 1.36% VSS 1.62% VDD_SLICE 1.24%; port skew 42.9 ps; 39 slew pins; shift hold -20.4 ps (closure_build.rst)
rr-ndr,kantele_acl,route_repair,-80.8,-368.6,8.3,,0,,one repair round on build ndr: 221 cells added and 140 resized; worst slew 1137 ps on the command data; not kept (route_eco.rst)
eco1,kantele_acl,route_eco,-139.7,,4.7,,0,,route ECO with channel ways and repeaters up to 170 um apart: scan inputs of u_slice0 miss (route_eco.rst)
eco2,kantele_acl,route_eco,-112.7,,4.9,,0,,route ECO with L ways over the slices: the router took the channels and the command data reached 1116 ps of slew (route_eco.rst)
eco3,kantele_acl,signoff,-127.9,-446.1,2.7,0,0,4778.6,signoff run --record at 9741aa1: FAIL (27 passed); hold met in every mode and corner; 1 slew pin; clock slew met; func_off -21.4 ps; flat -172.2 ps (route_eco.rst)
eco4,kantele_acl,signoff,9.2,0,5.0,0,0,4782.9,signoff run --record at 3a2ee96: SIGNOFF PASS (31 passed); route ECO second pass sized 18 gates and buffered the last slew pin; scan_in bounded as a static input in sign-off's functional modes; func_off +9.2 ps; no slew pin over (route_eco.rst)
eco5,kantele_acl,signoff,10.4,0,4.8,0,0,4783.3,signoff run --record at 8214744: SIGNOFF PASS (31 passed); second pass with 30 ps more margin at slice pins sized 27 gates; flat -8.6 ps on ingress inputs (reference register moved by the slices' registers); every link path passes flat (route_eco.rst)
mends,kantele_acl,route_eco,11.0,,5.3,0,0,,RTL of 4226322; three route ECO passes in the stage's sign-off view; not signed off (rtl_mends_build.rst)
bistclose,kantele_acl,signoff,13.0,0,3.7,0,0,4756.0,signoff run --record at e1b34d7 on the rebuild: SIGNOFF PASS (31 passed); first build's run at 00f1980 failed levels only (bist_close_build.rst)
bistclose,kantele_acl,signoff,13.0,0,3.7,0,0,4756.0,signoff run --record at 14a7a8e on the same layouts after a comment-only RTL change: SIGNOFF PASS (31 passed) after the slice's SIGNOFF PASS (29 passed); same figures (bist_close_build.rst)
lvl,acl_slice,cts,,,,,,,tree builder with -balance_levels and BUFx12 tree buffers on the placement of 708f310: registers 262.2 to 358.6 ps (96.5 ps) on the M5 estimate against 40.8 ps; not kept (report_misses.rst)
lb,acl_slice,cts,,,,,,,leaf balance after the tree (625 BUFx4f in two rounds): registers 299.7 to 335.4 ps (35.8 ps) on the M5 estimate; not routed (report_misses.rst)
whatif,kantele_acl,route,-66.7,-591.0,35.2,,,,routed top before the route ECO at 708f310 with ideal leaf moves: to the latest leaf -88.9 ps (TNS -754.9 ps) on the beat link; to 640 ps -46.9 ps (TNS -184.3 ps) (report_misses.rst)
eco-lb1,kantele_acl,route_eco,-46.1,,-3.0,,0,,route ECO pass 1 with the leaf balance (182 BUFx12 added and 90 taken out toward the sinks' mean) and a 20 ps input margin on the routed top of the rebuild at 708f310: setup at SS before the pass's edits; 37 hold pins in shift (422 without); routed registers 618.2 to 673.6 ps (55.3 ps) at SS against 79.4 ps (leaf_balance_trials.rst)
eco-lb2,kantele_acl,route_eco,-13.1,,0.3,,,,second pass's analysis after its own leaf step (91 added and 40 taken out) on the first pass's routed layout; 25 hold buffers and 17 gates sized; routing stopped for want of time (leaf_balance_trials.rst)
clk,acl_slice,route_repair,0.2,0.0,9.6,0,,,leaf balance after the tree (625 BUFx4f) lost in routing (leaf means 347.1 to 412.3 ps routed); repair round's balance 2419 BUFx4f to 403.8 to 423.7 ps; its routing stopped at 58187 violations in the first iteration (leaf_balance_trials.rst)
lp-eco1,kantele_acl,route_eco,-48.6,-257.4,-3.4,,0,,leaf pass build at ad1dd95: route ECO pass 1 after its leaf step (146 BUFx12 added and 87 taken out toward 677.6 ps); 29 hold buffers; routed to 0 violations; routed registers 617.8 to 672.5 ps (54.6 ps) at SS; flat setup -28.6 ps (19 endpoints) on the beat link before pass 2 (leaf_pass_build.rst)
lp-eco2,kantele_acl,route_eco,-16.7,,-3.9,,,,pass 2 analysis after its leaf step (32 added and 7 taken out); 146 hold pins in shift; 21 gates sized and 146 hold buffers; routing not ended in the build (leaf_pass_build.rst)
lp-gate,acl_slice,route_repair,12.2,0.0,11.1,,,,slice rebuilt as signed off (views equal the committed ones); routed balance of the 144 clock gates' groups toward the latest: 299 BUFx4f; sinks 332.4 to 405.3 ps before and 356.9 to 406.3 ps after on the flow's late arrivals with the new nets estimated; its route not ended (leaf_pass_build.rst)
