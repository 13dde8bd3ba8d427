run,date,commit,stage,wns_core_ps,tns_core_ps,wns_xb_ps,wns_reg_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,2026-12-25,54381ac,synth,,,,,,,,8419,65950,first synthesis; 13045 flops
r02,2026-12-25,352267b,place,-142.2,-2284.8,184.8,429.1,,,,10319,,first placement; ideal clocks; chains unstitched
r03,2026-12-25,b44b0b2,function,,,,,,,,,,bench/coverage/mutants PASS; slice_cycles 56471
r04,2026-12-25,b44b0b2,place,-147.5,-2703.2,177.5,429.1,,,,,,CI clean clone; chains stitched
r05,2026-12-25,42fedca,cts,2.9,0.0,134.5,2085.7,-2.2,,,,,after tree and repair; 9 hold endpoints at FF
r06,2026-12-25,e8420aa,place,16.7,0.0,164.0,428.7,,,,,66361,RTL fix of the worst paths
r07,2026-12-25,586deb7,cts,8.7,0.0,156.0,2124.3,0.5,,,,,tree on the fixed RTL; chains regrouped by leaf; 5908+1630 hold buffers; shift xb_clk hold -7.8 ps FF
r08,2026-12-25,6d2bd9c,route,1.0,0.0,169.3,2102.9,3.1,0,2,,,global route repaired (estimates); detailed route still running at iteration 43 with two M3 shorts
r09,2026-12-25,38c1099,route,,,,,-24.7,0,2,,,detailed route to iteration 24 (2 M3 shorts vs VDD); shift-mode hold on extracted routes before the ECO (core_clk FF); ECO unfinished
r09-lrp,2026-12-25,5371c34,place,118.4,0.0,82.2,722.4,,,,,,LRP revision placed in the frozen outline; 55.1% of free area; all floorplan checks pass
r10a,2026-12-26,e4eca6d,final,-35.1,-138.3,,,-9.3,0,2,11400,78980,dirty pass: final database and GDS from the routed database without the ECO; full signoff run (SIGNOFF FAIL); slack in sign-off (SS setup / FF hold); DRC 0; IR 2.44%; power 134.5 mW (estimate)
r10b,2026-12-26,9d7e0e8,eco,17.5,,,,5.0,,965,,,"ECO on sign-off reference pin: slew 99 nets, setup -35.1 to +17.5 ps (estimates), 506 hold buffers; router stopped at 965 violations (plateau); no final database"
r11,2026-12-26,2d883a6,final,6.2,0.0,,,2.0,0,0,11405,79031,ECO by threshold-voltage swaps (319 before and 151 after the reroute) and 51 cells; reroute of 103 nets to 0 violations; full signoff run SIGNOFF PASS (setup SS / hold FF); DRC 0; IR 2.44%; power 134.5 mW (estimate)
r12a,2026-12-26,c568f37,place,-71.5,-326.0,249.7,731.5,,,,10609,,first 1.5:1 outline on the R11 netlist; gap regions; pins frozen from this placement; a global route after the tree ran 13 overflow iterations without converging
r12b,2026-12-26,b158af4,place,-249.0,-4762.6,,,,,,10571,,RTL b0a79b2 (ready inputs); centre 62.7% base / 65.0% LRP; lat_taken to lat_data path -249 ps (channel and region settings of the runs record R12 on top of this commit; not committed as such)
r12c,2026-12-26,b158af4,place,-272.4,-5726.2,238.7,778.0,,35943,,10571,,regions released after global placement; LRP global-route probe 35943 overflows after two iterations (mid-height band) (channel and region settings of the runs record R12 on top of this commit; not committed as such)
r12d,2026-12-26,b158af4,place,16.3,0.0,59.7,752.7,,6304,,10546,,regions on the pins' side; crossing bus and mean queue out; base centre 64.9%; LRP -30.5 ps and 13161 overflows after two iterations (channel and region settings of the runs record R12 on top of this commit; not committed as such)
r12e,2026-12-26,b158af4,place,-161.7,-632.7,114.2,756.0,,,,10417,,proportional channel widths and density 0.56: centre 66.2% base / 65.6% LRP; sci pins outside column D (channel and region settings of the runs record R12 on top of this commit; not committed as such)
r12g,2026-12-26,003c040,place,-777.2,-47276.1,-218.7,699.3,,,,10980,,RTL c6719af; whole gaps of C and D held with the hidden words: centre 69.1% base / 69.3% LRP; LRP -294.2 ps
r12h,2026-12-26,46d5dda,place,11.7,0.0,66.8,702.5,,,,10483,,RTL c6719af; base centre 65.0% and every floorplan check passes; LRP core_clk -254.1 ps (18 endpoints) and centre 67.5% (floorplan check FAIL)
r12h-cts,2026-12-26,cb73af6,cts,-47.1,-131.2,,,2.9,,,,80601,base make cts on the R12h placement: register skew 70.4 ps at SS; 3711+658 hold buffers; SRAM advance -4.5 to 51.0 ps; LRP -37.3 ps and 5535+168 hold buffers
r13a,2026-12-26,eab37b5,place,-69.0,-594.0,3.3,564.2,,,,,,regions sized to their registers at 80% fill; base centre 54.5% gap 60.8% (from 65.0/45.2); LRP placement lost (rebuilt from the base netlist by a check run without the define)
r13a-cts,2026-12-26,eab37b5,cts,-42.2,-230.7,46.7,2032.9,3.7,,,,,base tree; 4575+769 hold buffers; register skew 69.6 ps SS; two-iteration global-route probe (M2 0.50 M3 0.40) 13351 overflows at the west channel's mouth
r13b,2026-12-26,eab37b5,place,-10.1,-21.9,48.7,539.5,,,,,,hyperprior serializer in the gap of column A (probe 3852 overflows against 10326); base channels 47.1/54.8/52.2/60.3; LRP gap 65.7% (FAIL) at 80% fill and 63.3% at 70% (LRP at 70%: -157.3 ps placed)
r13b-cts,2026-12-26,eab37b5,cts,-20.2,-49.1,45.0,2020.0,3.3,,,,,base tree; 3870+410 hold buffers; register skew 58.1 ps SS; clock-pin slew 62.2 ps TT (over 60)
r13c,2026-12-26,d8ed72c,place,-139.7,-1142.7,51.6,588.3,,,,,,regions at 70% fill; base channels 50.9/54.8/51.5/59.2; LRP clock tree (flow of eab37b5): -19.5 ps after repair and a clock gate at 122.1 ps clock-pin slew at TT
r13d-cts,2026-12-26,18efd6c,cts,-4.2,-8.3,105.1,2061.9,3.9,,,,,base tree with the slew pass after the balance: register skew 100.5 ps SS (a gated subtree 53.6 ps early); 3927+248 hold buffers
r13e-cts,2026-12-26,58cf7c6,cts,2.8,0.0,105.1,2058.9,1.1,,,,,base tree with gates and SRAMs in the slew pass before the balance: register skew 81.9 ps SS; clock-pin slew 46.2 ps TT; 3816+240 hold buffers; LRP -36.0 ps (6) skew 97.5 ps 4288+320 hold buffers
r13e-groute,2026-12-27,58cf7c6,groute,,,,,,,,,,global route of both trees stopped unconverged: base after 38 overflow iterations (about 92 min) and LRP after 17 (about 47 min); overflow not printed between iterations
r14-probe,2026-12-27,f156069,groute,,,,,,140,,,,global-route probe of the R13e base tree with the tree's non-default rules off: 2104 overflows after 2 iterations and 782 after 12 and 140 after 30 (congestion allowed)
r14a-cts,2026-12-27,82b4ba8,cts,-8.4,-17.8,12.0,1965.3,3.3,2436,,,,708-row outline with a 23.16 um gap; delay cells for hold: base 2124+125 hold buffers (R13e 3816+240); gap 57.6% placed and 63.7% after the tree; 2-iteration probe 2436 overflows (1270 at the gap's west end); LRP -39.9 ps gap 61.5% placed
r14b-place,2026-12-27,82b4ba8,place,,,,,,,,,,input-port buffers removed before global placement: the first timing-driven repair stalled for over 20 min and both revisions were stopped (R14c the same)
r14d-cts,2026-12-27,5bad3d7,cts,-8.3,-17.5,12.0,2011.9,3.3,2343,,,,single-load input buffers removed after global placement: base gap 56.9% placed and 63.3% after the tree; 2247+295 hold buffers; skew 88.6 ps SS; 2-iteration probe 2343 overflows (1105 at the gap's west end)
r14d-cts-lrp,2026-12-27,5bad3d7,cts,-39.9,-84.4,33.6,1979.7,2.0,,,,,LRP: gap 60.7% placed and 66.6% after the tree (over 65%); 2484+118 hold buffers; skew 105.0 ps SS; lat_ready to the latents gate copies -23.7 ps
r14d-groute,2026-12-27,5bad3d7,groute,,,,,,2123,,,,global route of both R14d trees stopped after about 73 min (base in iteration 33 and LRP in 21); a 20-iteration probe of the base tree ended at 2123 overflows with 1932 at the gap's west end
r14e-cts,2026-12-27,26f73f8,cts,-7.2,-14.4,163.8,2005.3,1.3,1151,,,,hyperprior write registers out of the gap of A: base gap 56.0% placed and 62.0% after the tree; skew 65.4 ps SS; SRAM advance 31.8-44.7 ps; 2322+178 hold buffers; 2-iteration probe of the tree 1151 overflows
r14e-cts-lrp,2026-12-27,26f73f8,cts,-17.9,-35.9,79.0,1981.6,-0.8,3946,,,,LRP: 2-iteration probe 3946 overflows mostly in the east half of the gap; gap 61.3% placed and 67.6% after the tree (over 65%); skew 84.8 ps SS; port registers 48.7 ps from the mean; 2266+182 hold buffers
r14e-groute,2026-12-27,26f73f8,groute,-284.1,-3081.3,-154.1,2011.0,-109.1,0,,,,base global route converged after 19 overflow iterations (29.9 min) with 0 overflows; timing on global-route parasitics before repair (hold at FF on 1278 endpoints); repair not finished in the session; LRP not converged after 17 iterations
r15a-groute,2026-12-27,8d2618e,groute,-39.9,-129.3,152.4,2004.7,0.6,0,,,,base R14e tree with inner clock nets on M6-M7: 0 overflows after 20 iterations (29.0 min); before repair setup -307.3 and hold -51.0 ps on 388 endpoints (clock nets detoured by the overflow iterations); repair added 622 buffers and 806 hold buffers; figures after the incremental route
r15a-droute,2026-12-27,8d2618e,droute,,,,,,,6895,,,base detailed route of the R15a global routes at 12 threads: 34899 / 7548 / 6895 violations after iterations 0 / 1 / 2 (31.6 / 36.4 / 22.8 min); stopped in iteration 3 for the clock-first flow
r15b-cts-lrp,2026-12-27,0812577,cts,-11.8,-24.6,60.4,2003.7,0.8,2731,,,,LRP fill register in the gap of F: placed WNS -163.6 ps; gap 60.8% placed and 66.7% after the tree; skew 89.7 ps SS; SRAM advance 27.5-45.1 ps; 2489+247 hold buffers; 2-iteration probe 2731 overflows against 3946
r15b-groute-lrp,2026-12-27,8d2618e,groute,-385.4,-3994.6,-185.2,2017.4,-81.1,0,,,,probe of the R15b LRP tree with inner clock nets on M6-M7: 0 overflows after 49 iterations (3 h on one shared thread); timing on global-route parasitics before repair
r15c-croute,2026-12-27,702f2b6,croute,,,,,,,0,,,clock nets routed globally and in detail before the rest: base 1857 nets in 22.8 min and LRP 2046 nets in 25.9 min at 12 threads; 0 violations
r15c-groute,2026-12-27,3b885c3,groute,-30.4,-119.3,170.1,2014.5,4.9,0,,,,base with the clock nets routed first: 0 overflows after 20 iterations (29.5 min); before repair setup -369.8 and hold -14.8 ps on 18 endpoints; 108 hold buffers (806 in r15a); register skew 77.5 ps SS on the routed clock; SRAM advance 29.7-59.3 ps; stage 45.7 min
r16a-droute,2026-12-27,3b885c3,droute,,,,,,,200875,,,base detailed route on the R15c database with the clock nets' wires kept: stopped after iteration 0 with DRT-0206 (connectivity) on 92 clock nets whose wires missed 26 registers resized by the repair; 52.0 min at 12 threads
r16b-cts-lrp,2026-12-27,85ff969,cts,-25.7,-124.9,124.2,1940.8,-3.8,,,,,LRP gap regions filled to 60%: gap 57.3% placed and 63.9% after the tree (66.7% in r15b); centre channel 62.8%; placed WNS +53.8 ps; skew 124.1 ps SS; SRAM advance 28.5-45.0 ps; 2703+133 hold buffers; worst path lat_ready to the gate copies
r16c-groute,2026-12-27,6b8566e,groute,-30.4,-119.3,170.1,2014.5,4.9,0,,,,base: the R15c figures repeated exactly; 26 cells on routed clock nets resized by the repair and none moved; the clock nets' wires removed and their guides kept for detailed routing; stage 50.5 min on a shared machine
r16d-cts-lrp,2026-12-27,1585ee0,cts,4.7,0.0,124.2,1940.8,2.9,,,,,probe at two threads: ready inputs' port buffers moved to the rows nearest their pins after global placement; lat_ready paths met (+4.7 ps against -25.7); gap 63.9%; 2704+132 hold buffers
r16c-droute,2026-12-27,6b8566e,droute,,,,,,,9714,,,base detailed route first pass on the r16c database with the clock nets routed along their own guides: 63515 / 24386 / 22127 / 9714 violations after iterations 0 to 3 (33.0 / 34.3 / 24.7 / 22.4 min at 12 threads; R09 had 1161 after iteration 3); second pass running at the stop
r16c-croute-lrp,2026-12-27,6b8566e,croute,,,,,,,0,,,LRP clock nets routed first on the r16b tree: 1971 nets and 0 violations in 21.7 min at 12 threads
r16c-groute-lrp,2026-12-27,6b8566e,groute,-31.8,-127.6,89.3,1919.6,-1.0,0,,,,LRP: 0 overflows after 37 iterations (1 h 55 min on a shared thread); before repair setup -324.0 and hold -44.5 ps on 141 endpoints; 1171 slew and 335 hold buffers; worst path lat_ready to the gate copies; stage 147 min
r16e-cts,2026-12-27,1585ee0,cts,3.7,0.0,163.8,2005.3,1.3,,,,,clean checkout with an empty build folder: base synthesis 235 s / floorplan 21 s / placement 1015 s / tree 964+192 s; gap 62.0% after the tree; skew 65.4 ps SS; 2500 hold buffers (port 1277); lat_ready met with its port buffer at the pin
r17a-ci,2026-12-27,0f9f395,ci,,,,,,,,,,CI of 0f9f395 failed in synthesis: the stock flow's ungrouped rule for 1_2_yosys.v and 1_2_yosys.sdc ran two Yosys at once under make -j 3 (reproduced in a clone); fixed by commit 677692b (-j1)
r17d-ci,2026-12-27,c06f5e4,ci,,,,,,,,,,.ci/run on a clean clone with HOME empty and two global routes beside it: passed in 1173 s (flow 1173 s; function 411 s)
r17c-groute,2026-12-27,c06f5e4,groute,-32.0,-74.0,162.4,2009.5,3.4,0,,,,clean build of R16e continued with one global route of every net: 0 overflows after 20 iterations (27.7 min); before repair -274.7 / -48.6 ps (503 hold endpoints); 612 slew and 97 hold buffers; stage 56.4 min
r17c-droute-first,2026-12-27,c06f5e4,droute,,,,,,,700,,,base first pass: 35381 / 7472 / 6435 / 700 violations after iterations 0 to 3 (28.4 / 31.9 / 19.9 / 10.5 min at 12 threads); stage 5882 s; peak 34.1 GB
r17c-droute-second-a,2026-12-27,c06f5e4,droute,,,,,,,,,,base second pass stopped after 11 min in its iteration 0 with DRT-1231 (a register D pin without access point); fixed by commit b5112f0
r17c-droute-second-b,2026-12-27,b5112f0,droute,,,,,,,1582,,,base second pass with retries: DRT-1231 stopped attempts 1 2 and 3 (three different nets); 968 / 922 after iterations 0 / 1 of attempt 3; 1582 after iteration 0 of attempt 4; stopped with the session after nearly two hours; commit cba1358 routes in one call
r17c-groute-lrp,2026-12-27,c06f5e4,groute,,,,,-36.2,0,,,,LRP: 0 overflows after 38 iterations (1 h 52 min on one thread); before repair -336.3 / -104.3 ps (1344 hold endpoints at FF); 1091 slew buffers; hold repair ended at -36.2 ps (RSZ-0064); the stage's last incremental route had not ended after 4 h 24 min of the stage
r17d-ci-b,2026-12-28,68777be,ci,,,,,,,,,,.ci/run on a clean clone with HOME empty and the LRP global-route stage beside it: passed in 1148 s (flow 1148 s; function 322 s)
r18a-probe,2026-12-28,c599a03,groute,,,,,,,,,,base R17c global routes against the clock nets routed alone: 29 nets detoured by over 20 um (2156 um); with their routes alone hold at FF before repair -48.6 to -12.4 ps; the segment reader drops the router's usage
r18b-droute,2026-12-28,cba1358,droute,,,,,,,52,,,base one-call detailed route of R17c's global routes: 35381 / 7472 / 6435 / 700 / 220 / 170 / 139 / 109 / 52 after iterations 0 to 8 (2 h 7 min at 12 threads); stopped in iteration 9 for new global routes
r18c-groute,2026-12-28,9f3cc55,groute,-60.0,-133.6,70.9,,4.2,0,,,,base: clock nets given their routes alone before the repair (29 nets); 4027 nets rerouted without usage; 59 hold buffers; stage 81 + 2665 s
r18d-droute,2026-12-28,9f3cc55,droute,,,,,,,24102,,,base detailed route of R18c: 62638 / 24102 after iterations 0 and 1 (30.7 / 37.7 min); stopped
r18e-groute,2026-12-28,a090ca6,groute,-42.1,-115.1,117.9,2010.3,5.0,0,,,,base: clock routes alone after the setup repair (29 nets; 2142 um); 370 nets rerouted without usage; 612 slew 8 setup 126 hold buffers; stage 2933 s
r18f-droute,2026-12-28,a090ca6,droute,,,,,,,6946,,,base detailed route of R18e: 36571 / 8020 / 6946 after iterations 0 to 2 (33.8 / 31.9 / 19.5 min at 12 threads); running at the landing
r19a-groute,2026-12-28,2b25dd7,groute,-42.1,-115.1,117.9,2010.3,5.0,0,,,,clean build on a replaced machine: base synthesis 125 s / floorplan 11 s / placement 604 s / tree 673+118 s / global route 1813 s; tree and global route repeat R16e and R18e; LRP through the tree repeats R16b
r19a-groute-lrp,2026-12-28,2b25dd7,groute,,,,,,0,,,,LRP: 0 overflows after 38 iterations and setup met after its repair as R18e; the incremental route of 6583 nets after the setup repair had not ended after more than four hours
r19b-droute,2026-12-28,2b25dd7,droute,,,,,,,1,,,base one-call detailed route of the R18e global routes: 36571 / 8020 / 6946 / 734 ... 22 / 4 / 3 / 1 violations after iterations 0 to 24; one M3 short to VSS left; 6594 s at 12 threads; peak 33.6 GB
r19c-eco,2026-12-28,2b25dd7,final,5.2,0.0,55.6,2008.1,1.5,,0,,78422,base ECO: after routing setup -65.0 / hold -11.2 ps; 253 swaps; 118 slew and 5 hold buffers; ECO route 0 violations (2429 s; peak 36.0 GB); SLVT 16.3%; final slack table at SS and FF
r20,2026-12-29,6d5ffe5,function,,,,,,,,,,bench runs of both revisions with a scratch monitor for the interface figures: first index beat 188 cycles after every tile start; PASS raised with 1 to 3 anchor index beats left besides the last; reg_ack at the 5th reg_clk edge outside resets
