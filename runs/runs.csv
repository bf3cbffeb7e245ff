run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
1,2026-12-22,6790713,placed,55.5,0.0,-4.9,,,,45312,first placement of the full RTL; SLVT 30.4% of cells over the 28% limit
2,2026-12-22,6790713,placed,5.1,0.0,-7.4,,,,47917,repair kept to LVT; SLVT 0.2% and about 50 ps less slack; not kept
3,2026-12-22,d5d307d,placed,14.5,0.0,-8.2,0,,34997,43604,repair in both flavours then SLVT cells with slack back to LVT; SLVT 24.9%; netlist proved equal to the RTL; early sign-off partial with no failure; overflow from a trial global route outside the flow
4,2026-12-23,5e4c448,cts,5.2,0.0,5.0,,,36047,55323,banks hung on the register tree by buffer chains 90 um apart; lead 42.5 to 75.7 ps at fast; skew 24.0 ps; SLVT 19.5%
5,2026-12-23,29ba905,global route,23.7,0.0,5.1,0,,36485,58231,ports timed from the mean arrival after the tree; before that fix -221.7 ps setup and 5122 needless hold buffers; 67 gcell edges over the adjusted capacity and none over the tracks
6,2026-12-23,ec43bf3,detailed route,22.2,0.0,5.3,0,0,36579,57277,M5 straps half a pitch in from the edge; 19 end-of-line faults on the west M4 pins before
7,2026-12-23,4cfdee4,final,10.0,0.0,5.3,0,0,36300,58828,first whole sign-off: setup 66.9 ps and hold 11.1 ps there; failed structure (container bits unlisted); IR 3.19% on VDD with point feeds; 373 DRC markers on the M5 to M8 via stacks
8,2026-12-23,9b3566b,final,31.9,0.0,5.3,0,0,36300,57191,via stacks of eight rows; bumps fed over 16 um pads; sign-off setup 82.1 ps and hold 10.5 ps; IR 1.26% VDD and 1.58% VSS; DRC clean
9,2026-12-23,4ab1a45,signoff,82.1,0.0,10.5,0,0,36300,57191,fresh clone make signoff: SIGNOFF PASS with the outline fixed at freeze; final DEF identical to run 8; sign-off slack figures
10,2026-12-23,4b1f297,signoff (slack clocks electrical),48.0,0.0,10.7,0,,,47931,timing aim of a sign-off by tables and port budgets chosen after extraction; hold margin 10 ps; flow final 40.0 ps setup and 11.5 ps hold; electrical failed on four ports without a buffer
11,2026-12-23,6e87496,signoff (slack clocks electrical),33.4,0.0,10.0,0,,35486,48066,every port buffered and its buffer kept; flow final 28.3 ps setup and 10.3 ps hold; worst slacks within 8 ps of sign-off's at every corner; SLVT 14.2%
12,2026-12-23,07d5802,signoff,46.6,0.0,11.1,0,0,35538,49287,clock gates throughout: 92.1% of registers behind 150 gates; whole sign-off passes and records its figures; flow final 41.7 ps setup and 11.5 ps hold; power 86.7 mW (estimate)
13,2026-12-23,07d5802,signoff drc (seeds 1 to 8),,,,,0,,,DRC draws of seeds 1 to 8 on the layout of run 12: 366 of 667 windows judged over nine draws (54.9%); 0 markers; 223 of the 301 never judged lie over the banks
14,2026-12-23,3f9b39e,signoff,46.6,0.0,11.1,0,0,35538,49287,release 1.0: make signoff from a clean checkout; final DEF identical to run 12; SIGNOFF PASS with 29 checks and own checks passing; 1162 s
15,2026-12-23,3f9b39e,signoff --release,46.6,0.0,11.1,0,0,35538,49287,release bars: SIGNOFF PASS with 29 checks in 822 s; make views passes beside it
16,2026-12-23,c4f5e93,signoff,52.5,0.0,0.1,0,0,34822,40372,hold cells cut back: chains stitched again by clock leaf; hold cells freed for hold repair; hold margins 2 ps inside and 8 ps on port paths; 797 hold cells against 9673; cell area 6712.9 um2; whole sign-off passes but record (its figures are release 1.0's); hold only +0.06 ps since the flow reads hold up to 3.9 ps better than sign-off between gates
17,2026-12-23,45e4d8a,signoff slack,52.0,0.0,4.0,0,,34834,40544,internal hold margin 5 ps: 969 hold cells; sign-off slack check only; flow within 1.3 ps of sign-off on hold
18,2026-12-23,b2ae1c6,signoff,52.0,0.0,4.0,0,0,34834,40544,whole sign-off of the run 17 layout with --record: SIGNOFF PASS with 28 checks; figures written to runs/signoff.csv; cell area 6725.0 um2; power 86.47 mW (estimate); 912 s
19,2026-12-23,9d7cee8,signoff,52.0,0.0,4.0,0,0,34834,40544,trial release of the run 17 layout from a clean checkout: make signoff SIGNOFF PASS and own checks pass (1070 s); --release SIGNOFF PASS (758 s); make views passes but the model with a lumped driver reads hold at scan_in[6] 9.05 ps better than the block; port hold margin raised to 10 ps
20,2026-12-23,91d227f,signoff,50.7,0.0,4.2,0,0,,40575,port hold margin 10 ps: 1000 hold cells; whole sign-off with --record SIGNOFF PASS (643 s); cell area 6722.9 um2; make views passes with the lumped-driver hold difference at 8.89 ps
21,2026-12-23,dd3c3e7,signoff,50.7,0.0,4.2,0,0,,40575,release 1.1: make signoff from a clean checkout; final DEF identical to run 20; SIGNOFF PASS with 28 checks; own checks; final netlist proved equal; 974 s
22,2026-12-23,dd3c3e7,signoff --release,50.7,0.0,4.2,0,0,,40575,release bars: SIGNOFF PASS with 28 checks in 711 s; make views passes beside it in 1230 s
23,2026-12-23,dd3c3e7,signoff drc (seeds 1 to 8),,,,,0,,,DRC draws of seeds 1 to 8 on the release 1.1 layout: 368 of 667 windows judged over nine draws (55.2%); 0 markers; 222 of the 299 never judged lie over the banks
24,2026-12-23,86aa4ab,signoff timing (fast grade),-21.8,-0.343,4.2,0,,,40575,release 1.1 layout timed at the fast grade (769.23 ps): 50 of 19497 endpoints miss; every failing class is cell delay; 366 s
25,2026-12-23,669a23b,signoff,33.9,0.0,4.2,0,0,,42934,flow at the fast grade: synthesis and every repair aim at 769.23 ps; base grade 28 passed but record (no row yet) with setup +106.4 ps; fast grade setup +33.9 ps but power (workload at the base period) and record failed; cell area 6981.8 um2; SLVT 19.3%; 529 hold cells; own checks pass; 36.5 min
26,2026-12-23,5114ed1,signoff --record (base) and power/ir (fast),106.4,0.0,4.2,0,0,,42934,run 25 layout: base grade SIGNOFF PASS with --record (87.16 mW; IR 1.58%); fast grade power 91.46 mW and IR 1.64% pass with the workload at 769.23 ps; the fast grade's whole run and the DRC draws were stopped with the machine
27,2026-12-23,b82dba2,signoff --record (fast),33.9,0.0,4.2,0,0,,42934,rebuild on a new machine with the layout inputs of run 25: same figures to the last digit; fast grade SIGNOFF PASS with --record; make views passes with views per grade; DRC draws of seeds 1 and 2 0 markers (the rest stopped to pin the cores)
28,2026-12-23,1e1955d,signoff,33.9,0.0,4.2,0,0,,42934,release 1.2: make signoff from a clean checkout; final DEF identical to run 27 and GDS equal by strmcmp; SIGNOFF PASS at the base grade (setup +106.4 ps) and the fast grade (setup +33.9 ps) with 28 checks each; own checks pass; final netlist proved equal; 3051 s with CI and views beside it
29,2026-12-23,1e1955d,signoff --release,33.9,0.0,4.2,0,0,,42934,release bars at both grades: SIGNOFF PASS with 28 checks each in 2939 s; make views passes beside it in 2123 s with its files identical to run 27's
30,2026-12-23,1e1955d,signoff drc (seeds 1 to 8),,,,,0,,,DRC draws of seeds 1 to 8 on the release 1.2 layout: 368 of 667 windows judged over nine draws (55.2%); 0 markers; 221 of the 299 never judged lie over the banks; 5298 s on 4 cores a draw
31,2026-12-24,697c92e,eco (trials A to D),22.0,0.0,5.2,0,,,43362,"ECO stage of the zero answer on the rebuilt 1.2 database: trials at -300.1 and -114.1 ps (the rule's depth and loads on s3_luma/s3_ctx; OR into startable) then +22.3 ps with taps and the closed-flag entry; sign-off failures on a duplicate name, block_busy numbering, bench probes, scan enable fanout and 80 ps clock slew fixed in turn; flow figures of trial D"
32,2026-12-24,ddab3c9,signoff --record (base and fast),34.0,0.0,4.2,0,0,,43362,"working checkout: ilr-eco SIGNOFF PASS at the base grade (setup +106.5 ps) and the fast grade (+34.0 ps) with 29 checks each and frozen 11 of 11; 428 cells added, 0 removed, 0 moved, 803 nets rerouted; area 7030.2 um2; own checks, make equiv-eco (EQUIVALENT), scan shift 16/16, probes and correlation (12.1 ps setup gap) pass"
33,2026-12-24,bc5e8db,signoff (clean checkout),34.0,0.0,4.2,0,0,,43362,"release 1.3: make signoff from a clean checkout; 1.2 final DEF and changed DEF identical to the working build; SIGNOFF PASS ilr-eco-base and ilr-eco-fast with 29 checks each (record within 2%); own checks, make equiv-eco (EQUIVALENT), scan shift 16/16, correlation and probes (12 runs) pass; 119 min on 7 threads beside run 34 and CI"
34,2026-12-24,bc5e8db,signoff --release,34.0,0.0,4.2,0,0,,43362,release bars at both grades on the changed database: SIGNOFF PASS with 29 checks each; 109 min on 7 threads beside run 33
35,2026-12-24,working,signoff (spare trial),34.0,0.0,4.2,0,0,7161.8,44437,first spare layout (sites at the floorplan's points): ilr-spare-base and ilr-spare-fast 29 passed and failed on the record alone (no row yet); 1075 cells added; 170 nets rerouted; 87 of the 900 worst setup ends lost up to about 1 ps
36,2026-12-24,working,signoff --record,34.0,0.0,4.2,0,0,7161.8,44437,release 1.4 stage (sites moved to the emptiest window): SIGNOFF PASS ilr-spare-base and ilr-spare-fast with 29 checks each; 1075 cells added (946 spares and 129 ties); 164 nets rerouted; own checks; check-spares; equiv-spare EQUIVALENT; scan shift 16/16; views check pass
37,2026-12-24,f0d2235,signoff (clean checkout),34.0,0.0,4.2,0,0,7161.8,44437,release 1.4: make signoff from a clean checkout; 13_zero and 14_spare DEFs identical to the working build; SIGNOFF PASS ilr-spare-base and ilr-spare-fast with 29 checks each (record within 2%); own checks; check-spares and its bad copy; equiv-spare EQUIVALENT; scan shift 16/16; correlation; probes; DRC draws of seeds 1 to 8 pass (378 of 667 windows over seeds 0 to 8); exit 0 in 238 min
38,2026-12-24,f0d2235,signoff --release,34.0,0.0,4.2,0,0,7161.8,44437,release bars at both grades on the spare database: SIGNOFF PASS with 29 checks each; 109 min on 7 threads beside run 37
39,2026-12-24,working,metal stage and signoff (trial),21.9,0.0,5.2,0,0,7161.8,44437,first metal fix (12 spares; flow's figures at the fast grade): both band5 flops taken left 23 registers up to 41.7 um from a free spare flop; a cell and a net of one name stopped sign-off's netlist reader; the stage's base-grade report repeated the fast grade; sign-off stopped
40,2026-12-24,working,signoff --record (stopped),34.0,0.0,4.2,0,0,7161.8,44437,13 spares (open3's own scan enable buffer after the review): frozen failed on three chain neighbours and ten unmatched spare names; 15 nets without parasitics and power and IR errors because the renamed registers' names were stored with plain brackets; stopped before gate simulation and DRC
41,2026-12-24,working,signoff --record,34.0,0.0,4.2,0,0,7161.8,44437,release 1.5 (names escaped): SIGNOFF PASS ilr-metal-base and ilr-metal-fast with 29 checks each; 13 cells added and 13 removed (renamed spares); 38 nets rerouted; equiv-metal EQUIVALENT; scan shift 16/16 (chain 6 547 and chain 15 236); correlation 12.1/1.0 ps; check-spares 33.5/29.8 um; metal-layout and metal-masks pass (V1 to V6 and M2 to M7)
42,2026-12-24,8400b36,signoff (clean checkout; stopped),,,,,,,,make signoff from a clean checkout: the flow rebuilt 15_metal in 11 minutes; the sign-off runs were stopped 35 minutes in when make release (run 43) started beside them and the views run: out of memory (the routing check's DRC tile killed with signal 9) and all runs ended
43,2026-12-24,8400b36,signoff --release (stopped),,,,,,,,make release in run 42's checkout beside it; stopped by the same memory exhaustion after its first checks
44,2026-12-24,5b0b241,signoff (clean checkout),34.0,0.0,4.2,0,0,7161.8,44437,release 1.5: make signoff from a clean checkout; 14_spare and 15_metal DEFs identical to the working build; SIGNOFF PASS ilr-metal-base and ilr-metal-fast with 29 checks each (record within 2%) in 62 min side by side; own checks and DRC draws followed
45,2026-12-24,5b0b241,signoff --release,34.0,0.0,4.2,0,0,7161.8,44437,release bars at both grades on the metal database: SIGNOFF PASS with 29 checks each; about 110 min on 7 threads beside run 44 own checks and DRC draws (seeds 1 to 4 pass; 5 to 8 not finished)
46,2026-12-25,86c1941,release 1.5 rebuilt at the head,21.9,0.0,5.2,0,,7161.8,44437,make release-1.5 from frozen/ and eco/ in about ten minutes (flow's figures at the fast grade); power at the fast grade 91.515 mW (sign-off power and ir only) as in run 41; banks' leads 48.6 to 61.6 ps (fast) as in the integration notes; hand-off view of outline pins and M8 to M9 written from its 15_metal.def
47,2026-12-25,working,signoff --record,26.9,0.0,4.7,0,0,7045.9,43340,release 2.0 with the banks' clock gates: SIGNOFF PASS ilr2-base (56.76 mW) and ilr2-fast (58.20 mW) with 29 checks each; frozen 7 of 7 against release 1.5's hand-off view; IR 1.12/1.22%; banks 39.0 to 74.1 ps ahead (fast); hold cells 1039; mutants 28/30 and 20/20 (17 and 22); own checks and make views pass
48,2026-12-25,e8d5079,signoff (clean checkout),26.9,0.0,4.7,0,0,7045.9,43340,release 2.0: make signoff from a clean checkout ended with exit 0 after 91 min; 13_spare.def byte-identical to run 47; SIGNOFF PASS ilr2-base and ilr2-fast with 29 checks each (record 17 of 17); own checks pass; DRC draws of seeds 1 to 8 pass (375 of 667 windows judged over seeds 0 to 8)
49,2026-12-25,e8d5079,signoff --release,26.9,0.0,4.7,0,0,7045.9,43340,release bars at both grades in run 48's checkout after it ended: SIGNOFF PASS ilr2-base and ilr2-fast with 29 checks each in 26 min side by side on 7 threads
50,2026-12-25,f3c3749,CI (clean checkout),,,,,,,,.ci/run with an empty HOME on 8 threads and no other run beside it: passed in 573 s
51,2026-12-25,3a73f94,signoff (release 1.5 at the head),34.0,0.0,4.2,0,0,7161.8,44437,make release-1.5 rebuilt 15_metal.def byte-identical to run 46; signoff/ilr_metal.toml at both grades: SIGNOFF PASS ilr-metal-base and ilr-metal-fast with 30 checks each (lock and record of run 41); own checks of 1.5 not rerun
52,2026-12-25,121d14e to 0546f2e,bench (RTL),,,,,,,,dropped-rows and commit race tests: on release 2.0's RTL errors fails (row beyond the picture's credit not returned) and dropped_rows alone stops (Cr row past the height keeps its credit); ahb and commit_race fail at offset 0 (COMMIT_BUSY 0 with B not taken); on the mended RTL all twelve runs and sim-x pass
53,2026-12-25,working,signoff (working build),28.1,0.0,4.4,0,0,7184.6,44044,release 2.1 flow to 13_spare in about 4 min on 8 threads; sign-off at both grades with release 2.0's bench in the tree: 26 passed and bench coverage mutants gatesim failed on the old base model; --only function checks with the new bench: bench coverage mutants (28/30 and 20/20) gatesim pass and design failed on 14 runs (at most 12); make views passed
54,2026-12-25,0546f2e,signoff (clean checkout),28.1,0.0,4.4,0,0,7184.6,44044,release 2.1: make signoff from a clean checkout in the project's folder ended with exit 0 after 105 min; 13_spare.def byte-identical to run 53; SIGNOFF PASS ilr2-base (57.17 mW) and ilr2-fast (58.64 mW) with 30 checks each (lock and record 17 of 17); IR 0.99/1.05%; hold cells 728; own checks and the four-state run pass; DRC draws of seeds 1 to 8 pass (374 of 667 windows judged over seeds 0 to 8)
55,2026-12-25,0546f2e,signoff --release,28.1,0.0,4.4,0,0,7184.6,44044,release bars at both grades in run 54's checkout after it ended: SIGNOFF PASS ilr2-base and ilr2-fast with 30 checks each in 44 min side by side on 7 threads
56,2026-12-25,33c2ba1,CI (clean checkout),,,,,,,,.ci/run with an empty HOME on 8 threads and no other run beside it: passed in 1206 s (20.1 min; 6 s over the aim); mutant check 920 s of the sign-off part
57,2026-12-25,working,16_mend (release 1.6),-537.4,-2748.4,5.3,,,7161.8,44437,first metal mend of release 1.5 with the dropped rows' terms unregistered: the stage's timing missed setup by 537.4 ps at the fast grade through the count and the credit muxes
58,2026-12-25,working,16_mend (release 1.6),22.1,0.0,5.3,,,7161.8,44437,dropped row starts registered beside the packer; both flops of four spare groups taken: make check-spares failed with 1135 registers beyond 40 um of a free spare flop
59,2026-12-25,working,signoff --record (stopped),22.1,0.0,5.3,0,,7161.8,44437,one flop of most groups: electrical failed (slew 0.3335 ns at the count's clear) and equiv failed on 31 registers (eco/mend_rtl.patch held run 57's RTL); stopped after 30 min
60,2026-12-25,working,signoff --record (stopped),22.2,0.0,5.3,0,,7161.8,44437,clear from an INVx4 and the patch made again: equiv failed on u_packer.drop_cr (a start net matched by random values also held the Cr count's compare); own proof no answer at 3400 s; stopped
61,2026-12-25,working,16_mend (release 1.6),22.1,0.0,5.3,,,7161.8,44437,Cr plane decoded from the plane bits and a 5-bit count after the review: frozen passes with 77 cells added and removed and 156 nets rerouted; check-spares passes (35.0 um); the reviewer's cases give the right credits within the count's range
62,2026-12-25,81735d5,signoff (clean checkout),22.1,0.0,5.3,0,0,7161.8,44437,make signoff-1.6: 16_mend.def byte-identical to run 61; SIGNOFF FAIL at both grades with 28 passed: rtl (u_rowtrack.allocated against the take's idle register) and record (no row); own proof inconclusive at 2476 s; stopped in the own checks
63,2026-12-25,f1e820b,signoff --record,34.0,0.0,4.2,0,0,7161.8,44437,release 1.6 on the working build: take register held at 0 and the counts' RTL enable kept; SIGNOFF PASS ilr-mend-base (87.23 mW) and ilr-mend-fast (91.54 mW) with 29 checks each in 43 min; IR 1.58/1.64%; 77 cells added and removed; 155 nets rerouted; own proof EQUIVALENT in about 90 s; own checks pass
64,2026-12-25,f1e820b,signoff (clean checkout),34.0,0.0,4.2,0,0,7161.8,44437,release 1.6: make signoff-1.6 from a clean checkout in the project's folder; 16_mend.def byte-identical to run 63; SIGNOFF PASS ilr-mend-base and ilr-mend-fast with 30 checks each (lock and record 17 of 17) in 41 min; own checks pass (proof EQUIVALENT; scan shift 16/16; test-mend-bench fails on release 1.5 as expected); DRC draws of seeds 1 to 8 not ended when recorded
65,2026-12-25,working,17_count (release 1.6),-57.5,-193.6,5.3,,,7161.8,44437,count's bits 5 to 11 on the flops of band0 band1 band6 and band7 clocked from leaf 35 30 to 70 um away; the upper bits' zero through band11 on an AND4x1 and a flop output: the stage missed setup at the fast grade at u_rowtrack.chroma_init[1]; leaf 35's own sinks slowed and the packer lost up to 36.8 ps
66,2026-12-25,working,17_count (release 1.6),,,,,,,,seven flops on band0's BUFx4 from leaf 23 and strong drivers east to band9: the stage stopped on band9's AO21 whose tie net would be left with no load
67,2026-12-25,working,17_count (release 1.6),5.0,0.0,5.3,,,7161.8,44437,band9's other AO22 for not positive: the stage met setup by 5.0 ps at the fast grade; the scan link from u_packer.skid_count[1] to bit 5 cost the packer 29.8 ps (word_addr[4])
68,2026-12-25,working,signoff --record,33.7,0.0,4.2,0,0,7161.8,44437,release 1.6 with the seven flops chained after bit 1: stage 22.0 ps as before the change; SIGNOFF PASS ilr-count-base (106.3 ps; 87.26 mW) and ilr-count-fast (33.7 ps; 91.57 mW) with 29 checks each in 41 min; IR 1.58/1.64%; 60 cells added and removed; 91 nets rerouted; own proof EQUIVALENT; check-spares 37.4 um; scan shift 16/16; test-count-bench fails on the first change's RTL as expected; make views passed in 36 min on 3 threads
69,2026-12-26,24dba75,signoff (clean checkout),33.7,0.0,4.2,0,0,7161.8,44437,release 1.6: make signoff-1.6 from a clean checkout; 16_mend.def and 17_count.def byte-identical to run 68; SIGNOFF PASS ilr-count-base and ilr-count-fast with 30 checks each (lock and record 17 of 17) in 41 min; every own check passes (proof EQUIVALENT; scan shift 16/16; test-mend-bench and test-count-bench fail as expected); DRC draws of seeds 1 to 8 pass (380 of 667 windows judged with seed 0); target exit 0 after 111 min
70,2026-12-26,24dba75,signoff --release (clean checkout),33.7,0.0,4.2,0,0,7161.8,44437,release 1.6: make release-bars-1.6 from a second clean checkout after run 69 ended; 17_count.def byte-identical to run 68; SIGNOFF PASS ilr-count-base and ilr-count-fast under the release bars with 30 checks each (lock and record 17 of 17); exit 0 in 35 min side by side on 7 threads
71,2026-12-26,8de3321,CI (clean checkout),,,,,,,,.ci/run with an empty HOME in a clean checkout after runs 69 and 70: passed in 789 s (13.2 min)
72,2026-12-26,841101f,signoff (clean checkout),33.7,0.0,4.2,0,0,7161.8,44437,release 1.6 on a replaced machine with an empty build folder: make signoff-1.6 from a clean checkout outside the project's folder (no lock folder beside it); every stage from synthesis rebuilt in about 15 minutes; 16_mend.def and 17_count.def byte-identical to run 68; SIGNOFF PASS ilr-count-base and ilr-count-fast with 29 checks each (lock not applicable; record 17 of 17) and run 68's figures; every own check passes; DRC draws of seeds 1 to 8 pass (380 of 667 windows); target exit 0 after 128 min
73,2026-12-26,841101f,CI (clean checkout),,,,,,,,.ci/run with an empty HOME in a clean checkout on the replaced machine beside run 72: passed in 1066 s (17.8 min)
74,2026-12-26,841101f,signoff --release (clean checkout),33.7,0.0,4.2,0,0,7161.8,44437,release 1.6 on the replaced machine: make release-bars-1.6 from a clean checkout in the project's folder after run 72 ended; every stage rebuilt from synthesis; 16_mend.def and 17_count.def byte-identical to run 68; SIGNOFF PASS ilr-count-base and ilr-count-fast under the release bars with 30 checks each (lock 2 of 2; record 17 of 17); exit 0 after 52 min on 7 threads
75,2026-12-26,194228a,CI (clean checkout),,,,,,,,.ci/run with an empty HOME in a clean checkout on the replaced machine with no other run beside it: passed in 992 s (16.5 min)
76,2026-12-26,working,bench (simulator),,,,,,,,"release 1.6's bench on copies of its RTL with each of three one-line faults of the frozen RTL (the position generator's reference width, chroma phase 8's first tap, the first skid entry's load): each fails 12 of 12 runs, as does the present bench on the same faults in the project's RTL; CI had built no part of release 1.6; make bench-1.6 and make test-bench-1.6 added to CI; the fault check fails on a fault left unchanged and on a wrong line number"
77,2026-12-26,62557e8,CI (clean checkout),,,,,,,,.ci/run with an empty HOME in a clean checkout with no other run beside it: passed in 745 s (12.4 min); bench-1.6 12 of 12 pass; test-bench-1.6 fails the bench on all 3 faults
78,2026-12-26,0b30fc3,CI (clean checkout),,,,,,,,.ci/run with an empty HOME in a clean checkout with no other run beside it: passed in 760 s (12.7 min); bench-1.6 12 of 12 pass; test-bench-1.6 fails the bench on all 3 faults
