run,date,commit,rotators,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,core_um,utilization_pct,record
r01-size-1,2026-12-21,ebd5539,1,synthesis,,,,,,42981,,,r01-sizing.rst
r01-size-2,2026-12-21,ebd5539,2,synthesis,,,,,,46820,,,r01-sizing.rst
r01-size-3,2026-12-21,ebd5539,3,synthesis,,,,,,49431,,,r01-sizing.rst
r02-place,2026-12-21,ebd5539+rotators3,3,detailed placement,0.0407,0.0,0.0112,,,49431,291.06 x 145.53,57.2,r02-first-placement.rst
r03-route,2026-12-21,914a27d+b4f318b,3,routed; sign-off FAIL,0.096,0.0,0.0014,0,241 (deck; router 0),50067,291.6 x 145.8,59.4,r03-first-signoff.rst
r04-signoff,2026-12-21,70ebfb4,3,whole sign-off stopped,,,,,,50067,291.6 x 145.8,59.4,r05-signoff-pass.rst
r05-signoff,2026-12-21,7f055ab,3,routed and signed off (SIGNOFF PASS),0.0941,0.0,0.0056,0,0,50067,291.6 x 145.8,59.4,r05-signoff-pass.rst
r06-stations,2026-12-21,2edfe9d,3,routed; partial sign-off PASS (slack electrical clocks sdc constrained),0.1176,0.0,0.0084,0,,50067,291.6 x 145.8,,r06-through-bus.rst
r07-read-heads-synth,2026-12-21,c798730,3,synthesis,,,,,,53320,,,r07-read-heads.rst
r07-read-heads-place,2026-12-21,c798730,3,detailed placement (trial on the frozen core),0.0604,0.0,0.0133,,,53320,291.6 x 145.8,59.5,r07-read-heads.rst
r09-signoff,2026-12-21,5e56c4d,3,routed; whole sign-off FAIL (clocks slew 62.9 ps at TT; record),0.0799,0.0,0.0084,0,0,53306,291.6 x 145.8,59.2,r09-read-heads-signoff.rst
r10-encoder-rate,2026-12-21,f8d18e1,3,synthesis,,,,,,50235,,,r10-encoder-rate.rst
r11-signoff,2026-12-21,d332a96,3,routed and signed off (SIGNOFF PASS),0.0864,0.0,0.0083,0,0,53362,291.6 x 145.8,61.8,r11-closing-signoff.rst
r13-release,2026-12-21,adc91e3,3,routed from a clean checkout; release run SIGNOFF PASS,0.0864,0.0,0.0083,0,0,53362,291.6 x 145.8,61.8,r13-release.rst
r14-proofs,2026-12-21,428b238,3,proofs on the release 1.0 layout: equivalence placed and routed; mutant 110; timing models; bus plan (all PASS; the checker on mutant 110 undecided),,,,,,,,,r14-repeatable-proofs.rst
r15-signoff-1.0,2026-12-21,2acdd94,3,release 1.0 rebuilt from a clone; make signoff SIGNOFF PASS,0.0864,0.0,0.0083,0,0,53362,291.6 x 145.8,61.8,r15-release-1.0-signoff.rst
r16-eco1,2026-12-21,f4c8ec0,3,release 1.1 ECO on the routed 1.0 database; partial sign-off (timing, layout, frozen, equiv) pass,0.0864,0.0,0.0076,0,0,53450,291.6 x 145.8,61.8,r16-eco1.rst
r17-eco1-record,2026-12-21,f4c8ec0,3,release 1.1 whole sign-off with --record: SIGNOFF PASS,0.0864,0.0,0.0076,0,0,53450,291.6 x 145.8,61.8,r17-eco1-record.rst
r18-release-1.1,2026-12-21,57f1d9c,3,releases 1.0 and 1.1 from clean checkouts: make signoff PASS for both; 1.1 release run PASS,0.0864,0.0,0.0076,0,0,53450,291.6 x 145.8,61.8,r18-release-1.1.rst
r19-release-1.1,2026-12-22,32aa685,3,release 1.1 at its release commit: make signoff PASS for 1.0 and 1.1; 1.1 release run PASS,0.0864,0.0,0.0076,0,0,53450,291.6 x 145.8,61.8,r19-release-1.1-final.rst
r20-model-resets,2026-12-22,0ac9879,3,timing models of releases 1.1 and 1.0 built again with the port resets' checks free of clock latency; make model-compare PASS with every port bounded (was FAIL; resets 263 ps optimistic),,,,,,,,,r20-model-resets.rst
r21-baseline,2026-12-22,7a698ce,3,rolled-in design on the release flow unchanged; routed (flow timing); 10329 hold cells; leakage 121.87 uW at TT,0.0697,0.0,0.0074,0,0,53450,291.6 x 145.8,,r21-baseline-1.2.rst
r22-hold-causes,2026-12-22,8ab1bf2,3,macro lead; scan re-cut; RVT delay cells for hold; pins from the abstract; routed (flow timing); 2359 hold cells,0.0369,0.0,0.0097,0,0,53450,291.6 x 145.8,,r22-hold-causes.rst
r23-vt-recovery,2026-12-22,a3adff3,3,threshold voltage by slack after the routed hold ECO; routed (flow timing); leakage 33.40 uW at TT; sign-off electrical and slack PASS,0.0338,0.0,0.0126,0,0,53450,291.6 x 145.8,,r23-vt-recovery.rst
r24-record-a3adff3,2026-12-22,a3adff3,3,whole sign-off with --record: SIGNOFF PASS 29 passed; power 89.242 mW,0.0368,0.0,0.0129,0,0,53450,291.6 x 145.8,59.5,r24-release-1.2.rst
r24-release-1.2,2026-12-22,ea16596,3,release 1.2: make signoff PASS (30 passed) and project checks; release run PASS; record run PASS,0.0378,0.0,0.0126,0,0,53450,291.6 x 145.8,60.0,r24-release-1.2.rst
r25-spare-cells,2026-12-22,fa7bac3,3,spare modules of release 1.3 on the release 1.2 flow; routed; sign-off timing groups PASS; power 89.57 mW,0.0332,0.0,0.0118,0,0,,291.6 x 145.8,,r25-spare-cells.rst
r26-clock-structure,2026-12-22,735c5cc,3,macro and station branches from early trunks; mover in rounds; scan walk by distance; routed,,,,0,0,,291.6 x 145.8,,r26-clock-structure.rst
r27-hold-removal,2026-12-22,31c4065,3,shift case on SE pins (all hops timed); hold removal stage after threshold voltage; routed; 1105 hold cells,,,,0,0,,291.6 x 145.8,,r27-hold-removal-shift-timing.rst
r28-spare-review,2026-12-22,87c70b4,3,spare flops joined to leaves after the tree; NAND2 reset; fill rule; routed; power 89.20 mW,,,,0,0,,291.6 x 145.8,,r28-spare-review.rst
r29-integration,2026-12-22,4e2f312,3,release 1.3 flow integrated; routed; sign-off slack electrical clocks power PASS; power 89.576 mW and port skew 25.7 ps over their goals; 834 hold cells,0.0358,0.0,0.0057,0,0,53450,291.6 x 145.8,,r29-integration-1.3.rst
r29-a5-shared-branches,2026-12-22,4e2f312,3,memories of one kind share a clock branch (scratch change); power 89.359 mW,,,,0,0,53450,291.6 x 145.8,,r29-integration-1.3.rst
r29-a6-light-branches,2026-12-22,4e2f312,3,a5 with BUFx6f repeaters and BUFx4f own buffers (scratch change at 4 threads); power 89.235 mW; sign-off slack electrical clocks PASS,0.0405,0.0,0.0112,0,0,53450,291.6 x 145.8,,r29-integration-1.3.rst
r30-shared-branches,2026-12-22,df096c4,3,a6 taken into the flow; same DEF as r29-a6; power 89.235 mW; port skew 26.1 ps over its goal; 824 hold cells,0.0405,0.0,0.0112,0,0,53450,291.6 x 145.8,,r30-shared-branches.rst
r31-routed-port-move,2026-12-22,77effae,3,port registers moved on the routed wires in the ECO stage; port skew 12.5 ps; power 89.236 mW; sign-off slack electrical clocks power PASS; 823 hold cells,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r31-routed-port-move.rst
r32-record-b9df156,2026-12-22,b9df156,3,release 1.3 record run from synthesis in a clean checkout; SIGNOFF PASS 29 passed; same DEF as r31,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r32-release-1.3.rst
r32-signoff,2026-12-22,cd02971,3,make signoff; SIGNOFF PASS 30 passed with every project check,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r32-release-1.3.rst
r32-release,2026-12-22,cd02971,3,make release; SIGNOFF PASS 30 passed with the release bars and every project check,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r32-release-1.3.rst
r32-record,2026-12-22,cd02971,3,make record; SIGNOFF PASS 29 passed; runs/signoff.csv unchanged,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r32-release-1.3.rst
r33-trial-1,2026-12-23,,3,eco2 stage; silence ORed in front of the gates; first placement,-0.4636,,0.0121,0,0,53450,291.6 x 145.8,,r33-eco2.rst
r33-trial-2,2026-12-23,,3,eco2 stage; gated word selects at the buffers' inputs,-0.0688,,0.0121,0,0,53450,291.6 x 145.8,,r33-eco2.rst
r33-trial-3,2026-12-23,,3,eco2 stage; silence register loaded with the bit's next value,-0.0216,,0.0121,0,0,53450,291.6 x 145.8,,r33-eco2.rst
r33-trial-4,2026-12-23,,3,eco2 stage; gates lifted and taken into an OR's register input,0.0150,0.0,0.0121,0,0,53450,291.6 x 145.8,,r33-eco2.rst
r33-eco2,2026-12-23,0180a96,3,eco2 stage; start's leg weighed; layout tool's timing on extracted wires,0.0241,0.0,0.0121,0,0,53450,291.6 x 145.8,,r33-eco2.rst
r33-signoff-1,2026-12-23,c68823e,3,signoff penichel_utc_eco2; SIGNOFF FAIL: frozen on M1 vias; power and gatesim builds killed,0.0408,0.0,0.0112,0,0,53443,291.6 x 145.8,,r33-eco2.rst
r33-partial,2026-12-23,,3,signoff penichel_utc_eco2 --only frozen gatesim power ir; all four pass (power 89.237 mW),,,,0,0,53443,291.6 x 145.8,,r33-eco2.rst
r34-record,2026-12-23,0180a96,3,signoff penichel_utc_eco2 --record; SIGNOFF PASS 30 passed; runs/signoff.csv gains release 1.4,0.0408,0.0,0.0112,0,0,53443,291.6 x 145.8,,r34-release-1.4.rst
r34-signoff-1.3,2026-12-23,0180a96,3,signoff penichel_utc; SIGNOFF PASS 30 passed; project checks pass at 7fa8825,0.0408,0.0,0.0112,0,0,53450,291.6 x 145.8,,r34-release-1.4.rst
r34-signoff-1.4,2026-12-23,7fa8825,3,make eco2-signoff; SIGNOFF PASS 31 passed with the project checks and the changed-mask list,0.0408,0.0,0.0112,0,0,53443,291.6 x 145.8,,r34-release-1.4.rst
r34-release-1.4,2026-12-23,7fa8825,3,make eco2-release; SIGNOFF PASS 31 passed with the release bars,0.0408,0.0,0.0112,0,0,53443,291.6 x 145.8,,r34-release-1.4.rst
r35-place,2026-12-23,2e5eaa4,3,detailed placement (compact floorplan),0.0525,0.0,0.0133,,,53438,267.84 x 133.92,70.3,r35-compact-floorplan.rst
r35-route,2026-12-23,2e5eaa4,3,global route,,,,63,,53438,267.84 x 133.92,70.3,r35-compact-floorplan.rst
r35-gds,2026-12-23,2e5eaa4,3,final (flow timing),0.0347,0.0,0.0103,,0,53438,267.84 x 133.92,70.3,r35-compact-floorplan.rst
r35-signoff,2026-12-23,2e5eaa4,3,signoff penichel_utc_compact; SIGNOFF FAIL 27 passed; failed rebuilt record goals (power_mw 89.266),0.0412,0.0,0.0101,0,0,53424,267.84 x 133.92,,r35-compact-floorplan.rst
r36-gds,2026-12-23,65dbd42,3,final (flow timing),0.0341,0.0,0.0091,,0,53438,267.84 x 133.92,70.5,r35-compact-floorplan.rst
r37-gds,2026-12-23,cf3d620,3,final (flow timing); power_mw 89.578 by signoff --only power,0.0346,0.0,0.0111,,0,53438,267.84 x 133.92,,r35-compact-floorplan.rst
r38-gds,2026-12-23,0908853,3,final (flow timing); power_mw 89.235 by signoff --only power,0.0346,0.0,0.0111,,0,53438,267.84 x 133.92,,r39-spare-clock-power.rst
r39-gds,2026-12-23,40695f3,3,final (flow timing); spare flops on ungated leaves; power_mw 89.831 by signoff --only power,0.0338,0.0,0.0109,,0,53438,267.84 x 133.92,,r39-spare-clock-power.rst
r40-gds,2026-12-23,40695f3+ndr,3,final (flow timing); all clock nets double-spaced; power_mw 89.837 by signoff --only power,0.0343,0.0,0.0108,,0,53438,267.84 x 133.92,,r39-spare-clock-power.rst
r41-gds,2026-12-23,4b038de+lattice,3,final (flow timing); 73 spare modules; power_mw 89.450 by signoff --only power,0.0342,0.0,0.0088,,0,53438,267.84 x 133.92,,r39-spare-clock-power.rst
r42-gds,2026-12-23,b3b240f,3,final (flow timing); 56 spare modules,0.0343,0.0,0.0102,,0,53438,267.84 x 133.92,,r39-spare-clock-power.rst
r42-signoff,2026-12-23,b3b240f,3,signoff penichel_utc_compact; SIGNOFF FAIL 27 passed; failed rebuilt record goals (power_mw 89.429),0.0384,0.0,0.0101,0,0,53424,267.84 x 133.92,,r39-spare-clock-power.rst
r43-gds,2026-12-23,8090fb8,3,final (flow timing); engine lead-time change; 50 spare modules,0.0344,0.0,0.0099,,0,53938,267.84 x 133.92,,r43-engine-lead-times.rst
r43-signoff,2026-12-23,8090fb8,3,signoff penichel_utc_compact; SIGNOFF FAIL 27 passed; failed rebuilt record goals (power_mw 89.377),0.0388,0.0,0.0099,0,0,53924,267.84 x 133.92,,r43-engine-lead-times.rst
r44-gds,2026-12-23,78bdcaf+margin37,3,final (flow timing); power recovery margin 37 ps; power_mw 89.294 by signoff --only power,0.0340,0.0,0.0099,,0,53938,267.84 x 133.92,,r43-engine-lead-times.rst
r45-gds,2026-12-24,bae9b06,3,final (flow timing); margin 35 ps and clock gates on the engine's new registers; power_mw 89.287 by signoff --only power; 963 hold cells,0.0346,0.0,0.0094,,0,53899,267.84 x 133.92,,r43-engine-lead-times.rst
r46-gds,2026-12-24,55e0ff9,3,final (flow timing); test_mode drivers at x2; 966 hold cells,0.0344,0.0,0.0091,,0,53899,267.84 x 133.92,,r43-engine-lead-times.rst
r46-record,2026-12-24,55e0ff9,3,signoff penichel_utc_compact --record; SIGNOFF OPEN 28 passed; goals open (power_mw 89.291),0.0311,0.0,0.0081,0,0,53885,267.84 x 133.92,,r43-engine-lead-times.rst
r46-clean-signoff,2026-12-24,b951795,3,make signoff from a clean checkout with an empty build; SIGNOFF OPEN 29 passed; goals open (power_mw 89.291); project checks pass,0.0311,0.0,0.0081,0,0,53885,267.84 x 133.92,,r43-engine-lead-times.rst
r46-release,2026-12-24,b951795,3,signoff penichel_utc_compact --release; SIGNOFF FAIL 29 passed; failed goals (power_mw 89.291),0.0311,0.0,0.0081,0,0,53885,267.84 x 133.92,,r43-engine-lead-times.rst
r47-layout,2026-12-24,df07d27,3,make gds; flow final setup +34.2 ps hold +11.4 ps; 861 hold cells,0.0342,0.0,0.0114,0,0,58119,267.84 x 133.92,,r47-engine-flags.rst
r47-record,2026-12-24,f051dba,3,signoff penichel_utc_compact --record; SIGNOFF OPEN 28 passed; goals open (power_mw 89.451); project checks pass,0.0352,0.0,0.0103,0,0,58517,267.84 x 133.92,,r47-engine-flags.rst
r48-layout,2026-12-24,124bdd8,3,make gds with the engine's clock gates; flow final setup +34.3 ps hold +12.6 ps; 647 hold cells,0.0343,0.0,0.0126,0,0,58425,267.84 x 133.92,,r47-engine-flags.rst
r48-record,2026-12-24,4e5877f,3,signoff penichel_utc_compact --record; every check passed and every goal met (power_mw 88.863); SIGNOFF FAIL on the stale pending row alone; project checks pass,0.0339,0.0,0.0124,0,0,58425,267.84 x 133.92,,r47-engine-flags.rst
r48-clean-signoff,2026-12-24,dd5184a,3,make signoff from a clean checkout with an empty build; layout bit-identical to r48; SIGNOFF PASS 30 passed; project checks pass; 81 min,0.0339,0.0,0.0124,0,0,58425,267.84 x 133.92,,r47-engine-flags.rst
r48-release,2026-12-24,dd5184a,3,make release on the clean build of dd5184a; SIGNOFF PASS 30 passed; project checks pass; 68 min,0.0339,0.0,0.0124,0,0,58425,267.84 x 133.92,,r47-engine-flags.rst
r49,2026-12-24,b450049,3,record run of the engine's hand-over mend; SIGNOFF PASS 29 passed; every goal met; project checks pass,0.0323,0.0,0.0123,0,0,58321,267.84 x 133.92,,r49-handover-clear.rst
r49-clean-signoff,2026-12-24,05d4faf,3,make signoff from a clean checkout with an empty build; layout bit-identical to r49; SIGNOFF PASS 30 passed; project checks pass; 92 min,0.0323,0.0,0.0123,0,0,58321,267.84 x 133.92,,r49-handover-clear.rst
r49-release,2026-12-24,05d4faf,3,make release on r49's build; SIGNOFF PASS 30 passed; project checks pass; 113 min,0.0323,0.0,0.0123,0,0,58321,267.84 x 133.92,,r49-handover-clear.rst
