run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-synth-abc-speed,2026-12-23,synth,0.027,0.000,,,,34907,"-noabc with ABC's speed script; 206,156 cells; ideal wires, slow corner"
flow-synth-abc-area,2026-12-23,synth,0.083,0.000,,,,34862,"-noabc with ABC_AREA=1; 212,090 cells, 15.2% SLVT; chosen"
flow-synth-abc-inner,2026-12-23,synth,-0.014,-0.015,,,,34511,"Yosys's own ABC pass left in; 201,893 cells"
flow-sdc-test-ports,2026-12-23,synth,-2.967,-29.427,,,,34907,"test_mode with an APB budget fell under the APB-to-core bound; fixed in the SDC"
flow-ir-grid-kit,2026-12-23,floorplan,,,,,,,"kit pitches on M5 M6 M7, 1.6 um M8 M9: drop 1.53% VDD, 0.92% VSS"
flow-ir-grid-dense,2026-12-23,floorplan,,,,,,,"M5 2.16, M6 2.7, M7 5.4, 2.0 um M8 M9: drop 0.93% VDD, 0.58% VSS"
flow-ir-grid-chosen,2026-12-23,floorplan,,,,,,,"M5 2.16, M6 2.7, M7 10.8, 2.0 um M8 M9: drop 1.07% VDD, 0.65% VSS; chosen"
flow-gpl-timing,2026-12-23,global_place,-0.595,-901.960,,,,38298,"timing-driven, 3,222 s; session failed after placement, database not written"
flow-ci-first,2026-12-23,global_place,,,,,,34756,"make ci-flow on a clean copy, 12 min 49 s; early PASS; keepouts, supply and scan chains failed"
flow-ir-floorplan,2026-12-23,floorplan,,,,,,34756,"chosen grid on the 372.600 x 249.480 outline: 55.9 mW logic, 36 mW memories; drop 1.04% VDD, 0.65% VSS"
flow-place-first,2026-12-23,global_place,-0.741,-1158.268,,,,37925,"timing-driven, 3,452 s"
flow-place-first,2026-12-23,repair,-0.280,-645.658,,,,38038,"repair_design and 200 passes of repair_timing -setup, 1,057 s"
flow-place-first,2026-12-23,detail_place,-0.277,-624.972,-0.005,,,38038,"slow corner, placement parasitics, ideal clocks; 6,431 failing endpoints, 4,293 in the polar lanes"
signoff-bench9,2026-12-23,bench,,,,,,,"ten bench runs pass; polar1024_cycles 4,052, rm_cycles 44 from DECODE_CYCLES; 5,996 and 54 at the ports"
signoff-function,2026-12-23,function,,,,,,,"make ci on a clean clone of df5d780: lock, design, bench, coverage (99.8% lines, 99.1% branches) pass; mutants 25 of 30 and 18 of 20, open"
scan-shift-swap,2026-12-24,scan_stitch,,,,,,,"scripts/scan_shift.sh on 3_2_scan_stitch.odb of 70eb52f: 16 chains, 18,287 flops, PASS; built in 245 s on 4 threads"
scan-shift-swap,2026-12-24,scan_stitch,,,,,,,"same netlist with the SI pins of flop 600 of chains 3 and 4 swapped: FAIL on chains 3 and 4, no header found"
scan-shift-swap,2026-12-24,place,,,,,,,"scripts/scan_shift.sh on 3_place.odb of 70eb52f: 16 chains, 18,287 flops, PASS; built in 317 s on 2 threads"
clock-tree-stock,2026-12-24,place,,,,,,,"scripts/checks/clock_tree.tcl on 3_place.odb of 70eb52f: FAIL, clk and apb_pclk drive clock pins themselves"
clock-tree-stock,2026-12-24,cts,,,,,,,"tool's tree with default balancing on a copy of 3_place.odb: FAIL, insertion 527 ps, three macros off by 55 to 63 ps"
clock-tree-stock,2026-12-24,cts,,,,,,,"same tree less its 56 delay buffers: FAIL, insertion 344 ps, all 11 macro clock pins 92 to 153 ps early"
clock-tree-stock,2026-12-24,cts,,,,,,,"then 4 to 7 buffers ahead of each macro clock pin: PASS, insertion 344 ps, skew 184 ps, macros within 24 ps"
scan-shift-swap,2026-12-24,cts,,,,,,,"scripts/scan_shift.sh on the scratch tree 3 of clock-tree-stock: 16 chains, PASS; built in 296 s on 4 threads"
mutants-sort-compare,2026-12-24,function,,,,,,,"make function on 9b9b89d: bench, coverage (99.875% lines, 99.059% branches) pass; mutants 25 of 30 and 19 of 20, open; runs 48 s together"
mutants-sort-compare,2026-12-24,function,,,,,,,"make function on 13db0e9 (documents only since 9b9b89d): same figures; runs 58 s together on a busier machine"
flow-grt-congestion,2026-12-24,global_route,,,,898280,,,"global route alone on the CI placement of 4506cab at the kit's 0.25 adjustment: 80% of M2 to M7 used, M3 96%, 3.9 m of wire"
flow-grt-congestion,2026-12-24,global_route,,,,598765,,,"same at 0.10: M3 81%"
flow-grt-congestion,2026-12-24,global_route,,,,413408,,,"same at 0.00: M3 72%"
gatesim-apb-reset,2026-12-24,function,,,,,,,"gatesim on the synthesized netlist of 4506cab: FAIL, every run reads LLR_SHIFT 0x0c12 for 0x080a from random starts; fixed in apb_regs"
flow-ir-floorplan,2026-12-24,floorplan,,,,,,31255,"make bumps on the frozen L (353.160 x 236.520 um): 51.6 mW logic, 36 mW memories; drop 0.89% VDD, 0.67% VSS; 92 VDD and 72 VSS bump points"
gatesim-apb-reset,2026-12-24,function,,,,,,,"gatesim on the synthesized netlist of acbba29: all ten runs pass from random starts and all ones; the final netlist item fails, no routed database"
flow-place-frozen,2026-12-24,global_place,,,,,,,"FLOW_GPL=timing on acbba29: first timing round ran 54 min without ending; stopped"
flow-place-frozen,2026-12-24,repair,-1.014,-1320.501,,,,35212,"make FLOW_GPL=routability place on a clean clone of 835f262: repair_design and 200 passes of repair_timing, 2,218 s; 10,846 endpoints fail"
flow-place-frozen,2026-12-24,detail_place,-1.007,-1294.490,-0.011,,,35212,"slow corner, placement parasitics, ideal clocks; polar 5,250, inverse DFT 1,765, combiner 1,092 failing endpoints"
ci-5c6a785,2026-12-24,function,,,,,,,"make ci on a clean clone of 5c6a785, tests to mutants: bench pass (55 s), coverage 99.875% and 99.059%, mutants 25 of 30 and 19 of 20 (open); 27 min"
ci-flow-835f262,2026-12-24,scan_stitch,,,,,,31142,"make ci-flow on a clean clone of 835f262: early PASS, every flow check PASS (utilization 51.80%, SLVT 11.4%); 54 min on a loaded machine"
flow-cts-first,2026-12-24,cts,-1.043,-2555.982,-0.149,,,,"flow/cts.tcl on flow-place-frozen: 24 gate clones, tree built; hold repair on 9,965 endpoints stopped after 20 min; figures from the tree without repair"
flow-cts-first,2026-12-24,cts,,,,,,,"scripts/checks/clock_tree.tcl: FAIL, core_clk insertion 554 ps, skew 275 ps; apb_clk 269 ps, 64 ps; port registers within 28.4 ps; macros within 97.2 ps"
flow-cts-first,2026-12-24,cts,,,,,,,"make scan-shift on the tree: FAIL, Verilator does not build, 842 scan_en tree buffers share their net's name; fixed in the stitch"
flow-cts-first,2026-12-24,scan_stitch,,,,,,,"stitch of commit 2e8a4cd on the same global placement, then make scan-shift: PASS, 16 chains, 18,981 flops, built in 496 s"
ci-flow-2e8a4cd,2026-12-24,scan_stitch,,,,,,31142,"stitch of 2e8a4cd on the global placement of ci-flow-835f262, then make flow-checks and signoff run --early: every check PASS, early PASS"
flow-place-buffers,2026-12-24,global_place,,,,,,,"FLOW_GPL=timing with SE open on the floorplan of 835f262: first timing round over 60 min in Rebuffer::fullyRebuffer; stopped"
flow-place-buffers,2026-12-24,cts,,,,,,,"clock_tree_synthesis -balance_levels on flow-place-frozen: same tree (261 delay buffers); hold at the fast corner fails on 7,387 endpoints, 6,339 of them SI"
flow-place-buffers,2026-12-24,repair,-0.255,-399.392,,,,33527,"remove_buffers before global placement on the floorplan of 835f262 (14,136 ABC buffers): repair_design -799 ps, repair_timing 3,841 s"
flow-place-buffers,2026-12-24,detail_place,-0.265,-393.657,,,,33527,"same run after detailed placement; early PASS (partial), every CI flow check PASS, SLVT 6.4%"
flow-grt-first,2026-12-24,cts,-1.033,,-0.080,,,37682,"make cts on flow-place-frozen (scan_en tree renamed), FLOW_LATE_REPAIR=0: 859 hold buffers, RSZ-0064, 1,873 s"
flow-grt-first,2026-12-24,global_route,,,,,,,"first global route at 0.10 with five rounds: no overflow figure after 3 h 45 min; stopped"
bench-base,2026-12-24,bench,,,,,,,"signoff run --only bench -j 6 on 8810aef: ten runs pass, 1,062 us simulated, 55 s together"
bench-base2,2026-12-24,bench,,,,,,,"same on a copy of 8810aef on a loaded machine: 67 s together"
bench-final,2026-12-24,bench,,,,,,,"signoff run --only bench -j 6 on 6738118 (jobs checked by another run left out): ten runs pass, 962 us simulated, 53 s together"
bench-final2,2026-12-24,bench,,,,,,,"same on 6738118 on a loaded machine: 54 s together; bench-base3 on 8810aef right after it: 62 s"
signoff-cov,2026-12-24,function,,,,,,,"signoff run --only lock,design,bench,coverage -j 6 on 6738118: all pass, lines 99.876%, branches 99.061%, runs 54 s together"
signoff-mut-a,2026-12-24,function,,,,,,,"signoff run --only mutants -j 6 on 6738118: 25 of 30 and 19 of 20, same six survivors, open; 23 min"
flow-pass2,2026-12-24,synth,,,,,,30924,"make place on a clean clone of 8810aef (8 threads): 160,086 cells after synthesis"
flow-pass2,2026-12-24,repair,-0.312,-740.462,,,,33611,"remove_buffers (14,066), repair_design 7,232 buffers, repair_timing 3,633 s from -840 ps"
flow-pass2,2026-12-24,detail_place,-0.312,-533.759,,,,33611,"same placement read with the flow-only bound on the test controls of bfb0e1f"
exp-rb-tree,2026-12-24,cts,-0.697,-1329.186,-0.071,,,35503,"tree stage of 8810aef on the flow-place-buffers placement, FLOW_LATE_REPAIR=0: 17,079 hold buffers, RSZ-0064, 2,206 s"
exp-rb-tree,2026-12-24,cts,-0.471,-670.332,-0.142,,,34264,"tree only, with clone repair, no non-default rule and the test-control bound; scan order gives 2,317 hold misses (was 5,657)"
exp-rb-tree,2026-12-24,cts,-1.414,-1572.798,-0.141,,,34477,"probe: clones of at most 64 sinks (190 clones, 446 delay buffers); not kept"
exp-rb-tree,2026-12-24,global_route,-0.687,-1435.616,,,,,"global route at 0.10 with five rounds on the tree of 8810aef: overflow left beside the partial-sum memories (x 280-320 um, y 60-120 um)"
flow-pass2,2026-12-24,cts,-0.504,-970.730,-0.005,,,34985,"tree stage of 29f0a3e with FLOW_LATE_REPAIR=0 (the run with setup repair was stopped after 80 minutes in its first pass): 25 clones, 227 delay buffers, scan order, 8,601 hold buffers, 1,462 s"
flow-pass2,2026-12-24,global_route,-0.569,-1308.074,-0.182,10442,,34985,"global_route.tcl of cf0ec39 with FLOW_GRT_REPAIR=0, 12 threads, 1,239 s; five rounds at 0.10; overflow beside the partial-sum memories"
ci-flow-71be407,2026-12-24,scan_stitch,,,,,,,"make ci-flow on a clean clone of 71be407 with 3 threads beside detailed routing: early PASS (partial), every flow check PASS, SLVT 5.2%, utilization 51.89%"
flow-pass2,2026-12-24,detail_route,,,,,153076,,"detailed_route.tcl of 07938ac, 12 threads, FLOW_ROUTE_ITERATIONS=1: 153,076 violations after round 0 (48.5 min, 25 GB); stopped in round 1, no database written"
flow-cts-gates,2026-12-25,cts,-0.491,-820.473,,,,,"tree stage of ea6ca68 stopped after the tree, on the placement of flow-pass2: 255 gate clones, 438 delay buffers; clock tree check 480 ps insertion and 165 ps skew, against 570 and 260 on flow-pass2"
rtl-polar-paths,2026-12-25,bench,,,,,,,"polar decoder timing changes c0bd14c: every bench run passes, polar1024_cycles 4,089, rm_cycles 45; unit slack only, no placement"
rtl-front-paths,2026-12-25,bench,,,,,,,"front-end timing changes 4ca6a8b: every bench run passes, polar1024_cycles 4,088, rm_cycles 45; unit slack only, no placement"
rtl-timing-merge,2026-12-25,bench,,,,,,,"both sets merged (d99bffa): bench, coverage and mutants pass, polar1024_cycles 4,090, rm_cycles 45, mutants 27 of 30 and 18 of 20, runs 53 to 63 s; 168,370 cells, 31,895.8 um2 in synthesis"
flow-pass2,2026-12-25,detail_route,,,,,79718,,"detailed_route.tcl of 9020a19 on the global route of flow-pass2, 12 threads, FLOW_ROUTE_ITERATIONS=1: rounds 0 and 1 in 6,685 s, 26.8 GB; fill and GDS followed"
flow-pass3,2026-12-25,place,-0.268,-488.942,,,,33540,"partial-sum pair against the east edge (4f3f786), RTL of 8810aef, 3 threads; repair 2,820 s"
flow-pass3,2026-12-25,cts,-0.389,-699.634,0.001,,,34906,"tree stage of ea6ca68 with FLOW_LATE_REPAIR=0: 220 clones, 340 delay buffers, 6,197 hold buffers; clock tree check 479 ps, skew 147 ps; 1,185 s"
flow-pass3,2026-12-25,global_route,-0.722,-1011.139,-0.049,479,,34906,"FLOW_GRT_REPAIR=0, 6 threads; 1.90 m of wire; the worst path ends on a 45.8 fF net with a 381 ps slew that repair_design at global route would buffer"
flow-pass4,2026-12-25,place,-0.201,-137.761,,,,34856,"RTL of d99bffa (timing changes merged), outline sized again (2e1dbd7): 168,370 cells in synthesis; flow checks pass; early PASS (partial); repair 3,552 s"
flow-pass4,2026-12-25,cts,-0.444,-260.312,0.008,,,36406,"tree stage of ea6ca68 with FLOW_LATE_REPAIR=0: 292 clones, 424 delay buffers, 7,192 hold buffers; clock tree check 456 ps, skew 142 ps; 1,115 s"
flow-pass4,2026-12-25,global_route,-0.802,-521.950,-0.040,925,,36406,"FLOW_GRT_REPAIR=0, 8 threads; 2.17 m of wire"
mutants-survivors,2026-12-25,bench,,,,,,,"signoff run --only lock,design,bench -j 2: ten runs pass, 962 us simulated, 45 s together on 9e83d56, 50 s and 48 s on d753e17 (port count limit); workload fails on the fill_next_valid mutant applied by hand (6,017 against 6,014) and on the cache's needed mutant with any slot held (6,094 to 6,102)"
rtl-polar-sort,2026-12-25,bench,,,,,,,"survivor sort from registered pair orders (a7b21aa): every bench run passes, polar1024_cycles 4,090, rm_cycles 45; unit slack only, no placement"
rtl-pipe-sort-merge,2026-12-25,bench,,,,,,,"main with pipe_en's force pair (b169ae6) and the survivor sort (a7b21aa): bench 14 of 14, 48 s, polar1024_cycles 4,090, rm_cycles 45, port cycles 6,014 and 63; coverage 99.8% lines, 99.0% branches; mutants 28 of 30 and 19 of 20 (-j 1, 4,927 s); four-state reset check passes"
flow-pass5,2026-12-25,global_route,-0.795,-769.641,-0.086,0,,36406,"fourth pass's tree (RTL d99bffa) with 50 congestion rounds: no overflow after 22, 45:53 on 8 threads; 2.29 m of wire; repair_design then fixed 919 slew misses with 1,711 buffers in about 40 min, and the stage was stopped in the incremental route after it"
flow-pass5,2026-12-25,detail_route,,,,,19347,,"database before repair, 12 threads, four rounds (FLOW_ROUTE_ITERATIONS=3): 167,432, 72,082, 64,003, 19,347 violations; 11,701 s, 28.0 GB; 18,219 of them above the LLR row"
flow-pass6,2026-12-25,place,-0.096,-18.208,,,,34839,"RTL b169ae6 (pipe_en's force pair): 168,175 cells in synthesis, utilization 51.94%; 607 endpoints miss; repair 6,142 s on 4 threads beside detailed routing; flow checks pass, SLVT 5.5%"
flow-pass6,2026-12-25,cts,-0.167,-71.996,0.000,,,36261,"tree stage with the delay buffer trim (148 of 457 removed), FLOW_LATE_REPAIR=0: 315 clones, 5,552 hold buffers, hold +0.1 ps; clock tree check 457 ps, skew 162 ps; 1,312 s on 3 threads"
flow-pass6,2026-12-25,global_route,,,,,,36261,"FLOW_GRT_REPAIR=0, 4 threads beside detailed routing and sign-off: overflow not removed after 30 of 50 rounds, stopped 2 h 15 min into the stage"
flow-pass7,2026-12-25,synth,,,,,,32093,"RTL d5b6cb8 with the survivor sort: 170,461 cells; the floorplan step measures 32,365.5 um2, frozen again; bench 14 of 14, 56 s on the loaded machine, polar1024_cycles 4,090, rm_cycles 45"
flow-pass7,2026-12-25,global_route,,,,4717,,,"probe: the sixth pass's stitched placement routed globally for ten rounds at M2 0.30, M3-M4 0.25, M5-M7 0.15; 774 a 20 um square at the first LLR channel; 20:34 on 4 threads"
flow-pass7,2026-12-25,global_place,,,,,,,"mouths closed to the placer: diverged in the last 100 iterations, 2.366 m HPWL; mouths at 40%: 1.287 m; no mouths: 1.275 m; pass goes on at 40%"
flow-pass7,2026-12-25,global_route,,,,3184,,,"probe: this pass's stitched placement, same ten rounds and derating; 577 a 20 um square at the first LLR channel's east half; 17:08 on 4 threads"
flow-pass7,2026-12-25,place,-0.013,-0.114,,,,35130,"three repair_timing calls: -134 ps (935 endpoints), -9.3 ps (23), -7.5 ps (3); -13.4 ps after detailed placement; repair stage 4,954 s on 8 threads; flow checks pass, utilization 51.88%, SLVT 7.8%"
flow-pass7,2026-12-25,cts,-0.199,-27.136,-0.001,,,36471,"tree stage, FLOW_LATE_REPAIR=0, 899 s on 8 threads: 319 clones, 106 of 439 delay buffers trimmed, 44 scan hops buffered, 4,355 hold buffers; clock tree check: insertion 480 ps, skew 166 ps, u_llr_mem2 92.7 ps ahead; worst u_ant_slice.holds_beat to combiner gate clone enables"
signoff-pass5,2026-12-25,signoff,-1.039,,-0.113,,,,"whole run on the routed fifth pass (b6a014f checkout, -j 2), stopped after 5 h 20 min: 16 checks pass; lvs, electrical, slack, rtl, clocks open; equiv fails on 10 memory clock pins, ir on VSS 2.89%; drc, routing, mutants not ended"
flow-pass8-trials,2026-12-25,cts,-0.295,-72.459,0.004,,,36377,"tree stage on a copy of flow-pass7's placement with a gate of its own per memory, FLOW_LATE_REPAIR=0: own unit clones for the inferred gates give 789 clones, 166 delay buffers, latest expected arrival 556 ps (637 without), 2,578 hold buffers (4,423 without); setup worse because pipe_en is still the AND-OR"
flow-pass8,2026-12-25,synth,,,,,,32071,"arrays mapped to flops before memory_share; a clock gate per memory; 170,552 cells, 19,960 flops, 6 with made-up names"
flow-pass8,2026-12-25,place,0.0002,0.000,,,,35027,"repair 3,144 s on 8 threads, +0.24 ps after detailed placement, no endpoint missing; flow checks pass, utilization 51.84%, SLVT 7.4%"
flow-pass8,2026-12-25,cts,-0.449,-66.728,-0.001,,,36257,"FLOW_LATE_REPAIR=0, 906 s on 6 threads: 749 clones, 123 delay buffers, memory clocks within +41.4 ps of their targets, 2,680 hold buffers; worst pipe_en into polar gate clone enables"
signoff-pass8-tree,2026-12-25,equiv,,,,,,,"signoff --only equiv,rtl -D layout=4_cts on flow-pass8: equiv 6 of 6 once the constant scan_out[0] net is renamed as flow/finish.tcl does; rtl 4 of 6, 61 of 20,722 next states and 4 memory inputs open, outputs match"
flow-pass7,2026-12-25,global_route,,,,,,,"FLOW_GRT_REPAIR=0, stopped after 26 of 50 congestion rounds (2 h 30 min, about six minutes a round), no overflow figure; overtaken by flow-pass8"
flow-pass8,2026-12-25,clock_tree,,,,,,,"make clock-tree on the tree database: insertion 387 ps (fails, 350), skew 102 ps, port registers within 26.1 ps, memories within 32.3 ps"
rtl-pipe-register,2026-12-25,function,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 3 on the ninth pass's RTL (4bcdce0): bench 14 of 14, runs 38.3 s together, polar1024_cycles 4,090, rm_cycles 45; lines 99.83%, branches 99.04%; mutants 90% (27 of 30) and 90% (18 of 20), five survivors"
flow-pass9,2026-12-25,synth,,,,,,31940,"pipe_en register (RTL 4bcdce0); 169,575 cells, 19,959 flops"
flow-pass9,2026-12-25,place,-0.201,-14.139,,,,34951,"repair 8,070 s on 8 threads, calls end at -294, -205 and -203 ps; 96 endpoints miss, worst op_stage to u_pointers.llr_select (-869 ps before repair, -643 on flow-pass8)"
flow-nofsm-ci,2026-12-25,place,,,,,,,"synthesis with -nofsm on the ninth pass's RTL through scan stitch, as CI runs it: 170,585 cells, 32,103 um2, no made-up flop name; early sign-off 4 of 4 checks pass; flow checks pass, utilization 51.90%, SLVT 9.5%"
flow-pass9,2026-12-25,cts,-0.282,-71.672,0.003,,,36166,"FLOW_LATE_REPAIR=0, 690 s on 8 threads: 767 clones, 2,373 hold buffers; worst pipe_en broadcast (1,070 ps of repair_design buffer chain) into polar gate clone enables, then the pointer-table select at -240 ps; clock tree check: insertion 388 ps, skew 102 ps, u_chan_buf1 +79.0 ps"
flow-pass9-enable-trees,2026-12-25,cts,-0.240,-49.477,0.003,,,,"tree stage with enable trees by location on a copy of flow-pass9's placement, FLOW_LATE_REPAIR=0, 730 s on 4 threads: 46 tree buffers; worst pipe_en gating check +24 ps; worst endpoints the pointer-table selects from placement"
flow-pass8,2026-12-25,global_route,-1.238,-718.845,-0.139,2921,,,"FLOW_GRT_REPAIR=0, FLOW_GRT_ITERATIONS=15, 4 threads, 38 min routing: 2,921 overflow (M4 1,267, M6 1,268, M2 361) in the LLR pin channels and the lanes' band; 2.29 m of wire"
flow-pass9-leaf-taps,2026-12-25,cts,-0.240,-48.315,0.003,,,,"enable trees and memory taps on leaf and delay nets, on a copy of flow-pass9's placement, FLOW_LATE_REPAIR=0, 853 s on 4 threads: clock tree check memories within 19.9 ps (u_chan_buf1 +0.4 ps), insertion 388 ps"
flow-pass8,2026-12-26,detail_route,,,,,107522,,"probe on flow-pass8's global route, 8 threads: 107,522 violations after the first round (fifth pass: about 167,000), 1.92 m of wire; stopped in the second round before landing"
rtl-pointer-select,2026-12-26,bench,,,,,,,"LLR crossbar select split in polar_pointers (6408cd2): tests/equiv proves the module equivalent to c25210b; polar unit benches pass; signoff --only bench 14 of 14, polar1024_cycles 4,090, rm_cycles 45"
flow-pass10,2026-12-26,synth,,,,,,31960,"RTL 6408cd2, -nofsm; 169,397 cells, 19,932 flops"
flow-pass10,2026-12-26,place,-0.010,-0.145,,,,35071,"repair 2,643 s on 8 threads from -481 ps (psum_select), last call +0.23 ps; -10.1 ps after detailed placement"
flow-pass10-tree-slvt-buffers,2026-12-26,cts,-0.259,-47.971,0.008,,,,"tree stage with SLVT tree buffers on a copy of flow-pass9's placement, FLOW_LATE_REPAIR=0, 735 s on 4 threads: insertion 358 ps, skew 116 ps, memories within 21.8 ps, 2,251 hold buffers"
flow-pass10-tree-slvt-gates,2026-12-26,cts,-0.232,-37.266,0.008,,,,"as above with SLVT gate clones, 707 s: insertion 338 ps, skew 90 ps, u_psum_mem1 51.0 ps after its registers, 2,236 hold buffers"
flow-pass10-tree-tap-reach,2026-12-26,cts,-0.232,-38.565,0.007,,,,"as above with the memory tap reach doubling past 20 ps of error, 678 s: clock tree check passes, insertion 338 ps, skew 90 ps, memories within 19.4 ps, 2,089 hold buffers"
flow-pass10,2026-12-26,cts,-0.001,-0.001,0.007,,,36330,"SLVT tree cells, setup repair after the tree, 1,695 s on 8 threads: repair from -88.2 ps to +0.02 ps, 351 hold buffers; clock tree check passes, insertion 338 ps, skew 91 ps, memories within 21.7 ps"
flow-pass10,2026-12-26,global_route,-0.543,-340.758,-0.081,2461,,,"FLOW_GRT_ITERATIONS=10, 8 threads, 23 min routing: 2,461 overflow (M4 1,002, M6 1,162, M2 248), 2.28 m; figures before the repairs at global route"
flow-pass11,2026-12-26,synth,,,,,,32161,"RTL 6013635 (LLR and partial-sum select splits), -nofsm; 170,732 cells, 19,930 flops"
flow-pass11,2026-12-26,place,-0.009,-0.020,,,,35243,"repair 1,938 s on 8 threads, last call +0.01 ps; flow checks pass, utilization 51.99%, SLVT 7.8%"
flow-pass11,2026-12-26,cts,-0.004,-0.010,0.004,,,36380,"1,303 s on 8 threads, 1,224 hold buffers; clock tree check passes, insertion 339 ps, skew 90 ps, memories within 22.4 ps"
flow-pass8-route,2026-12-26,detail_route,,,,,23412,,"flow-pass8's global route, 6 threads: 107,522, 28,581 and 23,412 violations after rounds 1 to 3 (about 55 min each), stopped"
signoff-pass11-tree,2026-12-26,equiv,,,,,,,"signoff --only equiv,rtl -D layout=4_cts_named -j 4 on flow-pass11 with scan_out[0]'s constant net renamed: equiv 6 of 6; rtl 7 of 8, the eighth only asking to remove the rtl pending row; 1 of 63,672 compare points on random cycles"
flow-pass10,2026-12-26,global_route_repair,-0.775,-352.233,-0.100,,,,"repair_design at global route (74 min, 1,475 buffers on 743 nets, +0.9% area) and an incremental route: -774.8 ps on 3,494 endpoints; setup repair not finished"
flow-pass11,2026-12-26,global_route,-0.743,-302.323,-0.224,2350,,,"FLOW_GRT_ITERATIONS=10, 6 threads: 2,350 overflow, 2.29 m, figures before repair; stopped in repair_design"
signoff-pass11-mutants,2026-12-26,mutants,,,,,,,"signoff --only lock,design,bench,mutants -j 3 on the eleventh pass's RTL and this bench, beside global routing: bench 14 of 14 (runs 49 s), mutants 27 of 30 and 18 of 20 (1,889 s); survivors 2, 11, 25, 97, 105; 26 and 93 caught by stall +seed=1 and review"
flow-pass11,2026-12-26,early,,,,,,,"signoff run --early on the eleventh pass's scan stitch database: lock, placement, exceptions, constrained and sdc pass (84,410 timed endpoints, 12 exceptions)"
flow-pass11-route,2026-12-26,detail_route,,,,,2679,,"flow-pass11's global route before repair, FLOW_ROUTE_ITERATIONS=3, 12 threads: 108,321, 30,844, 26,089 and 2,679 violations after rounds 1 to 4; 7,918 s, 28.2 GB; most in the first LLR channel and the lanes' band"
flow-pass11-route,2026-12-26,finish,,,,,2679,,"fill, views and GDS; own checks pass: utilization 51.99%, keep-outs, pin sides, macro orientation, routing layers, 16 scan chains, SLVT 10.3% of logic cells, scan shift of 19,930 flops, clock tree 339 ps and 90 ps, four-state reset"
flow-pass12-gpl-probe,2026-12-26,global_place,,,,463,,,"channel bodies at 25% for the global placer, eleventh pass's floorplan: HPWL 1.435 m; 10-round global route of the placement: 463 overflow (M6 54), 2.18 m; open channels 698 (M6 237), 10% 583 (M3 214 at the notch edge)"
flow-pass12,2026-12-26,place,-0.007,-0.009,,,,35382,"LLR channel bodies at 25% for the global placer; repair 3,377 s on 4 threads"
flow-pass12,2026-12-26,cts,-0.003,-0.003,0.003,,,36603,"1,446 s on 4 threads, 1,783 hold buffers"
flow-pass12,2026-12-26,global_route,-0.993,-267.387,-0.116,1114,,,"FLOW_GRT_ITERATIONS=10, FLOW_GRT_REPAIR=0, 4 threads: 1,114 overflow (M2 216, M4 676, M6 202), 2.44 m; worst paths from LLR read data with 121 fF of routed wire"
flow-pass12,2026-12-26,global_route_repair,-0.995,-290.455,-0.142,1547,,,"repair_design at global route (about 70 min, 1,263 buffers on 640 nets) and an incremental route: overflow 1,114 to 1,547, WNS -993.1 to -994.9 ps; stopped before hold repair"
signoff-pass11,2026-12-26,signoff,-1.056,-561.200,-0.246,,2679,,"whole signoff run -j 4 on flow-pass11-route (bench with polar_lineage): 18 checks pass; ir within 2% (VDD 1.80%, VSS 1.20%), only its pending row to remove; lvs 217 shorts, electrical, slack and clocks open; rtl error (Yosys stopped by the kernel at 17.3 GB); routing open (4 of 35); drc 181 markers in 12 rules; mutants 28 of 30 and 19 of 20; record error (no --record row); SIGNOFF FAIL; 3 h 2 min; bench runs 39.4 s"
flow-pass13,2026-12-26,global_route,-0.461,-250.178,-0.096,1277,,,"flow-pass12's scan stitch with repair_design -max_wire_length 80 and detailed placement up to 1,000 sites and 200 rows: placed -1.8 ps, 35,917 um2; tree -8.3 ps, hold +1.9 ps, 1,952 hold buffers; global route 1,277 overflow, 2.48 m, WNS -460.7 ps before repair"
rtl-llr-quarters,2026-12-26,bench,,,,,,,"signoff --only lock,design,bench,coverage -j 4 on the RTL with each LLR memory holding one quarter of every path's word: bench 14 of 14, coverage pass, polar1024_cycles 4,090, rm_cycles 45, port cycles 6,014 and 63; runs 53 s beside synthesis"
rtl-llr-quarters-mutants,2026-12-26,mutants,,,,,,,"signoff --only lock,design,bench,mutants -j 3 on the same RTL: 28 of 30 and 19 of 20 caught, survivors 2, 25 and 97, mutant 100 equivalent; the draw is the eleventh pass's with line numbers in polar_decoder.sv moved; 1,744 s"
rtl-counter-flags,2026-12-26,bench,,,,,,,"signoff --only lock,design,bench,coverage -j 3 on the RTL with the counters' carry flags: bench 14 of 14, coverage pass, cycle counts unchanged (4,090, 45, 6,014, 63); runs 41 s beside global routing and synthesis; tests/equiv/run.sh proves core_crossing equivalent to 27dd9f0"
flow-pass14,2026-12-26,place,-0.178,-0.516,,,,35709,"RTL with the LLR quarter layout, make cts on 8 threads: placement repair 3,746 s, 13,578 buffers on 5,745 nets; 4 endpoints left, all on the event counters in core_crossing (25-gate carry chain); LLR read-data HPWL 64 to 91 um against 120 to 169"
flow-pass14,2026-12-26,cts,-0.275,-0.782,0.010,,,37316,"1,900 hold buffers; 9 failing endpoints, all event counter top bytes (errors[31] worst)"
flow-pass14,2026-12-26,global_route,-0.481,-173.486,-0.137,86,,,"FLOW_GRT_ITERATIONS=10 on 8 threads, before repair: overflow 86 (M2 10, M4 34, M6 34) against 1,277 on flow-pass13; 2.53 m; worst paths lane stage registers with 52.5 fF of routed wire"
flow-pass14,2026-12-26,global_route_hold,-0.479,-215.677,-0.029,220,,37354,"FLOW_GRT_REPAIR=hold: 9 hold buffers, legalisation and incremental route raise overflow to 220 and wire to 2.59 m"
flow-pass14-grt-repair,2026-12-26,global_route_repair,-0.279,-1.623,-0.142,,,37473,"full repairs at global route on flow-pass14's database before repair, 4 threads, 2,012 s: repair_design 690 buffers on 386 slew nets (-300.8 ps, -112.2 ns), repair_timing -481.2 to -279.3 ps, TNS -1.6 ns, 13 endpoints left, all event counters; hold not repaired"
flow-pass11-eco,2026-12-26,eco,-1.056,-561.179,-0.246,,,,"flow/eco.tcl trial on the routed eleventh pass: OpenRCX extraction equals signoff-pass11's slack; 46 hold buffers, hold -246.3 to -115.3 ps (RSZ-0064); detailed_route took up every net again (652,600 violations at 20% of round 0) and was stopped"
bench-clear-sweep,2026-12-26,bench,,,,,,,"signoff --only lock,design,bench,coverage -j 3 with apb sweeping CLEAR over a double_error job: bench 14 of 14, coverage pass, cycle counts unchanged (4,090, 45, 6,014, 63); runs 39.5 s against 39.8 s for --only lock,design,bench -j 3 on 6b63135 just before; apb 24 us and 0.9 s against 18 us and 0.8 s"
bench-clear-sweep-mutants,2026-12-26,mutants,,,,,,,"signoff --only lock,design,bench,mutants -j 3 on the counter-flag RTL with the apb CLEAR sweep: bench 14 of 14 (runs 41 s beside global routing), mutants 28 of 30 and 19 of 20, mutant 6 caught by apb, survivors 2, 25 and 97, mutant 100 equivalent; 1,484 s"
flow-pass15,2026-12-26,place,0.000,0.000,,,,35354,"RTL with the LLR quarter layout and the counter carry flags, make cts on 8 threads: placement repair 2,274 s, 11,726 buffers on 4,937 nets, +0.02 ps; -33.1 ps, TNS -0.13 ns after detailed placement; flow-checks pass: utilization 51.76%, 16 chains of at most 1,317 flops (19,941), SLVT 6.8%"
flow-pass15,2026-12-26,cts,-0.001,-0.006,-0.018,,,36655,"1,321 s; 164 hold buffers, hold repair stopped at -14.6 ps on one SI pin (RSZ-0064); make clock-tree: core_clk insertion 339 ps, skew 96 ps, ports within 21.6 ps, macros within 16.2 ps"
flow-pass15,2026-12-26,global_route,-0.446,-276.323,-0.237,29,,,"FLOW_GRT_ITERATIONS=10 on 8 threads (14 min 19 s): overflow 29 (M2 5, M4 7, M6 14), 2.17 m; worst paths lane stage registers on routed nets of 25 to 35 fF"
flow-pass15,2026-12-26,global_route_repair,-0.364,-203.568,-0.129,,,,"FLOW_GRT_REPAIR=1: repair_design 936 buffers on 515 nets; repair_timing started on 2,943 endpoints and was stopped after 37 minutes without a result; no repaired database written"
flow-pass15-early,2026-12-26,early,,,,,,,"signoff run --early on flow-pass15's scan-stitch database: placement, exceptions, constrained and sdc pass (84,454 timed endpoints, 12 exceptions); tests/xcheck/run.sh on this commit's RTL: XCHECK PASS (507 core and 49 APB edges)"
flow-pass15-grt-resume,2026-12-27,global_route_repair,-0.070,-1.585,0.010,,,36902,"FLOW_GRT_RESUME=1 FLOW_GRT_REPAIR=1 on 4 threads from 5_1_grt_unrepaired (3,395 s): repair_design 921 buffers on 515 nets -281.7 ps; repair_timing 373 buffers, 3,024 resized, -68.4 ps, 52 endpoints (psum_base_select of polar_pointers worst); 505 hold buffers, hold +10.0 ps; incremental routes saw no demand from the other nets (3.11% usage), so overflow not known"
flow-pass15-grt-full,2026-12-27,global_route,-0.270,-62.794,-0.027,37,,36902,"the resumed stage's full route of the repaired netlist, 10 rounds on 8 threads as a session of its own (2,365 s): overflow 37 (M2 5, M3 2, M4 10, M5 1, M6 18, M7 1), 2.22 m; setup skew 198.6 ps; input of detailed routing"
flow-pass15-clones,2026-12-27,cts,,,,,,,"the gate-clone part of flow/cts.tcl alone on flow-pass15's 3_place.odb, before and after the memory cut in split_compact: 937 and 955 clones; groups with members on both sides of a memory 12 and 0; groups whose spread overlaps a memory 21 and 16; rest of the tree stage not run"
flow-pass15-route,2026-12-27,route,,,,,23,,"flow/detail_route.tcl on flow-pass15-grt-full, 12 threads, 8,872 s, 28.6 GB: 97,854, 25,518, 21,188, 1,161, 66 and 23 violations after rounds 0 to 5 (14 metal spacing, 4 shorts, 5 other); 1.859 m, 2.45 million vias; finish 29 s; GDS written"
flow-pass15-clocks,2026-12-27,clock_tree,,,,,,,"scripts/checks/clock_tree.tcl on flow-pass15-route's 6_final.odb, extracted with the kit's rules: FAIL, core_clk insertion 656.9 ps (limit 350), register pins 399.1 to 620.0 ps, skew 221.0 ps; s_axis_ant port register 32.6 ps from its mean (limit 30); macros within 26.9 ps; the placement estimate had read 339 ps and 96 ps"
signoff-pass15,2026-12-27,signoff,-0.345,-176.700,-0.039,,23,,"signoff run --only in four groups side by side on flow-pass15-route: size, structure, design, equiv, crossings, placement, grid, parasitics, power, corners pass; slack open (func setup -345.0 ps SS, -103.2 ps TT, met FF; hold -26.5/-33.0/-39.1 ps; shift removal -24.0 ps); electrical open (2,476 slew pins at SS); lvs open (3 shorts); routing open (4 shorts, first rules run killed for memory); own checks pass but clock_tree (FAIL, 656.9 ps); scan shift 16 chains pass; ir, clocks, sdc, constrained, exceptions, macros, gatesim, drc and the second routing run stopped unfinished after about an hour for landing; rtl, bench, coverage, mutants not run"
flow-pass15-grt-session,2026-12-27,global_route,-0.446,-276.323,-0.237,29,,,"flow/global_route.tcl (FLOW_GRT_REPAIR=1, FLOW_GRT_ITERATIONS=10, resume unset) from flow-pass15's 4_cts.odb on 3 threads, beside detailed routing: the same route as the first (overflow 29, -446.03 ps); repair_design, then repair_timing stopped at its 560th iteration (-368.7 ps) so the work could land; no database after the repairs"
bench-settings-reset,2026-12-27,bench,,,,,,,"signoff run --only bench -j 3 with the two new reset cases: on a copy of c4edb41 the first job after a core reset decodes with older settings in reset_core and reset_both; on the fixed core_crossing all ten runs pass, 1,002 us simulated against 999 us, 32.2 and 38.4 s against 36.5 s"
rtl-pass16-function,2026-12-27,signoff,,,,,,,"make test (model pytest, four-state reset check, signoff run --only lock,design,bench,coverage,mutants -j 4) on the RTL and bench of d3c2546 (the four RTL mends of the sixteenth pass) beside the flow: model 68 passed; XCHECK PASS; design pass; bench 14 of 14 items, rtl_simulation_s 37.2; coverage lines 99.8%, branches 98.9%; mutants 93.3% (28 of 30), control 95.0%; lock N/A outside the checkout"
flow-pass16-trial,2026-12-27,global_route,-0.504,-239.013,-0.038,38,,36714,"RTL of c4edb41 (before the four mends) in the frozen outline 353.160 x 236.520 um: placed +0.0 ps after repair, -33.8 ps legalised (largest move 37.7 um within the 45 um bound); tree -27.0 ps, 2,251 hold buffers; first global route (10 rounds, no repair) overflow 38, 2.22 m; lane nets at 2.5 to 3.7 times their placement wire cap, one detouring round u_hist_mem; 1,355 nets with pins on both sides of u_hist_mem wholly below its top"
flow-pass16-south,2026-12-27,global_route,-0.199,-36.663,-0.046,110,,36939,"RTL of d3c2546, frozen outline, history memory on the south edge: placed +0.1 ps (1,729 s), -23.0 ps legalised (35.3 um); tree -7.4 ps, hold +2.5 ps, 1,703 hold buffers (1,755 s); global route in one session (M6 at 0.15, 10 rounds, 5,882 s): first route overflow 40, 2.22 m, -512.6 ps, TNS -305.9 ns; after repair_design (839 buffers) -439.0 ps, overflow 73; repair_timing to -132.0 ps; hold repair 8 buffers (RSZ-0064); final -198.9 ps, TNS -36.7 ns, hold -45.8 ps, overflow 110, 2.28 m"
flow-pass16,2026-12-27,cts,-0.002,-0.005,0.006,,,36602,"RTL of d3c2546, frozen outline, history memory in the upper arm's north-east corner: placed +0.0 ps (835 s), -19.0 ps legalised (43.6 um); tree 589 s, 981 gate clones, 2,294 hold buffers, -1.5 ps, hold +6.1 ps; clock-tree check on the estimate PASS (core_clk 340 ps, skew 98 ps); first global route with M6 at 0.15: overflow 51, 2.16 m, -547.3 ps, TNS -222.5 ns, hold -54.4 ps"
flow-pass16-m6,2026-12-27,global_route,-0.331,-93.759,-0.000,5,,,"first global route of flow-pass16's tree database with M6 not derated (10 rounds, no repair, 6 threads): overflow 5 (M2 1, M4 2, M6 2), 2.06 m, -330.9 ps, TNS -93.8 ns, hold -0.2 ps, against 51, 2.16 m, -547.3 ps with M6 at 0.15"
flow-pass16-grt,2026-12-27,global_route,-0.033,-0.078,-0.010,4,,36741,"flow/global_route.tcl in one session on flow-pass16's tree database, M6 not derated (FLOW_GRT_ITERATIONS=10, 8 threads, 2,817 s): first route -330.9 ps, overflow 5; repair_design 564 buffers, -237.1 ps, overflow 4; repair_timing to +0.1 ps (112 buffers, 978 resized, 21 cloned); hold repair 4 buffers, stopped at -9.6 ps on scan inputs (RSZ-0064); final -33.3 ps, TNS -0.08 ns, hold -9.6 ps, overflow 4, 2.10 m; not yet routed in detail"
flow-pass16-bumps,2026-12-27,floorplan,,,,,,,"make bumps on the frozen outline's grid: drop estimate VDD 0.99%, VSS 1.50%; bump points of signoff/pucch_decoder.bumps.toml rewritten"
flow-pass16-clocks,2026-12-27,clock_tree,,,,,,,"scripts/checks/clock_tree.tcl copied with estimate_parasitics -global_routing in place of the placement estimate, on flow-pass16-grt's 5_1_grt.odb: FAIL, core_clk insertion 505.1 ps (limit 350), skew 79 ps, m_axis_dec port registers 34.8 ps from their mean at SS (limit 30), apb_clk 142 ps; the placement estimate after the tree had read 340 ps and 98 ps"
flow-pass16-drt-probe,2026-12-27,detail_route,,,,,92554,,"flow/detail_route.tcl on flow-pass16-grt's 5_1_grt.odb, 12 threads, stopped after its first round so that the work could land: 92,554 violations after round 0 (13 min 46 s, 26.3 GB peak; the fifteenth pass had 97,854), shorts 7,226 on M2, 2,714 on M4, 2,456 on M6; 1.77 m of wire; no database written"
flow-ci-pass16,2026-12-27,scan_stitch,,,,,,,"make ci-flow from a clean clone of 05c6afe beside detailed routing: synthesis to the scan stitch in the frozen outline with the history memory in the upper arm, signoff run --early 4 checks pass, flow checks all pass (utilization 51.99% frozen, 53.68% netlist); 18 min 23 s; same cell, flop and Vt counts as flow-pass16"
flow-clock-tree-read,2026-12-27,clock_tree,,,,,,,"flow-pass16's 4_cts.odb (placement estimate) and 5_1_grt.odb (global routes) read by scratch scripts: register clock pins 410.6 to 483.7 ps on the estimate and 423.5 to 505.1 ps on the routes at SS; 13.0 cells a path (11 to 16), cells 357 of 449 ps; every gate drives one root buffer, 2.03 buffers below each gate (57 ps); clock routes 1.71 times their HPWL, 60% on M2 and M3, 1.21 times the estimate's capacitance and 1.78 times its resistance"
flow-clock-tree-check,2026-12-27,clock_tree,,,,,,,"scripts/checks/clock_tree.tcl with the clocks propagated before the estimate and global routes read where present: flow-pass16 4_cts.odb FAIL 483.7 ps (340 ps before the fix, clock nets without wires), skew 71 ps; 5_1_grt.odb FAIL 505.1 ps, skew 79 ps, m_axis_dec 34.8 ps from its mean"
flow-clock-tree-gates,2026-12-27,clock_tree,,,,,,,"what-if on flow-pass16's 5_1_grt.odb placement: eight gates driving their registers directly; ICGx8DC reaches 32 registers (18.8 um HPWL) in 30.2 ps with 34.3 ps slew at SS, ICGx2 65.7 ps and 117.7 ps"
flow-clock-tree-t1,2026-12-27,cts,-0.002,-0.002,-0.011,,,37196,"flow/cts.tcl on flow-pass16's 3_place.odb with -clk_nets, ICGx8DC clones of 32 sinks within 20 um (3 threads, 693 s): 1,981 clones, 364 gate leaves, path depth 8; before repair -75.0 ps, hold -57.7 ps; 10 hold buffers, stopped at -10.8 ps on u_hist_mem wd_in (RSZ-0064)"
flow-clock-tree-t1-grt,2026-12-27,global_route,-0.393,-96.136,-0.038,10,,,"scratch global route of flow-clock-tree-t1 (layers and derating of flow/global_route.tcl, 10 rounds, no repairs, 3 threads, 1,564 s): 2.076 m; clock check FAIL 481.4 ps (u_hist_mem), registers 372.0 to 459.1 ps, skew 81 ps, ports 14.7 ps, memories up to 63.0 ps from their registers (FAIL)"
flow-clock-tree-t2,2026-12-27,cts,-0.0003,-0.0003,-0.036,,,36783,"as t1 with unit gate clones on ICGx2 and eight gates to a leaf within 50 um (723 s): 183 gate leaves, path depth 7; before repair -104.7 ps, hold -40.5 ps; 42 hold buffers, stopped at -35.5 ps on u_psum_mem1 wdata_in, that memory clocked 79 ps after its target"
flow-clock-tree-t3,2026-12-27,cts,-0.0003,-0.0003,0.003,,,36756,"as t2 with memory taps read at each net's latest load, one memory gate a net (696 s): before repair -104.7 ps, hold -34.2 ps; after -0.3 ps, hold +2.8 ps, 168 hold buffers (flow-pass16: 2,294); clock check on the estimate FAIL 448.1 ps, skew 87 ps, ports 15.6 ps"
flow-clock-tree-t3-grt,2026-12-27,global_route,-0.262,-91.495,-0.017,11,,,"scratch global route of flow-clock-tree-t3 as t1-grt (1,448 s): 2.064 m; clock check FAIL 456.9 ps (limit 350), skew 81 ps, ports 16.4 ps, memories 38.7 ps; register clock slew max 47.6 ps, memory clock slew 67.9 ps (flow-pass16: 39.1 and 207.3 ps)"
flow-clock-tree-p16-grt,2026-12-27,global_route,-0.331,-93.759,-0.0002,5,,,"the scratch global route of flow-clock-tree-t1-grt on flow-pass16's own 4_cts.odb (1,194 s): 2.060 m, the same figures as that pass's first route; clock check FAIL 498.3 ps, skew 74 ps, ports 17.1 ps, memories 31.3 ps; register clock slew max 37.7 ps, memory clock slew 207.3 ps"
flow-pass16-route,2026-12-27,detail_route,,,,,45,,"flow/detail_route.tcl on flow-pass16-grt's 5_1_grt.odb, 12 threads, 2,967 s, 27.9 GB peak: 92,554, 23,946, 20,411, 1,297, 135 and 45 violations after rounds 0 to 5 (16 shorts, 2 cut shorts, 10 metal spacing, 9 end-of-line keep-outs, 4 cut spacing, 3 end-of-line spacing, 1 recheck); 1.765 m, 2.39 million vias; finish 13 s, GDS 22 s; own checks on 6_final.odb: keep-outs, pin sides, macro orientation, routing layers (176,959 nets), chains, SLVT 9.7% and utilization pass; scan shift 16 chains 19,945 flops PASS; clock tree FAIL (core_clk insertion 516.0 ps, skew 90 ps, m_axis_dec 31.3 ps from its mean; the check as of 76e03cb, whose routed branch extracts the wires as the fixed check does)"
flow-pass16-route-again,2026-12-27,detail_route,,,,,54,,"scratch second detailed route of flow-pass16-route's 5_2_route.odb, 12 threads: DRT-1231 (no access point) on SE pins of routed flops in two attempts, then the wires of all 867 scan enable nets (21,462 pins) taken off and 3 more rounds: 13,747, 1,448, 646 and 54 violations (15 shorts); not used"
flow-pass16-views,2026-12-27,views,-0.155,-51.798,-0.005,,,,"make views on flow-pass16-route's 6_final.odb as three sessions (slow func 197 s, fast func 182 s, slow shift 72 s): extracted SPEF per corner, slow and fast timing models (m_axis_dec_tvalid clock-to-output from 785.5 ps at SS and 482.6 ps at FF), LEF, netlist, pins, both standalone SDCs, GDS; func at SS -155.4 ps, TNS -51.8 ns (1,472 endpoints), hold +15.2 ps; at FF +187.6 ps, hold -5.1 ps"
signoff-pass16,2026-12-27,signoff,-0.155,-51.800,-0.045,,45,,"whole signoff run -j 6 on flow-pass16-route (3,524 s): SIGNOFF FAIL; 20 checks pass (lock, size, structure, design, equiv, grid, bench, coverage, crossings, placement, power 106.6 mW, macros, parasitics, corners, gatesim 20 of 20, constrained, exceptions, sdc, mutants, goals); clocks and drc pass but fail on their stale pending rows; rtl error (read_slang stopped by the kernel for memory beside the other checks); ir FAIL VDD 2.08%, VSS 2.77% at u_psum_mem1; open: slack (func setup -155.4 ps SS, hold -5.1 ps FF, shift removal of rst_n -44.7 ps SS), electrical (2,659 slew pins at SS, a shared tie net at 7.12 ns), lvs (11 shorts), routing (18 rules items), record"
signoff-pass16-rtl,2026-12-27,rtl,,,,,,,"signoff --only rtl -j 2 on flow-pass16-route beside the whole run: 1 of 1 item passes; 1 of 63,717 compare points (u_rate_recovery.u_address.side_area[13]) rests on 20,000 random cycles"
flow-pass16-eco,2026-12-27,eco,,,,,,,"flow/eco.tcl on flow-pass16-route's 5_2_route.odb, 8 threads: extraction, 137 TIEHIx1 and 8 TIELOx1 for the tie loads, repair_design 466 buffers on 401 nets and 108 resized, hold repair 223 buffers for 220 endpoints on the flow SDC, 1,339 cells new, resized or moved, wires off 3,341 nets with the scan enable nets, incremental global route of 1,776 nets; detailed route round 0 at 3,103,136 violations at 20% and 5,469,225 at 50%, stopped after 24 minutes, no database; a scratch incremental global route of the routed database with no change kept all 2,006,406 guides"
signoff-pass16b,2026-12-27,signoff,-0.155,-51.800,-0.045,,45,,"whole signoff run -j 3 on flow-pass16-route with the updated pending rows (6,405 s): SIGNOFF OPEN; 23 checks pass (rtl 7 of 7, clocks 16 of 16, drc 3 of 3 among them); open on their rows: ir, slack, electrical, lvs, routing, record; an earlier start with -j 4 was ended by the kernel for memory (the command's own process at 14 GB beside the rtl proofs)"
