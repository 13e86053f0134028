run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,result
001-trial-synthesis,524b520,synthesis,,,,,,8133,53328 cells and 16294 registers; clock met by the estimate with 10 ps to spare
002-reset-endpoints,working tree before 524b520,placement,,,,,,,stopped: 2 unconstrained endpoints at the reset synchronizers
003-pin-strips,working tree before 524b520,placement,94.4,0.0,-4.9,,not run,10210,strips at 0% density after detailed placement; 42% once removed before it
004-full-placement,9797114,placement,106.7,0.0,-4.8,0.0995,not run,10294,early sign-off passed; equivalence proved; floorplan check open on chain length only
005-north-pins,9797114,placement,94.0,0.0,-6.2,0.0984,not run,10396,scan port pairs kept clear of the centre group on the north edge; pin order recorded
006-thirty-chains,ece113a,placement,59.2,0.0,-5.3,0.0989,not run,10352,"30 scan port pairs: chains of 542 and 556 flops; CI in a fresh clone 394 s, all steps passed"
007-first-routed-layout,63b4931,final,72.2,0.0,6.0,0,0,10274,flow b125245: no overflow after the gap and layer adjustments; 0 router violations with the register file abstract copy; SS and FF from the flow's own extraction
008-own-checks,a88d79f,placement,85.7,0.0,-6.8,0.0991,not run,10293,own checks 8 passed here and on a placement of e4f34b5: 30 chains shift; no unknown control output after reset; SLVT 3.2%; utilization 51.71%
009-whole-signoff-rev-a,63b4931,signoff (700f757),76.4,0.0,7.8,0,0,10311,whole sign-off: 28 checks passed; record open (no --record row); IR 2.36%; skew 39.0 ps and insertion 277.4 ps at SS
010-lock-slots,4a565fb,synthesis,,,,,,,cells 48707/49893/51896/54246 at 4/6/8/10 slots; 6 chosen
011-recorded-signoff,63b4931,signoff (700f757),76.4,0.0,7.8,0,0,10311,29 checks passed; record failed only on its own obsolete pending row; figures recorded in runs/signoff.csv
012-signoff-pass-rev-a,63b4931,signoff (700f757),76.4,0.0,7.8,0,0,10311,SIGNOFF PASS: 30 checks passed with the recorded figures and an empty pending list; own checks not rerun
013-review-cases,1ca498b,signoff (1307e7c),53.9,0.0,11.4,0,0,10467,whole sign-off with --record: every check but faults passed (three patches lacked the deliberate test bug line); faults 4 of 4 on their own; CQEs 0.4 a cycle with arms on a busy CQ macro
014-signoff-pass-review-cases,1ca498b,signoff (dbd7be0),53.9,0.0,11.4,0,0,10467,make signoff from a clean checkout: SIGNOFF PASS and all own checks passed
015-cq-macro-select,22c20b6,signoff (22c20b6),109.4,0.0,7.9,0,0,10541,make signoff --record from a clean checkout: SIGNOFF PASS and all own checks passed; parity CQ macro select and three-entry write buffer; CQEs paired_cq 0.4995 and one_macro 0.40
016-release-1.0,22c20b6,signoff (08c4e6d),109.4,0.0,7.9,0,0,10541,"make signoff from a clean checkout: SIGNOFF PASS for revision A and for revision B (setup +109.4 ps, hold +7.9 ps, 0.85% of instances disturbed, cell area 10559 um2), every own check passed; --release: SIGNOFF PASS on both"
017-grade-first-layout,22c20b6,final (8d1c519),51.2,0.0,6.9,0,not run,10484,1 GHz grade on the frozen RTL with revision A's settings: setup met at every corner and port at the first placement and in sign-off's timing; 5 hold buffers over the slew limit; bench moderation run fails on its 8-cycle tmr_clk assumption
018-grade-hold-cells,22c20b6,final (da03fdb),41.2,0.0,6.9,0,not run,10642,"grade with HB3xp67 and HB4xp67 only and 7/18 ps hold margins, design repair after the last hold pass: electrical 13 of 13, slack 36 of 36"
019-grade-signoff,22c20b6,signoff (da03fdb),41.2,0.0,6.9,0,0,10642,"whole sign-off of the grade with --record: every layout, timing, power and structure check passed (120.1 mW, IR 2.69% VDD); bench moderation run fails on its 8-cycle tmr_clk assumption in bench, coverage, mutants and gatesim, listed open"
020-release-1.1,22c20b6,signoff (6575579),41.2,0.0,6.9,0,0,10642,"make signoff from a clean checkout: SIGNOFF PASS for revisions A and B with --release (DEFs equal to run 016), SIGNOFF OPEN for the 1 GHz grade on the listed bench rows, every own check passed; grade --release: SIGNOFF FAIL on those rows alone"
021-release-1.2,22c20b6,signoff (18d35e6),41.2,0.0,6.9,0,0,10642,make signoff --release from a clean checkout with the bench's clk-per-tmr_clk ratio from both periods: SIGNOFF PASS for revisions A and B and the 1 GHz grade (bench 16 of 16; coverage 99.2/99.0%; mutants 27 of 30 and 20 of 20 at 1.0 ns); DEFs equal to runs 016 and 019; every own check passed with hold on the sign-off's extraction
022-compact-first-placement,22c20b6,groute (working tree before cc1212f),41.4,0.0,15.0,0,not run,9965,"compact outline at 64.91% on a 231.120 x 146.070 um die, CQ pair at the south-west: placement +88.2 ps at SS, every port group and long path met at each corner; static drop 1.11% VDD with the 6 um mesh against 1.76% with revision A's grid; global route without overflow, band M4 70.5% with 279 crossing nets; tag strip at 57% against its 50% bound"
023-compact-first-layout,22c20b6,final (c1ffefc),95.9,0.0,13.2,0,0,10745,"first layout: sign-off 29 passed, record missing, FF hold +5.9 ps on the sign-off's extraction; tag strip bound at 30%, the grade's hold margins and a hold ECO on the routed layout in both modes: FF hold +11.5 ps, tag strip 44%, no router violation, west edge clear of violations from the fifth iteration"
024-compact-signoff,22c20b6,signoff (c1ffefc),108.0,0.0,12.0,0,0,10745,"whole sign-off of the compact outline with --record: SIGNOFF PASS, 29 passed (96.3 mW, IR 1.31% VDD, 690,481 um of wire); own checks 11 of 11 with FF hold +11.5 ps on the sign-off's extraction, clock tree, floorplan, equivalence and views passed; SS SPEF view equal to the sign-off's"
025-release-1.3,22c20b6,signoff (3c17e31),41.2,0.0,6.9,0,0,10642,"make signoff --release from a clean checkout, sign-offs two at a time: SIGNOFF PASS for revisions A and B, the 1 GHz grade and the compact outline (bench 16 of 16, coverage 99.2/99.0%, mutants 27 of 30 and 20 of 20 in each); DEFs equal to runs 016, 019 and 023; every own check passed; 11,131 s. The first attempt from 6dc3fe7, four sign-offs side by side, ran out of memory"
026-cqrf-first-placement,de8bb52,groute (3f4ac1e),20.5,0.0,12.4,0,not run,9958,"register-file derivative: 50,685 cells and 15,586 registers from synthesis; four fakeregfile_128x64 in one row as two facing pairs; placement +90.1 ps at SS against revision A's +99.1, every port group and new path met at each corner (file read to the CQE address +116.5 ps, file select +146.7 ps); static drop 2.28% VDD with revision A's powers, as revision A; global route without overflow; revision A's netlist and the four released DEFs equal to release 1.3"
027-cqrf-first-layout,de8bb52,final (3f4ac1e),42.5,0.0,14.5,0,0,10597,"first layout: FF hold -2.4 ps on the flow's extraction at scan_in, rd_data and cmp_data inputs; cmp_ register clocked 20.3 ps after the budget reference at FF (compact 46.7); hold ECO at 8 ps margin added 1,608 cells: FF hold +14.5 ps on the sign-off's extraction, own checks 11 of 11, no router violation"
028-cqrf-signoff,de8bb52,signoff (3f4ac1e),67.0,0.0,14.5,0,0,10597,"whole sign-off of the register-file derivative with --record: SIGNOFF OPEN, 27 passed, power and IR stopped by the locked limits' assumed power for fakeram_256x64, which the derivative does not hold; bench 16 of 16 with 0.50 CQE a cycle in every busy-CQ run, coverage 99.15/99.03%, mutants 27 of 30 and 20 of 20, six faults caught; own checks 11 of 11 with FF hold +14.5 ps, clock tree, floorplan, equivalence and views passed; own drop estimate 2.28% VDD"
029-release-1.4,22c20b6 and de8bb52,signoff (62836bc),67.0,0.0,6.9,0,0,10597,"make signoff --release from a clean checkout, 12,833 s: SIGNOFF PASS for revisions A and B, the 1 GHz grade and the compact outline with every own check passed (bench 16 of 16 with the derivative's five directed runs); the register-file derivative 28 passed and failed power and IR on its locked limits' fakeram_256x64 entry, not signed off; all five final DEFs equal to runs 016, 019, 023 and 027"
030-power-estimate,22c20b6 and de8bb52,final (6e0ca9a),,,,,,,"own power estimate on the release 1.4 layouts, bench workload window simulated on the final netlists, typical corner, assumed macro power added: derivative 114.04 mW (register-file views 17.74 mW against 4.58 for the two CQ-state macros), revision A 98.94 mW against its sign-off's 96.41; static drop at those powers 2.28% VDD / 2.23% VSS in the derivative, 2.28% / 1.66% in revision A, within 3%; the derivative's hold ECO cells delay 1,094 scan inputs and 376 data inputs"
031-hold-eco-ends,de8bb52,route and signoff (316824b),67.0,0.0,14.5,0,0,10597,"hold slack before the hold ECO of the register inputs its functional pass delays: derivative 52 of 1,470 under the 8 ps margin and 1,418 meeting it (1,087 scan inputs), compact outline 17 of 732 under it; the rest is the repair's padding of ends that meet the margin; derivative sign-off part with the power estimate and judged drop: SIGNOFF OPEN on power and ir (locked limits), 114.04 mW, 2.28% VDD and 2.23% VSS, every own check passed once the views were built"
032-staging-sweep,22c20b6 and de8bb52,bench (4213a82),,,,,,,"fetch_race's staging sweep credited each round to the last WQE fetch of any QP, so one entry went untested at the sign-off's seed and the doorbell-seen mutant of that entry survived; fixed, plus run idle_credit; bench 16 of 16, gate-level runs 24 of 24 and mutants 28 of 30 and 20 of 20 in all five configurations, coverage unchanged, every bench figure unchanged, faults 5 of 5 (A) and 6 of 6 (derivative)"
033-shift-links,22c20b6 and de8bb52,route (5d37e23),,,,,,,"scan inputs within 30 ps of hold at FF on the routed layouts: under 15 ps 169 (revision A), 276 (derivative), 67 (compact outline), 40 (grade); neighbouring registers, median skew -0.9 to +2.2 ps; mean launch-to-input delay 45.02 and 45.27 ps on revision A's outline against 46.86 and 46.44 on the compact outline and the grade at a like requirement; the derivative's count is revision A's outline's, not its memories'; final DEFs as release 1.4"
034-main-signoff,22c20b6 and de8bb52,signoff (0bd823a),67.0,0.0,14.5,0,0,10597,"make signoff of main from a clean checkout, 122 min, exit 0: SIGNOFF PASS for revisions A and B, the grade and the compact outline, SIGNOFF OPEN for the derivative on power and ir only (locked limits); every own check passed; bench 16/16, gatesim 24/24, mutants 28/30 and 20/20 in all five; final DEFs as release 1.4; derivative stand-ins 114.04 mW, 2.28% VDD, 2.23% VSS"
035-cqrf-spares-placement,de8bb52,placement (911c914),72.9,0.0,-3.9,,not run,9893.5,"derivative with 49 spare clusters (1225 cells, 151.5 um2, 98 flops, 4 on tmr_clk) on an 11 x 7 grid of 23.49 x 23.07 um; floorplan check 51 of 51 with the spare items, chains 522 and 560; the cluster-missing case fails; a cluster centre in a pin strip first raised it to 60%, fixed by moving centres out of strips"
036-cqrf-spares-signoff,de8bb52,signoff (911c914),130.3,0.0,7.8,0,0,10533.4,"SIGNOFF PASS for the derivative with spares, 29 passed, with the mended limits; power 111.50 mW (own estimate 113.94), drop 2.20% VDD and 2.94% VSS; hold ECO at the loads: 3 cells for 3 inputs (52 for 52 on release 1.4's routed layout, against 1,470 delayed there); every own check passed"
037-release-1.5,22c20b6 and de8bb52,signoff --release (bb6eb28),130.3,0.0,7.8,0,0,10533.4,"release 1.5 from a clean clone, 116 min, exit 0: SIGNOFF PASS for revisions A and B, the 1 GHz grade, the compact outline and the derivative with spare cells, every own check passed; the four released final DEFs equal release 1.4's, the derivative's equals run 036's (411eb0ff); a first start was stopped after two of its sign-offs were killed for memory"
038-eco-cqrf-signoff,de8bb52 with eco/qps_cqrf_eco,signoff (cec4c8b),60.6,0.0,7.8,0,0,10533.4,"metal-only change qps_cqrf_eco: SIGNOFF PASS 30 passed with --record; frozen 0 cells added/removed/resized/moved, 280 nets rerouted (ceiling 282), only M1-M4 and V1-V3 differ; 188 spare gates and 18 spare flops in 13 clusters; own equivalence with the patched RTL inconclusive (spare flop names), pending"
039-ready-tree-clears,7562e5b,final (b8020f4),85.5,0.0,8.5,0,0,10780.2,"bench clears run 0.8995 doorbells a cycle on the single clear queue (bench of dd3c87f), 1.0 with a clear queue per leaf macro and merged row writes; ready tree alone (make ready-tree-rates) 0.5000 to 0.9618 before and 0.9350 to 1.0000 after over six doorbell patterns; tree 1,478.3 um2 against 1,164.9 synthesized alone; all five configurations laid out in a scratch checkout with the flow's extraction: A +85.5 ps SS and FF hold +5.0 to +8.5 ps with a new routed hold ECO of 4 cells, grade +20.9 and +10.0, compact +40.2 and +8.4 with two edges one track over the adjusted capacity let through, derivative +68.6 and +8.0 with one; compact starting utilization 65.99% outside its band (pending)"
040-signoff-92c36eb,7562e5b,signoff (92c36eb),52.0,0.0,6.1,0,0,10783.5,"one build of the five configurations and a whole sign-off of each with --record: SIGNOFF PASS for revisions A (29 passed) and B (30), the grade (29), the compact outline (29) and the derivative (29); setup at SS +52.0, +52.2, +111.8, +79.6 and +129.2 ps, FF hold +6.1, +6.5, +10.1, +8.9 and +7.8 ps; doorbells 1.0 in clears everywhere; own checks all passed but the compact outline's utilization (65.99% at the floorplan, 70.31% routed, pending) and its band bad case, since redrawn; a release attempt on 8ca7079 was stopped after cmp_data[21] and [23] met their registers without a port buffer"
041-ready-tree-held-sets,3f8e64f,final (3f8e64f),107.5,0.0,8.9,0,0,11179.5,"bench clears run over six patterns 0.5015 doorbells a cycle on the tree of 7562e5b (QPs each alone in a row of one leaf macro, in turn) and 0.9998 or more with the head clear's first read and the held sets; ready tree alone (make ready-tree-rates, now with a reference of the bits) 1.0000 in eight patterns, 0.8259 and 0.8317 with each doorbell to another row of one macro and the clears in rows that keep a bit (pending); all five configurations laid out with the flow's extraction: A +107.5 ps SS and +8.9 ps FF hold, B +107.1 and +8.9, grade +24.9 and +8.8, compact +54.9 and +8.6, derivative +42.7 and +8.0, 0 router violations; compact starting utilization 66.78% (pending)"
042-signoff-3f8e64f,3f8e64f,signoff (3f8e64f; derivative dd0d998, grade 5f17686),128.5,0.0,7.7,0,0,11179.5,"one build of the five configurations and a whole sign-off of each with --record: SIGNOFF PASS for revisions A (29 passed) and B (30), the grade (29), the compact outline (29) and the derivative (29); setup at SS +128.5, +128.1, +34.4, +71.4 and +49.3 ps, FF hold +7.7, +8.1, +10.0, +9.1 and +8.4 ps; doorbells in clears 0.9998 or more everywhere; own checks all passed but the grade's routed utilization (55.70%, and 55.44% at 5f17686 with revision A's hold margins, pending), the compact outline's (66.78% at the floorplan and 71.48% routed, pending) and its band bad case, since redrawn, and the derivative's FF hold at 3f8e64f (+5.1 ps), repaired at dd0d998 with the routed hold repair at 11 ps; mutants 27 of 30 and 19 of 20, 28 of 30 with the bench's wb_order run"
043-ready-tree-pick-pause,9e59992,final (9e59992),61.2,0.0,8.9,0,0,11624.3,"bench clears run over eleven patterns 0.8457 doorbells a cycle on the tree of 3f8e64f (256 QPs in 128 rows of one leaf macro at random; bench of 5ede5f4) and row_changes 0.7776, both 1.0000 with clear queues of sixteen entries, heads urgent after 255 cycles or fourteen entries and no picks from a macro's rows while eight entries wait; busy QPs beside the rung ones issue 0.1220 WQE a cycle against 0.2542; ready tree alone 0.9995 or more in seventeen patterns; synthesis 58,639 cells, 20,411.6 um2 (+409 um2); all five configurations laid out with the flow's extraction: A +61.2 ps SS and +8.9 ps FF hold, B +60.0 and +8.7, grade +38.9 and +9.2, compact +38.1 and +8.5, derivative +55.2 and +11.1, 0 router violations; routed utilization A 56.03%, B 56.04%, grade 56.30%, compact 72.72%, derivative 55.64%, over the own ceilings (pending)"
044-signoff-505f265,9e59992,signoff (505f265; compact 4bd99fd),74.2,0.0,8.9,0,0,11624.3,"one build of the five configurations (run 043) and a whole sign-off of each with --record: SIGNOFF PASS for revisions A (29 passed) and B (30), the grade (29), the compact outline (29) and the derivative (29); setup at SS +74.2, +74.2, +53.0, +50.8 and +68.9 ps, FF hold +8.9, +8.9, +9.7, +10.5 and +9.9 ps; doorbells 1.0000 in clears and row_changes everywhere; mutants 28 of 30 and 19 of 20 in each; own checks all passed but the routed utilization (A 56.03%, B 56.04%, grade 56.30%, compact 72.72%, derivative 55.64%, pending) and the compact band at the floorplan (68.11%, pending); the compact band's bad case redrawn at 63.95% (4bd99fd)"
045-release-1.6,9e59992,release (e21f4a4),74.2,0.0,8.9,0,0,11624.3,"make signoff SIGNOFF_FLAGS=--release in a fresh clone: SIGNOFF PASS for revisions A (30 passed) and B (31), the grade (30), the compact outline (30) and the derivative (30); exit 2 on the own utilization checks only (pending); a first start stopped on a full disk"
