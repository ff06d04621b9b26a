date,level,revision,stage,commit,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
2026-12-21,slice,base,synthesis,58ba566,13218,5825.1,-0.024,-0.221,,,,LANES=2 with the slice RTL before its first commit
2026-12-21,slice,final,synthesis,58ba566,15935,6143.3,-0.025,-0.315,,,,base RTL with eco/final.patch
2026-12-21,slice,base,synthesis,58ba566,7021,2988.8,-0.016,-0.048,,,,LANES=1 for the lane count only
2026-12-21,rebalancer,base,synthesis,58ba566,25493,6553.2,-0.041,-0.642,,,,
2026-12-21,engine,base,synthesis,58ba566,7692,1080.7,0.000,0.000,,,,top logic alone with the partitions as black boxes
2026-12-21,slice,base,place,0807ed9,17489,6361.4,-0.0348,-0.2585,0.0071,0,,54.0% of 58.32 x 206.28 um; ideal clocks
2026-12-21,slice,final,place,0807ed9,20196,6680.0,-0.0382,-0.2284,0.0074,0,,56.7%; macros and pins from the base
2026-12-21,rebalancer,base,place,0807ed9,30671,7530.6,-0.0280,-0.3826,0.0067,0,,62.1% of 64.368 x 206.28 um less the keep-out
2026-12-21,rebalancer,final,place,0807ed9,30671,7530.6,-0.0280,-0.3826,0.0067,0,,netlist equals the base
2026-12-21,engine,base,place,0807ed9,15982,1571.9,0.0000,0.0000,-0.0065,0,,top cells only; 332.208 x 221.472 um; partitions from placed views
2026-12-21,engine,final,place,0807ed9,16005,1572.4,0.0000,0.0000,-0.0064,0,,top cells only; macros and pins from the base
2026-12-21,engine,final,place,0807ed9,,,-0.2876,,,11230,,failed: port feed wires buffered into the channels
2026-12-21,slice,base,place,bcfedc7,,,-0.0117,,,0,,per-lane address copies and a 300 ps top share on ctl inputs
2026-12-21,slice,final,place,bcfedc7,,,0.0000,,,0,,per-lane address copies and a 300 ps top share on ctl inputs
2026-12-21,slice,base,route,194c423,20464,2918.0,0.000,0.000,0.0092,0,0,first full pass: scan stitched; SRAMs on leaf-level clock buffers; 4388 hold buffers; whole sign-off on the layout ran
2026-12-21,rebalancer,base,route,194c423,33384,5860.3,0.000,0.000,0.0046,0,0,first full pass: 40 chains of up to 208 flops; 3817 hold buffers
2026-12-21,engine,base,route,194c423,13513,1715.2,0.000,0.000,0.0103,0,0,first full pass on the partitions' routed views; top's own cells; 2155 hold buffers
2026-12-21,slice,base,signoff,194c423,20464,2918.0,0.000,0.000,0.0090,0,0,second whole sign-off FAIL: timing DRC and LVS pass; IR drop 1.67% over 0.8%; gatesim and mutants open
2026-12-21,rebalancer,base,signoff,194c423,33384,5860.3,0.000,0.000,0.0056,0,0,whole sign-off FAIL: layout and timing pass; unread inputs coverage mutants and gatesim open
2026-12-21,engine,base,signoff,194c423,13513,1715.2,0.000,0.000,0.0105,0,0,whole sign-off FAIL: timing DRC and LVS pass; port buffers and VSS drop 2.57% fail; run alone in 27 minutes
2026-12-21,rebalancer,base,route,d26b46c,33281,5867.1,0.000,0.000,0.0095,0,0,48 scan chains after the RTL change: longest 174; flops held in LVT; not yet signed off
2026-12-21,engine,base,route,d26b46c,13595,1727.6,0.000,0.000,0.0036,0,0,126 scan chains; reset synchronizer flops held in LVT; not yet signed off
2026-12-21,slice,base,eco,49a0c8d,20421,2934.5,0.000,0.000,0.0113,0,0,second pass: SRAM M5 grid every 0.384 um and core M5/M6 every 2.7 um; ECO stage 632 cells
2026-12-21,slice,final,eco,49a0c8d,23752,3296.9,0.000,0.000,0.0120,0,0,final revision on the base places; compare_revisions PASS
2026-12-21,rebalancer,base,eco,49a0c8d,33184,5810.9,0.000,0.000,0.0117,0,0,second pass: keep-out moved with the partition row; ECO mended hold -5.8 ps at FF; 676 cells
2026-12-21,rebalancer,final,eco,49a0c8d,33184,5810.9,0.000,0.000,0.0117,0,0,final revision equals the base; compare_revisions PASS
2026-12-21,engine,base,eco,fbfa45d,16204,1891.8,0.000,0.000,0.0119,0,0,second pass on the RTL that reads apb_penable: 8-row port buffer band; channels 8.64 um; 335.664 x 223.776 um; M8/M9 bump grid; ECO 221 cells
2026-12-21,engine,final,eco,fbfa45d,17487,1962.0,0.000,0.000,0.0108,0,0,final revision on the base places and the RTL that reads apb_penable; ECO keeps 5 ps of setup; compare_revisions PASS
2026-12-21,slice,base,signoff,49a0c8d,20421,2934.5,0.000,0.000,0.0111,0,0,second pass whole sign-off OPEN: 26 checks pass with IR 0.51%; gatesim (member-state assertion) and mutants open; 11 min 49 s alone
2026-12-21,rebalancer,base,signoff,49a0c8d,33184,5810.9,0.000,0.000,0.0109,0,0,second pass whole sign-off FAIL: 24 checks pass with IR 0.54%; coverage and gatesim pass under stale pending rows; mutants cannot run; 11 min 57 s alone
2026-12-21,engine,base,signoff,fbfa45d,16204,1891.8,0.000,0.000,0.0116,0,16,second pass whole sign-off FAIL: electrical port buffers and IR 1.23% pass at 681 mW; drc M9.W.5 on the 16 um M9 straps; mutants cannot run; 19 min 13 s alone
2026-12-21,engine,base,signoff,fbfa45d,16204,1891.8,0.000,0.000,0.0119,0,0,second pass with three 2 um M9 straps a bump column: --only power,ir 1.38% PASS and --only drc PASS (M9.W.5 gone); whole run not repeated
2026-12-21,slice,base,signoff,5f86f3d,20448,2923.1,0.000,0.000,0.0101,0,0,outline 56.16 x 206.28 um for 63% in the final revision; whole sign-off PASS with IR 0.36%; utilization 60.1% (final 63.4%)
2026-12-21,rebalancer,base,signoff,5f86f3d,34586,5970.7,0.000,0.000,0.0066,0,0,outline 67.392 x 206.28 um for 64%; whole sign-off PASS with IR 0.61%; utilization 63.9%; mutants with the shadow map kept as written
2026-12-21,engine,base,signoff,5f86f3d,16422,1896.8,0.000,0.000,0.0107,0,0,channels 9.936 um; whole sign-off FAIL only on the stale engine:levels pending row (all 28 checks pass; levels passes on the partitions' PASS runs); IR 1.41%
2026-12-21,slice,base,signoff,c388dde,20448,2923.1,0.000,0.000,0.0101,0,0,whole sign-off PASS on the testbench with the scan window; mutants 29 of 30 and 20 of 20; 11 min 50 s alone
2026-12-21,rebalancer,base,signoff,c388dde,34586,5970.7,0.000,0.000,0.0066,0,0,whole sign-off PASS; mutants 29 of 30 and 18 of 20 with the shadow map kept as written; 21 min 11 s beside CI
2026-12-21,engine,base,signoff,c388dde,16422,1896.8,0.000,0.000,0.0107,0,0,whole sign-off PASS at every level (levels passes on the partitions' runs); IR 1.41%; mutants 28 of 30 and 19 of 20; 34 min 49 s alone
2026-12-21,slice,final,signoff,c388dde,23667,3297.9,0.000,0.000,0.0112,0,0,final revision whole sign-off PASS with the frozen outline and pins; utilization 63.4%; 14 min 13 s alone
2026-12-21,rebalancer,final,signoff,c388dde,34586,5970.7,0.000,0.000,0.0066,0,0,final revision whole sign-off PASS (RTL as the base); 21 min 40 s alone
2026-12-21,engine,final,signoff,c388dde,15784,1822.6,0.000,0.000,0.0109,0,0,final revision whole sign-off PASS on the final partitions' PASS runs, frozen outline and pins; IR 1.43%; mutants 27 of 30 and 19 of 20; 33 min 9 s alone
2026-12-21,slice,base,release,b579c4f,20448,2923.1,0.000,0.000,0.0101,0,0,whole sign-off --release PASS from a clean checkout by make signoff; setup +18.4 ps; IR 0.36%; mutants 29 of 30 and 20 of 20; 9 min 17 s
2026-12-21,rebalancer,base,release,b579c4f,34586,5970.7,0.000,0.000,0.0066,0,0,whole sign-off --release PASS from a clean checkout; setup +14.5 ps; IR 0.61%; mutants 29 of 30 and 19 of 20; 15 min 35 s
2026-12-21,engine,base,release,b579c4f,16422,1896.8,0.000,0.000,0.0107,0,0,whole sign-off --release PASS from a clean checkout; setup +29.5 ps; IR 1.41%; mutants 28 of 30 and 19 of 20; 16 min 54 s alone
2026-12-21,slice,final,release,b579c4f,23667,3297.9,0.000,0.000,0.0112,0,0,final revision whole sign-off --release PASS from a clean checkout; setup +21.5 ps; IR 0.78%; frozen outline and pins; 9 min 19 s
2026-12-21,rebalancer,final,release,b579c4f,34586,5970.7,0.000,0.000,0.0066,0,0,final revision whole sign-off --release PASS from a clean checkout; mutants 29 of 30 and 19 of 20; 15 min 36 s alone
2026-12-21,engine,final,release,b579c4f,15784,1822.6,0.000,0.000,0.0109,0,0,final revision whole sign-off --release PASS from a clean checkout; setup +48.3 ps; IR 1.43%; mutants 28 of 30 and 19 of 20; 16 min 55 s alone
2026-12-22,slice,base,release,085f640,19897,2884.9,0.000,0.000,0.0113,0,0,release 1.1 whole sign-off --release PASS from a clean checkout by make signoff; setup +16.7 ps; IR 0.80%; mutants 29 of 30 and 20 of 20; cells without taps fill and decap; 9 min 5 s
2026-12-22,rebalancer,base,release,085f640,34263,5923.7,0.000,0.000,0.0108,0,0,release 1.1 whole sign-off --release PASS from a clean checkout; setup +12.6 ps; IR 0.39%; mutants 29 of 30 and 19 of 20; 16 min 29 s
2026-12-22,engine,base,release,085f640,17382,1980.7,0.000,0.000,0.0111,0,0,release 1.1 whole sign-off --release PASS from a clean checkout; setup +7.5 ps; IR 1.42%; mutants 28 of 30 and 19 of 20; flat setup -7.3 ps on slice 2 lane results; 21 min 42 s
2026-12-22,slice,final,release,085f640,23247,3270.3,0.000,0.000,0.0080,0,0,release 1.1 final revision whole sign-off --release PASS from a clean checkout; setup +24.9 ps; IR 0.36%; frozen outline and pins; 10 min 44 s
2026-12-22,rebalancer,final,release,085f640,34263,5923.7,0.000,0.000,0.0108,0,0,release 1.1 final revision whole sign-off --release PASS from a clean checkout; mutants 29 of 30 and 19 of 20; 17 min 26 s
2026-12-22,engine,final,release,085f640,16967,1969.0,0.000,0.000,0.0109,0,0,release 1.1 final revision whole sign-off --release PASS from a clean checkout; setup +29.4 ps; IR 1.43%; mutants 28 of 30 and 19 of 20; 22 min 8 s
2026-12-22,engine,base,eco,d4f8e81,,,0.000,0.000,,0,,release 1.2 trial before the commit: missed-only hold repair at every level and partitions balanced nearest the top at the worse corner with latency at an ideal edge; flat setup +14.7 ps and lane results +22.5 ps at SS; engine hold cells 3037 to 589
2026-12-22,engine,final,eco,d4f8e81,,,,,0.0001,,,release 1.2 trial before the commit: same rule; ECO stage stopped at its 5% buffer cap (RSZ-0060) with 2586 slice request inputs under the 10 ps hold margin; slices 12 to 15 ps late at FF once routed
2026-12-22,engine,final,eco,d4f8e81,,,,,,,,release 1.2 trial before the commit: ECO cap at 15%; 2513 hold cells at the slices' request pins and global routing overflowed in the south band (GRT-0232); cap back to 5%
2026-12-22,engine,final,route,d4f8e81,,,,,,,,release 1.2 trial before the commit: shortest chain to within 20 ps at SS; global routing overflowed in the south band at slice 3's lane 0 requests (GRT-0232); routed slices 8 ps later than the tree stage estimated
2026-12-22,engine,base,eco,d4f8e81,15315,1851.8,0.000,0.000,0.0101,0,0,release 1.2: latency at the pin's slew and bounds of 20 ps at SS and 12 ps at FF; no partition needed a delay; flat setup +14.7 ps and hold +10.1 ps; engine hold cells 601
2026-12-22,engine,final,eco,d4f8e81,16505,1945.8,0.000,0.000,0.0100,0,0,release 1.2: slices 0 and 1 delayed by one BUFx12f each; flat setup +13.2 ps and hold +10.0 ps; engine hold cells 1971
2026-12-22,slice,base,release,b97b45e,18867,2797.6,0.000,0.000,0.0089,0,0,release 1.2 whole sign-off --release PASS from a clean checkout; setup +15.7 ps; IR 0.80%; 9 min 0 s
2026-12-22,rebalancer,base,release,b97b45e,33281,5842.5,0.000,0.000,0.0086,0,0,release 1.2 whole sign-off --release PASS from a clean checkout; setup +27.7 ps; mutants 29 of 30 and 19 of 20; 15 min 35 s
2026-12-22,engine,base,release,b97b45e,15315,1851.8,0.000,0.000,0.0100,0,0,release 1.2 whole sign-off --release PASS from a clean checkout; setup +35.5 ps; IR 1.41%; flat setup +14.7 ps and lane results +39.9 ps; 17 min 10 s
2026-12-22,slice,final,release,b97b45e,22364,3191.2,0.000,0.000,0.0066,0,0,release 1.2 final revision whole sign-off --release PASS from a clean checkout; setup +22.1 ps; utilization 62.49% with spares a listed miss; 9 min 58 s
2026-12-22,rebalancer,final,release,b97b45e,33281,5842.5,0.000,0.000,0.0086,0,0,release 1.2 final revision whole sign-off --release PASS from a clean checkout; utilization 62.85% with spares a listed miss; 17 min 18 s
2026-12-22,engine,final,release,b97b45e,16505,1945.8,0.000,0.000,0.0096,0,0,release 1.2 final revision whole sign-off --release PASS from a clean checkout; setup +37.5 ps; IR 1.43%; flat setup +13.2 ps; 19 min 3 s
2026-12-23,slice,base,signoff,12db311,19953,2871.6,0.000,0.000,0.0091,0,0,release 1.3 record run: outline 55.728 x 206.28 um; whole sign-off PASS; IR 0.26%; utilization 60.14% with spares; setup +11.9 ps
2026-12-23,rebalancer,base,signoff,12db311,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.3 record run: outline 66.096 x 206.28 um; whole sign-off PASS; two ECO rounds; IR 0.72%; utilization 64.07% with spares; setup +17.1 ps
2026-12-23,engine,base,signoff,12db311,15225,1837.8,0.000,0.000,0.0088,0,0,release 1.3 record run: ports at their release 1.2 places; request input hold on routed wires; flat setup +7.6 ps; engine hold cells 520; setup +8.9 ps
2026-12-23,slice,final,signoff,12db311,22177,3174.2,0.000,0.000,0.0074,0,0,release 1.3 record run: whole sign-off PASS; utilization 62.83% with spares (target 63%); setup +15.5 ps
2026-12-23,rebalancer,final,signoff,12db311,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.3 record run: the base's layout; utilization 64.07% with spares (target 64%); setup +17.1 ps
2026-12-23,engine,final,signoff,12db311,15117,1834.2,0.000,0.000,0.0090,0,0,release 1.3 record run: no partition clock delayed; flat setup +12.2 ps and hold +10.1 ps; engine hold cells 620 (1971 in release 1.2); setup +27.5 ps
2026-12-23,slice,base,release,e2a353f,19953,2871.6,0.000,0.000,0.0091,0,0,release 1.3 whole sign-off --release PASS from a clean checkout with lock and record; setup +11.9 ps; IR 0.26%; 9 min 29 s
2026-12-23,rebalancer,base,release,e2a353f,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.3 whole sign-off --release PASS from a clean checkout; setup +17.1 ps; IR 0.72%; 14 min 21 s
2026-12-23,engine,base,release,e2a353f,15225,1837.8,0.000,0.000,0.0088,0,0,release 1.3 whole sign-off --release PASS from a clean checkout; setup +8.9 ps; IR 1.44%; flat setup +7.6 ps; 16 min 32 s
2026-12-23,slice,final,release,e2a353f,22177,3174.2,0.000,0.000,0.0074,0,0,release 1.3 final revision whole sign-off --release PASS from a clean checkout; setup +15.5 ps; utilization 62.83% with spares; 9 min 30 s
2026-12-23,rebalancer,final,release,e2a353f,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.3 final revision whole sign-off --release PASS from a clean checkout; utilization 64.07% with spares; 17 min 0 s
2026-12-23,engine,final,release,e2a353f,15117,1834.2,0.000,0.000,0.0090,0,0,release 1.3 final revision whole sign-off --release PASS from a clean checkout; setup +27.5 ps; IR 1.46%; flat setup +12.2 ps; 17 min 24 s
2026-12-23,slice,base,signoff,9b62cad,19953,2871.6,0.000,0.000,0.0091,0,0,release 1.4 record run: the layout of release 1.3 byte for byte; whole sign-off PASS; setup +11.9 ps
2026-12-23,rebalancer,base,signoff,9b62cad,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.4 record run: the layout of release 1.3 byte for byte; whole sign-off PASS; setup +17.1 ps
2026-12-23,engine,base,signoff,9b62cad,15215,1837.1,0.000,0.000,0.0087,0,0,release 1.4 record run: load sample hold off global routes; ECO setup margin 45 ps; flat setup +12.2 ps (own registers +36.0 ps); engine hold cells 506; setup +38.6 ps
2026-12-23,slice,final,signoff,9b62cad,22177,3174.2,0.000,0.000,0.0074,0,0,release 1.4 record run: the layout of release 1.3 byte for byte; utilization 62.83% with spares; setup +15.5 ps
2026-12-23,rebalancer,final,signoff,9b62cad,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.4 record run: the base's layout; utilization 64.07% with spares; setup +17.1 ps
2026-12-23,engine,final,signoff,9b62cad,15117,1834.2,0.000,0.000,0.0093,0,0,release 1.4 record run: ECO setup margin 45 ps; flat setup +12.2 ps (own registers +47.3 ps) and hold +10.1 ps; engine hold cells 620; setup +53.7 ps
2026-12-23,slice,base,release,49c7341,19953,2871.6,0.000,0.000,0.0091,0,0,release 1.4 whole sign-off --release PASS from a clean checkout with lock and record; setup +11.9 ps; IR 0.26%; 10 min 48 s
2026-12-23,rebalancer,base,release,49c7341,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.4 whole sign-off --release PASS from a clean checkout; setup +17.1 ps; IR 0.72%; 17 min 6 s
2026-12-23,engine,base,release,49c7341,15215,1837.1,0.000,0.000,0.0087,0,0,release 1.4 whole sign-off --release PASS from a clean checkout; setup +38.6 ps; IR 1.44%; flat setup +12.2 ps; 17 min 20 s
2026-12-23,slice,final,release,49c7341,22177,3174.2,0.000,0.000,0.0074,0,0,release 1.4 final revision whole sign-off --release PASS from a clean checkout; setup +15.5 ps; utilization 62.83% with spares; 8 min 56 s
2026-12-23,rebalancer,final,release,49c7341,33214,5827.7,0.000,0.000,0.0048,0,0,release 1.4 final revision whole sign-off --release PASS from a clean checkout; utilization 64.07% with spares; 14 min 59 s
2026-12-23,engine,final,release,49c7341,15117,1834.2,0.000,0.000,0.0093,0,0,release 1.4 final revision whole sign-off --release PASS from a clean checkout; setup +53.7 ps; IR 1.46%; flat setup +12.2 ps; 15 min 19 s
2026-12-24,engine,base,route,7f77919,15304,1859.9,0.000,0.000,0.0101,0,0,release 1.6 engine from its release sources (access rules and resynchronized core reset capture in RTL); flow setup SS +45.6 ps
2026-12-24,engine,final,route,7f77919,15659,1885.8,0.000,0.000,0.0082,0,0,release 1.6 final engine from its release sources; flow setup SS +44.9 ps
2026-12-24,engine,base,signoff,7f77919,15304,1859.9,0.000,0.000,0.0088,0,0,release 1.6 whole sign-off --record PASS; setup +50.3 ps; IR 1.44%; flat setup +12.2 ps hold +10.1 ps; 16 min 59 s
2026-12-24,engine,final,signoff,7f77919,15659,1885.8,0.000,0.000,0.0081,0,0,release 1.6 final revision whole sign-off --record PASS; setup +52.1 ps; IR 1.46%; flat setup +12.2 ps hold +8.7 ps; 16 min 4 s
2026-12-24,slice,base,release,8664435,19939,2871.6,0.000,0.000,0.0091,0,0,release 1.6 whole sign-off --release PASS from a clean checkout with lock and record; setup +11.9 ps; IR 0.26%; 10 min 41 s
2026-12-24,rebalancer,base,release,8664435,33211,5827.7,0.000,0.000,0.0048,0,0,release 1.6 whole sign-off --release PASS from a clean checkout; setup +17.1 ps; IR 0.72%; 18 min 34 s
2026-12-24,engine,base,release,8664435,15304,1859.9,0.000,0.000,0.0088,0,0,release 1.6 whole sign-off --release PASS from a clean checkout; setup +50.3 ps; IR 1.44%; flat setup +12.2 ps; 21 min 16 s
2026-12-24,slice,final,release,8664435,22163,3174.2,0.000,0.000,0.0074,0,0,release 1.6 final revision whole sign-off --release PASS from a clean checkout; setup +15.5 ps; 11 min 20 s
2026-12-24,rebalancer,final,release,8664435,33211,5827.7,0.000,0.000,0.0048,0,0,release 1.6 final revision whole sign-off --release PASS from a clean checkout; 19 min 40 s
2026-12-24,engine,final,release,8664435,15659,1885.8,0.000,0.000,0.0081,0,0,release 1.6 final revision whole sign-off --release PASS from a clean checkout; setup +52.1 ps; IR 1.46%; flat setup +12.2 ps; 22 min 8 s
2026-12-24,engine,base,route,2b56090,15755,1877.1,0.000,0.000,0.0088,0,0,release 1.7 engine from its release sources (core side armed after the APB side's hold; forward hub checks); flow setup SS +41.3 ps
2026-12-24,engine,final,route,2b56090,14961,1805.6,0.000,0.000,0.0101,0,0,release 1.7 final engine from its release sources; flow setup SS +44.2 ps
2026-12-24,engine,base,signoff,2b56090,15755,1877.1,0.000,0.000,0.0070,0,0,release 1.7 whole sign-off --record PASS; setup +51.7 ps; IR 1.44%; flat setup +12.2 ps hold +8.8 ps; mutants 27/30 and 19/20; 124 min 31 s
2026-12-24,engine,final,signoff,2b56090,14961,1805.6,0.000,0.000,0.0083,0,0,release 1.7 final revision whole sign-off --record PASS; setup +47.2 ps; IR 1.46%; flat setup +12.2 ps hold +10.1 ps; mutants 27/30 and 19/20; 131 min 56 s
2026-12-24,slice,base,release,c1803ab,19939,2871.6,0.000,0.000,0.0091,0,0,release 1.7 whole sign-off --release PASS from a clean checkout with lock and record; setup +11.9 ps; IR 0.26%; 9 min 39 s
2026-12-24,rebalancer,base,release,c1803ab,33211,5827.7,0.000,0.000,0.0048,0,0,release 1.7 whole sign-off --release PASS from a clean checkout; setup +17.1 ps; IR 0.72%; 17 min 55 s
2026-12-24,engine,base,release,c1803ab,15755,1877.1,0.000,0.000,0.0070,0,0,release 1.7 whole sign-off --release PASS from a clean checkout; setup +51.7 ps; IR 1.44%; flat setup +12.2 ps; mutants 27/30 and 19/20; 68 min 48 s
2026-12-24,slice,final,release,c1803ab,22163,3174.2,0.000,0.000,0.0074,0,0,release 1.7 final revision whole sign-off --release PASS from a clean checkout; setup +15.5 ps; 11 min 55 s
2026-12-24,rebalancer,final,release,c1803ab,33211,5827.7,0.000,0.000,0.0048,0,0,release 1.7 final revision whole sign-off --release PASS from a clean checkout; 17 min 21 s
2026-12-24,engine,final,release,c1803ab,14961,1805.6,0.000,0.000,0.0083,0,0,release 1.7 final revision whole sign-off --release PASS from a clean checkout; setup +47.2 ps; IR 1.46%; flat setup +12.2 ps; mutants 27/30 and 19/20; 71 min 51 s
