run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
top-spine-floorplan,parula_tsf,detailed placement,0.097,0.000,0.010,0.099 placement,not routed,2137,ideal clocks at SS; partition views written from placed partition databases ahead of their views target
top-port-buffers,parula_tsf,detailed placement,0.085,0.000,0.044,0.098 placement,not routed,2121,slices 0 and 1 in the south row; a buffer at every port; early sign-off PARTIAL with lock placement exceptions constrained and sdc passing
tsf_slice-first-placement,tsf_slice,detailed placement,0.125,0.000,-0.009,0.098 placement,not routed,5574,ideal clocks at SS; 17 chains; early sign-off PARTIAL with lock placement exceptions constrained and sdc passing
tsf_aligner-first-placement,tsf_aligner,detailed placement,-0.108,-1.113,-0.007,0.099 placement,not routed,3647,ideal clocks at SS; 12 chains; misses only on cal_rd_index at its 660 ps budget; register to register -0.019
tsf_aligner-read-select-budget,tsf_aligner,detailed placement,0.034,0.000,-0.007,0.099 placement,not routed,3575,read selects budgeted from their driving registers; row add moved ahead of the distance sign
top-signoff-1,parula_tsf,sign-off (stopped in drc),0.033,0.000,0.007,0 global route,0 router; 157 beyond stock in 105 of 173 windows,2716,first routed top on the partitions' routed views; structure lvs and ir (1.59% of VDD) failed; flat timing passed at SS and FF in func and shift
top-final,parula_tsf,sign-off,0.066,0.000,0.006,0 global route,0 router; drc 0 beyond stock in 173 windows,2690,RTL of 18:00; partitions' hand-off of 17:17; structure lvs routing slack ir (1.03% aligner by Liberty only) passed; levels open; flat setup +0.057 and hold +0.007 ns
tsf_slice-signoff-1,tsf_slice,sign-off,0.065,0.000,-0.0004,0 global route,0 router; drc passed,5770,first whole sign-off; slew on the scan enable tree and 13 unbuffered ports failed electrical; hold 0.4 ps short at FF on map_bits[3]; bench coverage mutants gatesim failed in the top-level testbench
tsf_slice-signoff-2,tsf_slice,sign-off,0.067,0.000,0.008,0 global route,0 router; drc passed,5834,ECO and port buffers; every layout deck timing and logic check passed; failed only bench coverage mutants gatesim (core_reset and strobes runs of the top-level testbench)
tsf_aligner-signoff-groups,tsf_aligner,sign-off (all groups but function),-0.0009,-0.0009,0.004,0 global route,0 router; drc passed,3861,setup 0.9 ps short at SS from hit_data[58] to a hit register; power and ir could not build the bench; bench coverage mutants gatesim not run
tsf_aligner-eco-margins,tsf_aligner,sign-off (slack electrical structure placement routing lvs),0.0005,0.000,0.004,0 global route,0 router,3855,ECO keeps 5 ps of setup and 3 ps of hold; every group run passed; no whole run got the sign-off lock in time
tsf_slice-signoff-3,tsf_slice,sign-off (all groups but function),0.063,0.000,0.009,0 global route,0 router; drc passed,5852,output ports keep their nets; 23 checks passed with drc lvs equiv rtl; function group not run
tsf_slice-eco-margins,tsf_slice,sign-off (slack electrical structure placement routing lvs),0.063,0.000,0.008,0 global route,0 router,5845,ECO keeps 5 ps of setup and 3 ps of hold; every group run passed; layout of the committed flow
tsf_aligner-signoff-2,tsf_aligner,signoff,0.0005,0.000,0.004,0,0,2873,whole sign-off: every check passes but record (two figures not yet recorded)
top-mutants-repro,parula_tsf,sign-off (mutants only),n/a,n/a,n/a,n/a,n/a,n/a,no mutant judged: every unmutated run fails its first write because the simulator's dataflow optimisation sets the shared awvalid and wvalid term at time 0 only; -fno-dfg passes; reproduced by tests/repro/dfg-valid-term
top-ir-load-1,parula_tsf,ir only,n/a,n/a,n/a,n/a,n/a,n/a,first full pass layout; partitions at logic plus specified memory power; VDD 0.72% VSS 0.93%
top-ir-load-2,parula_tsf,ir only,n/a,n/a,n/a,n/a,n/a,n/a,first full pass layout; memories at Liberty power; VDD 1.76% VSS 2.28% (estimate)
top-ir-load-3,parula_tsf,ir only,n/a,n/a,n/a,n/a,n/a,n/a,closure-2 layout; committed setting slice 9.35 aligner 11.59 mW; VDD 0.716% VSS 0.928%
top-ir-load-4,parula_tsf,ir only,n/a,n/a,n/a,n/a,n/a,n/a,closure-2 layout; memories at Liberty power; VDD 1.76% VSS 2.28% (estimate)
top-mutants-1/run1,parula_tsf,sign-off (mutants only),n/a,n/a,n/a,n/a,n/a,n/a,first judged run with the constant testbench clock: all 30 of 30 and control 16 of 20 (80%); survivors 92 93 100 104 in compare units that the units run never reached
top-mutants-1/run2,parula_tsf,sign-off (mutants only),n/a,n/a,n/a,n/a,n/a,n/a,units run over all four slices with one kind of track a unit: all 30 of 30 and control 18 of 20 (90%); 93 100 104 caught; 96 now survives; 92 changes no output
top-mutants-1/run3,parula_tsf,sign-off (mutants only),n/a,n/a,n/a,n/a,n/a,n/a,slice 0 visited again with the tracks swapped: all 30 of 30 and control 19 of 20 (95%); only 92 survives and it changes no output
top-mutants-1/bench,parula_tsf,sign-off (bench and coverage),n/a,n/a,n/a,n/a,n/a,n/a,all 12 runs pass on the final testbench; bench_pass_cycles 208; 35.3 s of simulation; lines 99.7% and branches 99.6%
closure-1,all levels,final,0.0121,0.000,0.0073,0 global route,0 router,n/a,frozen RTL with res_shift; map_xing res_valid and scan budget misses gone; res_shift row missing and res_data map_bits hold-side misses; flat func +17.9 ps setup +7.3 ps hold
closure-2,all levels,sign-off of the partitions; final of the top,0.0340,0.000,0.0072,0 global route,0 router,n/a,budgets re-split and met at SS and FF; top clock match and scan enable repair; slice and aligner SIGNOFF PASS (setup +76.9/+41.3 ps hold +7.2/+8.0 ps); top final +34.0/+9.8 ps
signoff-clean-1,all levels,make signoff from a clean checkout of b2a0e56,0.0411,0.000,0.0072,0,0,n/a,SIGNOFF PASS at tsf_slice and tsf_aligner (release bars) and parula_tsf (record); project checks passed but the netlist reset check on scan_out; 72 minutes
parula_tsf-release-1,parula_tsf,sign-off --release,0.0411,0.000,0.0099,0,0,2489.5,release bars on the closure-2 layout: SIGNOFF PASS (30 passed); IR 0.72%/0.93%; mutants 30/30 and 19/20
signoff-clean-2,all levels,make signoff --release from a clean checkout of e6cf50c,0.0411,0.000,0.0072,0,0,n/a,SIGNOFF PASS at all three levels under the release bars and every project check passed; 78.6 minutes
spare-eco-1,parula_tsf,metal-only ECO on a routed top with spares,0.0523,0.000,0.0120,n/a,0,2602.7,spare_x4_y4_buf wired into _01978_ as a repeater by routing alone; 0 router violations; base comparison passed (instances and every base layer unchanged) and failed a poly shape added
mutant-92-1,tsf_slice,equivalence of survivor 92 (RTL),n/a,n/a,n/a,n/a,n/a,n/a,slice with candidate_valid stuck at 1 in g_phase[6] anchor 13 proved equal to the slice at its outputs with scan_en at 0: 13 jobs in 90 s; not equivalent with scan_en free (the gates' test enable shows it) and with the unit stuck at 0
west-strip-1,parula_tsf,whole top sign-off on the west-strip layout,0.1315,0.000,0.0001,0,0,2385.1,make handoff passes its comparison (largest 6.8 ps); SIGNOFF FAIL on levels (no partition runs in the build folder) and record (figures moved with the floorplan); 28 passed; hold at FF 0.1 ps on a clk to axi_clk scan path
axi-valid-model-1,parula_tsf,hand-off,0.0591,0.000,0.0083,n/a,n/a,2651.4,AO32 and AO332 gates with one net on two inputs replaced in the port cones (37) and models written with joint inputs off; make handoff passes: largest difference 1.4 ps with a BUFx4 and 2.8 ps at 20 ps (was 10.9 at s_axi_arvalid); both partitions rebuilt too
spares-1,all levels,whole sign-off with spare cells,0.0500,0.000,0.0074,0,0,n/a,spares at every level (20/16/36 groups); slice and aligner SIGNOFF PASS (setup +75.7/+50.0 ps hold +7.4/+8.3 ps) recorded; top SIGNOFF FAIL on electrical (scan enable slew 459 ps after the clock tree stage's setup repair; not the spares) and record (cell area +4.5%); top setup +57.5 ps hold +12.3 ps
signoff-clean-3,all levels,make signoff --release from a clean checkout of 0a34013 next to the locked limits,0.0501,0.000,0.0070,0,0,n/a,SIGNOFF PASS at all three levels under the release bars with lock passing; every project check passed but the routed top's budget of slice 2's res_shift (631 against 630 ps); 70.3 minutes
top-budget-eco-1,parula_tsf,ECO on the routed database,0.0650,0.000,0.0070,0,0,2651.4,budget ECO stage sized rebuffer3750 to LVT; slice 2 res_shift 631 to 621 ps against 630; make check-targets 536 of 536 and handoff pass; a part of the sign-off command's checks
signoff-clean-4,all levels,make signoff --release from a clean checkout of 9af6f00 next to the locked limits,0.0500,0.000,0.0070,0,0,n/a,SIGNOFF PASS at all three levels under the release bars with lock passing; every project check passed (536 of 536 items; res_shift of slice 2 at 621 ps after the top ECO stage); make signoff and make handoff exit 0; 63.6 and 4.6 minutes
mask-eco-1,parula_tsf,metal-only ECO on the routed 1.1 top,0.0581,0.000,0.0070,0,0,2651.4,spare_x7_y1_inv_a and spare_x7_y1_ao21 wired in by metal alone; 6 nets rerouted (one a neighbour); no cell added moved or resized; 19 checks of the ECO's configuration passed (equiv and rtl on the patched RTL; drc and lvs); the bench's checks not run
record-1,all levels,make signoff --record in the working checkout at deccabb,0.0500,0.000,0.0070,0,0,n/a,first whole run with the mask write ECO; SIGNOFF PASS for both partitions and parula_tsf_eco (31 passed) with figures written to runs/signoff.csv; project checks failed only the spare ties check on the two spares the ECO wired in (mended in 6a83141); flat +44.5 ps setup +7.8 ps hold
signoff-clean-5,all levels,make signoff --release from a clean checkout of 6a83141 next to the locked limits,0.0500,0.000,0.0070,0,0,n/a,partitions SIGNOFF PASS; parula_tsf_eco SIGNOFF FAIL on mutants only: the sign-off command's runner could not execute its own bench script (Text file busy); every project check passed (537 of 537) and make handoff exit 0; 72.3 minutes
signoff-clean-6,all levels,make signoff --release from a clean checkout of 6a83141 next to the locked limits,0.0500,0.000,0.0070,0,0,n/a,release 1.2: SIGNOFF PASS for both partitions (29 passed) and parula_tsf_eco (32 passed) under the release bars with lock record frozen goals and faults passing; top setup +58.1 ps hold +7.0 ps; every project check passed (537 of 537); make signoff and make handoff exit 0 in 73.1 and 4.3 minutes
ci-parallel-1,all levels,CI from a fresh clone of e5fff7d with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,22 of 22 steps passed in 845 s in five lanes on 15 threads (1.1: 20 steps in 46 minutes one after another); the first try at 8fcc8ed failed only the cone comparison's bad-input case for want of the routed netlist
top-floorplans-middle,parula_tsf,global route and final by stage scripts,0.0159,0.000,-0.0004,115 then 709 tracks on the adjusted capacity,0,2500,die 362.88 x 181.44 um; aligner between slices 1 and 2; global route setup +22.4 ps; IR VDD 1.25% VSS 0.68%
top-floorplans-west,parula_tsf,global route and final,0.0833,0.000,0.0081,72 then 55 tracks on the adjusted capacity,0,2505,die 362.88 x 181.44 um; aligner at the west end; global route setup +94.9 ps; IR VDD 0.79% VSS 0.86%; chosen
scan-enable-slew-1,parula_tsf,clock tree stage to GDS with the second scan enable slew repair,0.0743,0.000,0.0119,n/a,not run,2519,scan enable worst slew at SS with the case lifted 153.9 ps before and after the second repair on placement estimates; sign-off electrical 13 of 13 and slack 36 of 36; the bad input scan_enable_weak_tree went from 513.0 to 213.6 ps
signoff-clean-7,all levels,make signoff --record from a clean checkout of ffab684 next to the locked limits,0.0319,0.000,0.0056,0,0,n/a,first whole run of 2.0: both partitions SIGNOFF PASS; top failed electrical only (31 scan enable pins at 366 ps against 320); project checks failed the netlist reset check (6 scan outputs unknown at the end) the hit budget minimum (8 ps early) and the IR load; make handoff stopped on the bump plan; 65 minutes
signoff-clean-8,all levels,make signoff --record from a clean checkout of 5bc6a5b next to the locked limits,0.0236,0.000,0.0050,0,0,n/a,release 2.0 record run: SIGNOFF PASS at all three levels; project checks failed only the IR load (aligner 11.64 against 11.72 mW) and two bad-input cases of the budget table; make handoff exit 0 (2.7 ps); 58 minutes
signoff-clean-9,all levels,make signoff --release from a clean checkout of 0732c59 next to the locked limits testbench and model,0.0236,0.000,0.0050,0,0,n/a,release 2.0: SIGNOFF PASS at all three levels under the release bars (29 29 30 passed) with lock record and the 66000 um2 die goal passing; die 65841 um2; top setup +61.2 ps hold +8.7 ps; flat +29.8 / +6.8 ps; every project check passed (530 of 530); make signoff and make handoff exit 0 in 63.4 and 4.8 minutes
ci-parallel-2,all levels,CI from a fresh clone of d48c903 with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,22 of 22 steps passed in 895 s in five lanes on 15 threads; the run at 06a1e64 failed check_cases on two bad-input cases of the budget table
scan-lockup-1,parula_tsf,stitch stage to GDS and flat timing on the 2.0 partitions,0.0757,0.000,0.0138,113 tracks global route,0,2433.8,one chain crosses from clk into axi_clk once through lock-up latch scan_lockup_0 (46 crossings without a latch in 2.0); clock window at FF from 9 to 36 ps later and from 60 to 56 ps earlier set by functional paths; sign-off groups placement structure equiv crossings gatesim grid electrical slack clocks constrained parasitics routing exceptions sdc passed (setup +87.8 ps hold +14.9 ps); project targets missed the aligner's mean clock arrival by 1.4 ps (-31.4 against 30 ps); whole sign-off not run
top-probes-1,parula_tsf,flat timing and the ir check alone on the 2.0 release layout of signoff-clean-9 with the budget ECO stage's bad input,0.0298,0.000,0.0068,n/a,n/a,n/a,2.0 layout: crossing setup in func at SS axi_clk into clk 52.8 ps as declared and 43.8 ps with axi_clk 9.0 ps late; clk into axi_clk 439.9 ps and 379.5 ps with axi_clk 60.4 ps early; IR with every memory at its Liberty power VDD 1.94% VSS 2.11% (estimate; sign-off setting 0.79% 0.86%); cal_rd_index budgeted at 150 ps left at 196 to 237 ps by the ECO stage and the budget check failed as it must
ghost-rule-1,parula_tsf,testbench at six eight and nine phases and the top's layout in the integration build,0.0870,0.000,0.0134,n/a,0,2321.1,the sent-only ghost rule: on the 2.0 RTL ghosts misses one pass at eight phases and two at nine and workload three; on the new RTL the sign-off bench passes 14 of 14 with pass_cycles 208 and make phases passes at six and nine with no listed miss; top 9440 cells 3329 flops (2.0: 9730 and 3451)
partition-mutants-1,tsf_slice and tsf_aligner,sign-off bench and mutants on the RTL of 0732c59 with the testbench of ac18b26,n/a,n/a,n/a,n/a,n/a,n/a,same draws as release 2.0; slice 30 of 30 and 18 of 20 before and after (survivors 107 109 not proved); aligner 28 of 30 and 18 of 20 before and 29 of 30 and 19 of 20 after (0 and 100 caught; 13 proved outside the command; 97 open); ten runs 234 cycles longer
bench-time-1,all levels,sign-off bench check (RTL) of the trimmed testbench,n/a,n/a,n/a,n/a,n/a,n/a,ten runs 132947 to 116183 cycles (-12.6%) with every case and check kept and the workload unchanged; CPU s slice 31.8 to 30.6 aligner 35.2 to 28.8 top 32.0 to 25.9 at load averages 10 to 28; mutants at all three levels as in 2.0
mask-reset-3,parula_tsf,testbench: make mask-sweep at eight phases on RTL of release 2.0,n/a,n/a,n/a,n/a,n/a,n/a,mask_reset_sweep: 212 of 212 core reset offsets over a 204-cycle hold checked with 848 of 848 slice copies; 149779 cycles in 20.7 s; bad input dropping the row at offset 100 fails only that offset
signoff-clean-10,all levels,make signoff --record from a clean checkout of 92a1e34,0.0932,0.000,0.0131,0,0,2321.1,first whole 2.1 run: SIGNOFF PASS at all three levels; make signoff exit 2 on the placed budget of u_slice3/res_shift (646 against 630 ps); the budget sizing then moved to detailed placement as well and the top was recorded again in the integration build (setup +74.0 ps hold +15.0 ps 2502.0 um2)
signoff-clean-11,all levels,make signoff --release from a clean checkout of 4a27d59 next to the locked limits,0.0740,0.000,0.0150,0,0,2502.0,release 2.1: SIGNOFF PASS at all three levels under the release bars (29 29 30 passed) with lock record and the die goal; flat +29.8 / +6.8 ps; window 18.9 ps later and 60.4 ps earlier at FF; every project check passed (530 of 530) with the mask write sweep (212 of 212); make signoff and make handoff exit 0 in 74.7 and 4.5 minutes; bench 30.1 32.4 24.7 s
ci-parallel-3,all levels,CI from a fresh clone of 4a27d59 with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,24 of 24 steps passed in 818 s in five lanes on 15 threads; new steps top_route and mask_sweep
bench-time-2,all levels,sign-off bench check (RTL) of the testbench's second cut,n/a,n/a,n/a,n/a,n/a,n/a,ten runs 122825 to 106571 cycles (-13.2%) at the sign-off seed with every case and check kept and two checks added; same machine before/after CPU s slice 16.7 to 9.9 aligner 14.3 to 13.8 top 14.8 to 11.0; mutants as in 2.1 with the top's 93 set aside; make phases passed at 6 and 9
signoff-clean-12,all levels,make signoff --release from a clean checkout of ca50fcd next to the locked limits,0.0740,0.000,0.0150,0,0,2502.0,release 2.1 design with the testbench of bench-time-2: SIGNOFF PASS at all three levels under the release bars (29 29 30 passed) with lock record and the die goal; layout figures as signoff-clean-11; every project check passed; make signoff and make handoff exit 0 in 37.1 and 2.2 minutes; bench 13.2 13.5 13.3 s on a faster machine
ci-parallel-4,all levels,CI from a fresh clone of ca50fcd with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,24 of 24 steps passed in 442 s in five lanes on 15 threads
reset-faults-1,parula_tsf,RTL mend of two reset faults and the top laid out again (record run of c7eb79c),0.0493,0.000,0.0077,0,0,2407.3,AXI toggle cleared under both resets and partition_rst_n for the top's consumers of partition outputs; new cases fail on ca50fcd and pass at 6 8 9 phases; clock match up to 14 root buffers (9 used); SIGNOFF PASS at all levels with the top recorded; window by hold 48.5 later 68.1 earlier and by setup at SS 37.9 later
signoff-clean-13,all levels,make signoff --release from a clean checkout of ed6c542 next to the locked limits,0.0493,0.000,0.0077,0,0,2407.3,release 2.2: SIGNOFF PASS at all three levels under the release bars (29 29 30 passed) with lock record and the die goal; every project check passed; make signoff and make handoff exit 0 in 72.2 and 5.7 minutes; bench 35.2 35.0 43.7 s for 112627 cycles on a slower machine; make phases passed at 6 and 9
ci-parallel-5,all levels,CI from a fresh clone of ed6c542 with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,24 of 24 steps passed in 677 s in five lanes on 15 threads
reset-ready-1,parula_tsf,core reset register on axi_clk and the AXI ready on its next value; the top laid out again (record run of b836bb2),0.1326,0.000,0.0154,0,0,2383.1,no ready in a core reset; new case and per-cycle check fail on ed6c542 and pass at 6 8 9 phases; clock match leaves partition pins out; all top checks passed but levels (stale partition runs); window 30.6 later 50.6 earlier by hold at FF
signoff-clean-14,all levels,make signoff --release from a clean checkout of bff23c6 next to the locked limits,0.1326,0.000,0.0154,0,0,2383.1,release 2.3: SIGNOFF PASS at all three levels under the release bars (29 29 30 passed) with lock record and the die goal; every project check passed; make signoff and make handoff exit 0 in 51.3 and 3.5 minutes; bench 18.4 18.5 18.0 s for 113121 cycles; make phases passed at 6 and 9
ci-parallel-6,all levels,CI from a fresh clone of bff23c6 with an empty home folder,n/a,n/a,n/a,n/a,n/a,n/a,24 of 24 steps passed in 744 s in five lanes on 15 threads
