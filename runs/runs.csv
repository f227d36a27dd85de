run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,notes
m1-lane-synth,vpu_lane,1_synth,,,,,,2782,15878,LVT; 1396 flops; 4 register file macros counted
m1-lane-synth,vpu_lane,2_1_floorplan,0,0,-9,,,2915,16140,after scan replacement (1396 SDFH) and tie repair
m1-lane-place,vpu_lane,3_place,-7,-57,-3,0.099,,2902,16322,LVT; 82.944 x 60.48 um; 674 taps and endcaps; ideal clocks
m1-lane-place-lvt-rvt,vpu_lane,3_place,-62,-2514,0,0.098,,2942,16800,LVT and RVT offered to synthesis; rejected
m1-top-synth,vpu_top,1_synth,,,,,,26155,22414,LVT; 6634 flops; 8 lane macros counted
m1-top-synth,vpu_top,2_1_floorplan,0,0,-9,,,43861,22423,after scan replacement (6630 SDFH; 4 synchronizer flops kept); area includes the lanes
m1-top-place,vpu_top,3_place,-11,-18,10,0.099,,44198,29796,387.936 x 153.36 um; area includes the lanes; 5681 taps and endcaps; 8 lane macros counted; ideal clocks
m1-lane-cts-trial,vpu_lane,4_cts,-1,-5,10,,,3024,16853,trial of the clock tree hooks; SDC read again after the tree; 168 hold buffers; placement parasitics
m1-mutants,vpu_top,bench,,,,,,,,mutants 29 of 30 and 14 of 20 in control logic caught (bars 85% and 70%)
m2-lane-route-first,vpu_lane,6_final,,,,,0,,,first pass; final report stopped at PSM-0069 (bottom VSS rail without vias)
m2-lane-route,vpu_lane,3_place,0,0,-6,,,,16344,placed again after global_connect joined the pre-stage hook; WC and BC loaded; ideal clocks
m2-lane-route,vpu_lane,4_cts,0,0,10,,,,,WC and BC; 1099 hold buffers; register file clocks on register leaves; 12 edge rail via stacks; placement parasitics
m2-lane-route,vpu_lane,5_1_grt,-1,-1,10,0,,3101,17983,157 hold and 28 setup buffers added in repair; global route parasitics
m2-lane-route,vpu_lane,5_route,,,,,0,,,detailed route clean; 14 min on 8 threads
m2-lane-route,vpu_lane,6_final,0,0,0,,0,3101,17983,flow report with one SPEF (setup +19 ps; hold -0.02 ps); GDS with fake.* left empty
m2-lane-route-leaf,vpu_lane,5_1_grt,-2,-6,10,0,,3118,18210,register file clocks on ungated leaves; 1150 hold buffers at the tree
m2-lane-route-leaf,vpu_lane,6_final,0,0,1,,0,3118,18210,flow report with one SPEF (setup +7.1 ps; hold +1.2 ps); detailed route 13 min
m2-lane-checks,vpu_lane,6_final,0,0,7,0,0,3118,18210,rebuilt from the sources on 8 threads; same figures as m2-lane-route-leaf; SIGNOFF PASS; own checks: trunk 1 segment and skew 92.1 ps fail
m2-top-route-1,vpu_top,4_cts,-184,,,,,,,scan_en setup into lanes and scan enables at 1.25 ns; flow SDC changed
m2-top-route-2,vpu_top,3_place,,,,,,,,DPL-0036 on two flops in the 1 um east strip; short rows removed
m2-top-route-3,vpu_top,4_cts,,,-562,,,,,RSZ-0060 at 6091 hold buffers; cfg_clk gate padded by 22 delay buffers; cfg_clk made after the tree
m2-top-route-4,vpu_top,4_cts,-175,,-224,,,,,RSZ-0060 at 6090 then 2300 hold buffers with lanes off the tree; registers spread 300 ps with lanes on the tree
m2-top-route-5,vpu_top,5_1_grt,,,,,,,,DRT-0073 no access point on lane pins (bloated abstract)
m2-top-route-6,vpu_top,5_1_grt,-158,,-140,476,,,,overflow at the south lanes' edge under port buffers; edge rows removed
m2-top-route-7,vpu_top,5_1_grt,,,,457,,,,457 congested gcells after 30 iterations on load/store wires over the lanes' M6 straps; global route allowed to end congested
m2-top-route-8,vpu_top,5_1_grt,-153,,-168,792,,,,"slacks from the tree stage (flow report, WC and BC together); GRT-0232 after the stage's repair; lane M6 obstructions moved to the top"
m2-top-route-9,vpu_top,5_1_grt,,,,,,,,DPL-0036 on a long-wire buffer over a lane; hold repair 2092 buffers in 620 rounds stuck at -144.7 ps; stage repair skipped
m2-top-route-10,vpu_top,5_2_route,-54,-10344,-67,1218,,,,slacks WC only at the tree stage on placement parasitics; 38720 logic cells; detailed route stopped unfinished at landing
m2-top-route-11,vpu_top,5_2_route,0,0,-44,0,293,45619,40375,channels plain and ports unbuffered (commit c118755); one-corner slacks at global route on placement parasitics (hold -43.7 ps BC); 14110 hold buffers; detailed route stopped after 7 passes at 293 violations (M6 shorts of data via stacks over the lanes)
m2-top-route-12,vpu_top,5_1_grt,,,,0,,,33045,scan_en untimed in the flow and HB delay cells (commit 4d80842); 6768 hold buffers after the tree; stock global-route stage: 36 min of rip-up and a hold repair stalled at -216.9 ps; stopped
m2-top-route-13,vpu_top,5_1_grt,-44.5,-344,-21.9,0,,,33045,try 12's tree with five rip-up rounds and no stage repair; one-corner slacks on placement parasitics (setup WC on AXI4-Lite outputs; hold BC)
m2-top-route-14,vpu_top,6_final,-94.0,-794.5,-112.6,0,0,45184,32841,M1-M5 obstructions over the lanes (commit b941c6c); detailed route 0 violations in 7 passes; sign-off figures; SIGNOFF FAIL on gatesim structure drc slack clocks electrical
m3-top-clock,vpu_top,4_1_cts,-164.2,,-17.1,,,,,own trunk on try 14's placement; WC+BC flow report; 6189 hold buffers; SS estimate: top flops 504.8-566.8 ps; skew across the hierarchy 94.3 ps (try 14: 129.9)
m3-top-clock,vpu_top,5_1_grt,,,,0,,,,97 trunk guides below M6 over 5 um (try 14: 136); stage repair skipped
m3-closure,vpu_lane,6_final,0,0,7,0,0,3118,18210,try 14's lane layout signed off again at commit a285c59 (lane checks armed at reset); SIGNOFF PASS 29 checks
m3-closure,vpu_top,6_final,-94.0,-794.5,-26.8,0,0,45184,32841,try 14's layout signed off again at commit a285c59 with the shift reset exception and unread inputs listed; SIGNOFF OPEN on drc (36 M6.AUX.3 deck markers) slack clocks electrical; gatesim 24 of 24; shift hold -16.1 ps SS (was -112.6)
m3-lane-route,vpu_lane,4_1_cts,,,,,,,,register files clocked from their own buffers (commit bbaca3a); 812 hold buffers (was 1150); file clock pins 212-216 ps against registers at 204.5 ps mean (flow estimate)
m3-lane-route,vpu_lane,6_final,16.0,0,7.4,0,0,2096,,sign-off figures; SIGNOFF PASS 29 checks; lane skew 33.9 ps SS (was 92.1); trunk below M5 0 (was 1 segment)
m3-top-route-15,vpu_top,4_1_cts,,,,,,,,own trunk with default leaf clusters (commit b56cc23); 4005 hold buffers (try 14: 6566); estimate skew across the hierarchy 54.1 ps
m3-top-route-15,vpu_top,5_1_grt,,,,0,,,,every port buffered; data port buffers at the spine edge; try with clusters of 12 stopped here on GRT-0229
m3-top-route-15,vpu_top,5_2_route,,,,,1,,,ten passes: 10336 1160 ... 42 30 ... 1; one M7 spacing marker by the st_data[318] pin
m3-top-route-15,vpu_top,6_0_eco,,,,,,,,post-route repair: setup pass at WC +16.6 ps and 68 slew buffers; hold pass at BC 1215 buffers to +10.0 ps; detailed route 4811 then 634 violations then DRT-1231; no database
m3-top-route-15,vpu_top,6_final,-15.1,-271.8,-61.6,0,1,5035,,sign-off figures at commit 743e9aa; SIGNOFF FAIL 26 passed; failed ir (8.90% VDD); open routing slack electrical; clocks and drc pass; flat skew 104.4 ps SS; insertion 640.9 ps
m3-top-route-16,vpu_top,2_4_floorplan_pdn,,,,,,,,lane grid a row: halos 1.35 um south and 2 um north on the spine edge; M5 straps in the spine from 65.169 um (try 15: 67.754); south pins off the M7 straps
m3-top-route-16,vpu_top,4_1_cts,,,,,,,,commit 0a84276; 3583 hold buffers (try 15: 4005); 541 port-net hold buffers moved to their port buffers; estimate skew across the hierarchy 66.1 ps; two earlier starts stopped at global route on DPL-0033 and one on RSZ-0064
m3-top-route-16,vpu_top,5_1_grt,,,,0,,,,
m3-top-route-16,vpu_top,5_2_route,,,,,0,,,seven passes: 10320 1043 562 5 2 2 0 in 78 min
m3-top-route-16,vpu_top,6_final,-52.3,-6873,-37.9,0,0,5007,,sign-off at commit 7abd2dd; ir 1.89% VDD 1.62% VSS; routing 0; drc pass; clocks pass; slew 3 pins; flat skew 95.7 ps SS; insertion 658.8 ps; 93 trunk segments below M6
m3-top-route-16,vpu_top,6_0_eco,,,,,,,,commit b220b41; setup pass at WC -52.3 to -3.0 ps and 14 slew buffers; hold pass at BC 1148 buffers; detailed route 8320 then 721 violations then DRT-1231 on a scan input; retry from the first pass 8967 then 1357 then DRT-1231 on the next entry's flop; stopped
m3-top-route-17,vpu_top,4_1_cts,,,,,,,,commit ad66f1c; database equal to try 16's (hash 74bb7fc0); 3583 hold buffers
m3-top-route-17,vpu_top,5_1_grt,,,,0,,,,trunk guides on M6 for 5 nets (vpu_clock_spine_1 and vpu_clock_quarter_0 had M4 and M5 guides in try 16)
m3-top-route-17,vpu_top,5_2_route,,,,,0,,,seven passes: 10263 1028 547 11 4 4 0 in 77 min
m3-top-route-17,vpu_top,6_0_eco,,,,0,0,,,commit 7cf21f0 script; setup pass at WC -45.8 to +6.2 ps on placement estimates and 14 slew buffers; hold pass at BC 1091 buffers and 2204 cells moved; full global route (no overflow) and detailed route 10183 1190 594 10 1 1 0 in 73 min
m3-top-route-17,vpu_top,6_final,-28.2,-898,-23.8,0,0,5120,,"sign-off --record at commit 520961b: SIGNOFF OPEN, 28 passed, open slack and electrical; slew 8 pins at SS; ir 1.89% VDD 1.62% VSS; drc pass; flat insertion 618.0 ps; flat skew 105.8 ps SS; 74 trunk segments below M6"
m3-top-eco2,vpu_top,6_2_eco,,,,,0,,,"scripts of commit 01fba6a; edits at WC and BC in one session: hold11847 HB4xp67 to BUFx2, place5253 BUFx5 to BUFx12f, _24999_ INVx1 to INVx4, 26 resized and 16 buffers for slew, 100 hold buffers; 578 nets routed among held wires: 2820 192 111 6 4 4 0 in 13 min"
m3-top-eco2,vpu_top,6_final,0.13,,4.2,,199,5131,,"sign-off --record at commit 7e7b89f: SIGNOFF FAIL, routing and drc; 199 corner-spacing markers (39 M2, 160 M3), each between a routed net and a held wire; slack, electrical and clocks pass; not kept"
m3-top-eco2,vpu_top,6_2_eco_rounds,,,,,,,,"commit e1ab58e: whole-block rule check and held partners routed again: round 1 193 markers with a routed net, round 2 206; stopped; top back to the first repair at 19e726b"
m3-top-eco2,vpu_top,6_2_eco_lengthened,,,,,40,,,"commit f4b0113: held wires lengthened 13 nm (M2 M3) and 16 nm (M4 M5) at each end; route 3244 438 245 69 48 48 40 40 40 40; whole-block check 456 markers with a routed net (429 corner spacing); stopped and reverted at c47866d"
m3-top-eco2-reroute,vpu_top,6_2_eco_a,33.7,,-14.8,,0,,,"try A, scripts of commit 16edbd0 on 12 threads: scale file's root clock buffer taken out, column 1 entry 4 delay buffer BUFx3; 94 cells changed, 449 nets routed among held wires (12 min); whole block routed again in the held gcells: 8834 849 388 1 0 in 44.6 min; flow corners: setup +33.7 WC, hold -6.6 TC and -14.8 BC into the scale file; scale file latest register 638.6 ps at SS (618.0 before)"
m3-top-eco2-reroute,vpu_top,6_final_a,,,,,0,,,"sign-off --only routing,drc -D top_stage=eco2 on try A: routing PASS (6 of 6), drc PASS (3 of 3); not kept"
m3-top-eco2-reroute,vpu_top,6_2_eco_b,30.1,,-8.8,,0,,,"try B, commit cff40ea on 12 threads: scale file's clock edit dropped; 181 cells changed, 363 nets; held route then whole block in the held gcells: 8823 755 368 8 0; flow corners: setup +30.1 WC, hold -8.8 BC into the scale file (a net that slew repair split routed 17 ps faster at BC than its estimate)"
m3-top-eco2-reroute,vpu_top,6_final_b,30.1,,-8.8,,0,5135,,"sign-off -D top_stage=eco2 at commit cff40ea on try B: 28 passed, open slack (hold -8.77 ps at FF, 5 endpoints into the scale file) and electrical (1 pin 0.326 ns at SS); setup +30.1 ps at SS; routing, drc, clocks, gatesim, ir pass"
m3-top-eco2-reroute,vpu_top,6_2_eco_r2,31.5,,-0.2,,0,,,"round 2 (make top-eco3, commit 4d19982) from try B: slew repair and hold repair to +8.0 ps; 63 cells, 123 nets; held route left 1 violation; whole block 8352 795 330 7 0; flow corners setup +31.5 WC, hold -0.2 BC (ld_data[320] into column 1's load stage)"
m3-top-eco2-reroute,vpu_top,6_final_r2,31.5,,-0.155,,0,,,"sign-off -D top_stage=eco3 at commit c173349: 28 passed; open slack (hold -0.155 ps at FF, 1 endpoint); electrical met (its pending row asked to be removed); not kept"
m3-top-eco2-reroute,vpu_top,6_2_eco_r3,35.6,,7.2,,0,,,"round 3 (make top-eco4, commit c173349) from round 2, hold margin 12 ps: 336 cells, 670 nets; held route 3644 342 175 21 12 12 5 5 5 5 (left to the next step); whole block 8500 584 228 3 0 in 40.2 min; flow corners setup +35.6 WC, hold +17.1 TC, +7.2 BC"
m3-top-eco2-reroute,vpu_top,6_final,35.6,,7.2,,0,5175,,"sign-off --record at commit 71700e0 (default database eco4): SIGNOFF PASS vpu_top: 30 passed; setup +35.6 ps at SS, hold +7.2 ps at FF, +17.1 TT, +26.0 SS, same in shift; ir 1.89% VDD 1.62% VSS; power 270.1 mW"
m3-top-eco2-reroute,vpu_top,checks,16.0,,-1.2,,,,,"make checks CHECKS=build/checks_eco4: flat func setup +16.0 SS, hold +1.3 FF; shift FF hold -1.2 (scan_in[15] into lane 0); insertion 613.8 ps SS (fail), skew 97.1 SS and 84.2 FF (pass), cfg_clk 551.3; rules_top 65 trunk segments below M6 (701.8 um); vt, scan, xcheck, read_schedule pass"
m3-top-eco5,vpu_top,views_timed,35.6,,7.2,,,,,"sign-off --only timing of eco4 with the lane's views written with its clock propagated (scratch copy): slack, electrical, parasitics and corners pass, worst slacks equal to those on the ideal views; scan_in[15] into lane 0 +13.5 ps at FF on the timed view (+120.8 on the ideal one), -1.2 ps flat"
m3-top-eco5,vpu_top,6_2_eco,28.6,,5.4,,0,,,"round 4 (make top-eco5, scripts of 7f090c2) from eco4 on the timed lane views: scale file's gate onto clknet_1_1_0_vpu_clock_gates_0_0_out, 15 ps more hold at the lane clock pins, trunk guides lifted onto M6/M7; 306 cells, 610 nets; held route 3876 to 18; whole block 8420 657 252 1 0 in 37.7 min; flow corners setup +28.6 WC, hold +31.0 WC +16.0 TC +5.4 BC"
m3-top-eco5,vpu_top,6_final,28.6,,5.4,,0,5205.5,,"sign-off -D top_stage=eco5 at 7f090c2: SIGNOFF PASS vpu_top: 31 passed; setup +28.6 ps SS; hold +5.4 FF, +16.0 TT, +31.0 SS, same in shift; ir 1.89% VDD 1.62% VSS; 270.1 mW"
m3-top-eco5,vpu_top,checks,16.0,,5.4,,,,,"make checks TOP_STAGE=eco5 CHECKS=build/checks_eco5: flat func and shift pass (setup +16.0 SS, hold +5.4 FF); insertion 590.2 ps SS (pass), skew 69.6 SS and 57.2 FF (pass), cfg_clk 547.2; rules_top 2 trunk segments below M6 (10.5 um, M4 stubs of 5.4 and 5.1 um beside BUFx24 pins); vt, scan, xcheck, read_schedule pass"
m3-top-eco5,vpu_top,6_final,28.6,,5.4,,0,5205.5,,"sign-off --record at commit 88005e7 (default database eco5): SIGNOFF PASS vpu_top: 30 passed; figures as without --record"
m3-top-eco5,vpu_lane,6_final,16.0,,7.4,,0,2095.6,,"lane sign-off --record at commit 17def13 after its views were written with the clock propagated: SIGNOFF PASS vpu_lane: 29 passed (record not applicable in a recording run); figures unchanged"
m3-top-eco5,vpu_top,6_2_eco6,32.3,,4.5,,0,,,"round 5 (make top-eco6, commit 8a0e4c5) from eco5: lift with one gcell around each pin, no clock edit; 125 cells, 249 nets; held route 1521 to 4; whole block 8174 672 222 10 0 in 40.2 min; flow corners setup +32.3 WC, hold +22.7 WC +14.6 TC +4.5 BC"
m3-top-eco5,vpu_top,6_final6,32.3,,4.5,,0,5218.1,,"sign-off -D top_stage=eco6 at e899667: SIGNOFF PASS vpu_top: 31 passed; setup +32.3 ps SS; hold +4.5 FF, +14.6 TT, +22.7 SS, same in shift; ir 1.89% VDD 1.62% VSS; 270.1 mW"
m3-top-eco5,vpu_top,checks6,16.0,,2.5,,,,,"make checks TOP_STAGE=eco6 CHECKS=build/checks_eco6: flat pass (setup +16.0 SS; hold +4.5 FF func, +2.5 FF shift); insertion 591.0 ps SS, skew 67.9 SS and 46.1 FF, cfg_clk 546.8; rules_top 1 trunk segment below M6 (5.2 um on M4 between two leaf buffers, outside its guides); vt, scan, xcheck, read_schedule pass"
m3-top-eco5,vpu_top,6_final6,32.3,,4.5,,0,5218.1,,"sign-off --record at commit ebf39f8 (default database eco6): SIGNOFF PASS vpu_top: 30 passed; figures as without --record"
m3-top-eco7,vpu_top,6_3_eco7,32.8,,3.9,,0,,,"wire-edit round (make top-eco7, commit 54d575b) from eco6: flow/vpu_top/eco7_wires.edits, 2 paths of clknet_0_column[0].u_column.entry[2].clk_entry (M4 5.2 um replaced by M6 on its free track); no cell changed, nothing rerouted; router check 475 markers, the same as eco6; 6.5 min on 4 threads; flow corners setup +32.8 WC, hold +22.7 WC +14.6 TC +3.9 BC"
m3-top-eco7,vpu_top,6_final7,32.8,,3.9,,0,5218.1,,"sign-off -D top_stage=eco7 at 54d575b: SIGNOFF PASS vpu_top: 31 passed; setup +32.8 ps SS; hold +3.9 FF, +14.6 TT, +22.7 SS, same in shift; ir 1.89% VDD 1.62% VSS; 270.1 mW"
m3-top-eco7,vpu_top,checks7,16.0,,2.5,,,,,"make checks TOP_STAGE=eco7 CHECKS=build/checks_eco7: all 10 pass; flat setup +16.0 SS, hold +3.9 FF func, +2.5 FF shift; insertion 591.1 ps SS, skew 67.9 SS and 46.1 FF, cfg_clk 546.9; rules_top trunk wire below M6 0 (eco6: 1 segment, 5.2 um)"
m3-top-eco7,vpu_top,6_final7,32.8,,3.9,,0,5218.1,,"sign-off --record at commit e72c598 (default database eco7): SIGNOFF PASS vpu_top: 30 passed (record not applicable in a recording run); figures as without --record"
release-1.0,vpu_lane,6_final,16.0,,7.4,,0,2095.6,,"clean clone brought to df63b52, build emptied at the start: lane netlist, DEF and views byte-identical to the signed-off build; signoff run signoff/vpu_lane.toml -j 3 (make signoff's lane step): SIGNOFF PASS vpu_lane: 29 passed (lock not applicable without the locked limits beside the clone)"
release-1.0,vpu_lane,6_final,16.0,,7.4,,0,2095.6,,"same build, locked limits linked beside the clone: signoff run signoff/vpu_lane.toml --release -j 3: SIGNOFF PASS vpu_lane: 30 passed; lock, rebuilt 4 of 4, record 16 of 16 pass"
m3-top-eco7,vpu_top,6_final7,,,,,0,,,"signoff run --only drc --seed 2 on eco7 (another draw of 125 of the 624 windows): PASS drc 3 of 3 items (SIGNOFF PARTIAL, other checks not run)"
release-1.0,vpu_top,6_final7,32.8,,3.9,,0,5218.1,,"clean clone at 61a2465 (top-eco5 on from its start): top-eco5 to top-eco7 and make views byte-identical to the working build; make checks: all ten pass; make signoff: SIGNOFF PASS vpu_lane: 30 passed, SIGNOFF PASS vpu_top: 31 passed"
release-1.0,vpu_lane,6_final,16.0,,7.4,,0,2095.6,,"same build at 61a2465: signoff run signoff/vpu_lane.toml --release -j 4: SIGNOFF PASS vpu_lane: 30 passed"
top-one-pass-1,vpu_top,4_1_cts,38.7,,-4.4,,,,,"commit 6572abf, build/vpu_top_one: tree stage at 40 ps setup and 15 ps hold margin on the lane's views with the clk slew budget; 5 clock gates moved to a nearer buffer of their level (scale file 87.6 to 29.5 um); hold -4.4 ps on one scan input; placement estimates"
top-one-pass-1,vpu_top,5_1_grt,,,,0,,,,"412 trunk nets, 60 lifted onto M6 and M7 beyond one gcell of their pins (1819 gcells)"
top-one-pass-1,vpu_top,6_final,53.0,0,,0,0,5035.3,32887,"detailed route 10159/1078/545/7/2/2/0 in 69 min; 5852 hold buffers (release 1.0: 8108); rule report: 3 trunk segments below M6 (16.5 um) between BUFx24 pins 5.4 um apart under the spine's M6 strap pair; flow's own session and constraints"
top-one-pass-1,vpu_top,6_4_post_1,41.5,,-39.5,,,,,"post-route round 1 at WC and BC with the project's constraints: 680 hold endpoints, 2 slew misses; 26 slew buffers and 108 hold buffers, hold +12.0 ps and setup +7.8 ps on estimates; held route of 2220 nets 4053/470/.../1; stopped in its whole-block route for the second attempt"
top-one-pass-2,vpu_top,6_final,52.6,0,,0,0,5035.3,32887,"commit cc2c67b, build/vpu_top_one2 from the first attempt's tree stage: climb guides at the 412 trunk nets' pins; detailed route 10208/1068/614/1/0 in 80 min; rule report: 4 trunk segments below M6 (23.9 um, 5.3 to 6.8 um); 46 pins over the 320 ps slew limit with a design-wide limit (38 lane pins, scan_out[1] 1047 ps)"
top-one-pass-2,vpu_top,6_4_post_1,41.7,,-39.8,,0,,,"post-route round 1 at WC and BC: 649 hold endpoints, 46 slew misses with the cells' 320 ps on every pin; 72 slew buffers, 109 hold buffers, 6 slew misses left; held route of 2280 nets to 0, whole-block reroute 8782/915/.../2/0; router's check 466 markers"
top-one-pass-2,vpu_top,6_4_post_2,3.9,,-1.4,,,,,"post-route round 2 on round 1's route: 6 slew misses left by repair_design; sizing to +24.3 ps setup and hold repair to +12.0 ps on estimates, 188 nets changed; stage not finished (session end)"
top-one-pass-3,vpu_top,6_final,,,,0,0,,,"commit 3d25af8 tree-stage hook, build/vpu_top_one3 from the second attempt's placement: 248 tree buffers moved off the M6 strap rows before the trim (skew 69.1 ps on estimates); detailed route 10320/1035/577/5/0 in 76 min; rule report: 6 trunk segments below M6 (34.6 um, 5.1 to 6.4 um): runs between moved pins still in gcells whose M6 tracks the strap pair takes, lifted in place; no post-route stage"
top-one-grt-a,vpu_top,5_1_grt,,,,0,,,,"global route alone from the third attempt's tree stage (build/vpu_top_ga, commit 4718ce6 scripts): M6 and M7 derated 10% instead of the platform's 25%; the router dropped the double-spacing rule of 8 trunk nets (23 with 25%); 38 trunk nets lifted (906 gcells)"
top-one-grt-b,vpu_top,5_1_grt,,,,0,,,,"as top-one-grt-a, with the bands under the M6 and M7 straps given no capacity (29 and 74 bands): rule dropped on 8 trunk nets; 40 nets lifted (973 gcells)"
top-one-grt-c,vpu_top,5_1_grt,,,,0,,,,"as top-one-grt-b with no derate on M6 and M7: rule dropped on 5 trunk nets; 21 nets lifted (432 gcells); the settings of the fourth attempt"
top-one-pass-4,vpu_top,4_1_cts,39.7,,-68.4,,,,,"commit 4718ce6, build/vpu_top_one4 from synthesis with the SDC's 320 ps slew limit on every pin: 8 scan output buffers moved beside their ports before the resizer (up to 274.5 um), 3 clock gates moved, 260 tree buffers off the M6 straps, 42 off the die's side edges; hold repair stopped at -68.4 ps (op_data[13] into the operation queue's slots at BC, 63 hold buffers; 412 ps of setup slack on that path); placement estimates"
top-one-pass-4,vpu_top,5_1_grt,,,,0,,,,"M6 and M7 without derate and strap bands without capacity: no overflow; the router dropped the double-spacing rule of 1 trunk net (23 to 28 on the first three attempts); 416 trunk nets, 25 lifted (486 gcells)"
top-one-pass-4,vpu_top,6_final,23.2,0,,0,0,45158.6,32775,"detailed route 9230/1016/417/2/0 in 61 min at 8 threads beside another route on 6; 5717 hold buffers in the netlist (release 1.0: 8108); rule report: 2 trunk segments below M6 (19.8 um): cfg_clk's input net on M5 for 5.7 um along its buffers' column 1.3 um from the west edge, and clknet_0_vpu_clock_flops_1_3_out on M4 for 14.1 um at y 75.94 um, under the strap pair, where the global router had its guide (the strap bands' region adjustment had only repeated the tracks that the straps block, see record); flow's own session"
top-one-grt-d,vpu_top,5_1_grt,,,,0,,,,"global route alone from the fourth attempt's tree stage (build/vpu_top_gd), trunk_room.tcl of commit 7f9e966: 24 gcell rows on M6 and 50 columns on M7 with fewer than 2 tracks for a double-spaced wire closed; the row at 75.81 um holds no M6 guide run (36.5 um on the fourth attempt); rule dropped on 2 trunk nets; 36 nets lifted (488 gcells)"
top-one-pass-4,vpu_top,6_4_post_1,32.5,,-70.6,,0,,,"post-route round 1 (script of 5fe3e17, 12 threads): routed at WC and BC, 4 slew misses; 23 slew and 544 hold buffers, hold +12.0 and setup +30.4 ps on estimates; clknet_0_vpu_clock_flops_1_3_out without the double-spacing rule; whole block routed again from global routing 9514/1009/589/42/8/2/2/0 in 43.5 min; router's check 372 markers; rule report after it: 2 runs below M6 in the west edge column (cfg_clk 19.7 um, flops_0_3 leaves 5.7 um)"
top-one-pass-4,vpu_top,6_4_post_2,35.5,,-5.4,,0,,,"post-route round 2 (script of 7f9e966): 2 slew misses; 5 slew and 118 hold buffers; cfg_clk's input net without the rule; route 9508/1053/580/18/0; 352 markers; rule report after it: 1 run (cfg_clk 19.6 um on M5)"
top-one-pass-4,vpu_top,6_4_post_3,40.5,,-5.0,,0,,,"post-route round 3: 5 slew and 34 hold buffers; cfg_clk without the rule; route 9562/943/562/10/0 in 41.1 min; 391 markers, all within 50 dbu of the checker's window edges, 4 on double-spaced clock nets (M5 end of line against themselves)"
top-one-pass-4,vpu_top,6_4_post_4,29.8,,3.4,,,,,"post-route round 4, the stage's last: times only; 1 slew miss, cfg_clk's run; it wrote its wires after the extraction and the router's check of them read 71631 markers (391 before it), so the stage's tail ran by hand on round 3's route"
top-one-pass-4,vpu_top,6_final,23.5,,,,0,45233.7,33504,"final report of round 3's route (post_route variant); 6413 hold buffers (release 1.0: 8108); corner reports func: WC setup +30.1 ps hold -0.7 ps, TC hold -8.2 ps, BC hold -12.6 ps, all on scan inputs into cfg_clk flops from clk (u_csr to u_axil_port.axi_rdata SI), which the WC-and-BC session of the post-route stage leaves to sessions of one corner and no step repairs; shift as release 1.0 (-207.4 ps at BC in the flow's report)"
signoff-one4,vpu_top,post_route,30.1,,-12.6,,0,,33504,"signoff run on the fourth one-pass attempt (configuration in the working tree naming build/vpu_top_one4, post_route, views_slew and the slew SDC; build/signoff_one4): SIGNOFF FAIL, 27 passed; hold into cfg_clk -12.6 ps at FF on 13 scan inputs, 1 pin at 327.4 ps slew, gate-level runs from the seed-2 random start fail on the lanes' bank_read_clash at 4 ns; record fails for the configuration's name only; routing, DRC, LVS, IR, mutants pass"
top-one-stack-a,vpu_top,harness,,,,,0,,,"cropped route of the west corner (x 0-25 um, y 30-78 um) of the fourth attempt's 5_1_grt database, global route, guide lift and detailed route alone, 4 threads: clknet_0_cfg_clk 18.8 um on M5 along its buffers' pins, no M6 or M7"
top-one-stack-b,vpu_top,harness,,,,,0,,,"as top-one-stack-a with cfg_clk's eight BUFx24 moved to x 7 um, the middle of the free M7 band: M5 along the pins again"
top-one-stack-c,vpu_top,harness,,,,,0,,,"as top-one-stack-a with a rule of four times the width on M1 to M5 and double spacing on clknet_0_cfg_clk: M5 along the pins again"
top-one-stack-d,vpu_top,harness,,,,,1064,,,"as top-one-stack-a with M3 and M5 obstructions 1.5 um either side of the pins between them: 1064 violations left, not read further"
top-one-stack-e,vpu_top,harness,,,,,0,,,"as top-one-stack-a with the eight buffers in a block of two columns beside their driver (the tree-stage rule of commit d5024cb): M6 2.4 um, no piece below M6 over 0.9 um; the leaf nets run up to 9.6 um on M3"
signoff-gs12,vpu_top,post_route,,,,,,,,"signoff run --only gatesim on the fourth one-pass attempt's netlist with the lane checks waiting four edges after arming (build/signoff_gs12): 24 of 24 (12 of 24 before, build/signoff_one4)"
top-one-stack-f,vpu_top,harness,,,,,0,,,"scripts/crop_route.sh on the fifth attempt's 5_1_grt database, x 0-32 um, y 10-78 um, placed as it stood: clknet_2_0_0_vpu_clock_flops_0_3_out 15.1 um on M5 (longest piece 8.0 um) along its leaf drivers' column at the west edge"
top-one-stack-g,vpu_top,harness,,,,,0,,,"as top-one-stack-f with every run of three or more trunk loads in one column, each within 5 um of the next and over 10 um in all, in a block at the run's centre (the tree-stage rule after the fifth attempt): that net 1.6 um on M5 (longest piece 1.2 um), the rest on M6 and M7"
top-one-pass-5,vpu_top,5_2_route,,,,0,0,,,"scripts of d5024cb from synthesis (build/vpu_top_one5, 8 threads): tree stage moved cfg_clk's 8 leaf drivers into a block beside their driver, hold repair stopped at -69.2 ps (port buffer of op_data[13] feeds the queue's slot registers and the sequencer's decode at +46.6 ps setup, 40 ps margin); detailed route 9684/1071/564/12/0 in 71 min; rule report: 1 run, clknet_2_0_0_vpu_clock_flops_0_3_out 5.7 um on M5 at x 1.30 um"
top-one-pass-5,vpu_top,6_4_post_1,36.0,,-73.2,,0,,,"post-route round 1 (12 threads): 2 slew misses; 14 slew and 929 hold buffers, setup +4.0 and hold +20.0 on estimates; BC session: cfg_clk hold -20.3 ps, 139 hold buffers; flops_0_3's net without the rule; route 9534/950/628/16/0"
top-one-pass-5,vpu_top,6_4_post_2,0.6,,-5.4,,0,,,"post-route round 2 (hold repair with 12 ps of setup margin, commit baccb72): 2 cells sized, 16 slew and 142 hold buffers, setup +29.4 and hold +20.0 on estimates; cfg_clk +16.0 ps; route 9730/1068/574/1/0 in 49.3 min"
top-one-pass-5,vpu_top,6_4_post_3,18.3,,7.6,,0,,,"post-route round 3: timing met, cfg_clk +20.3 ps, no cell changed; only flops_0_3's net below M6, already without its rule; stopped in its route, which would repeat round 2's; tail run by hand on round 2's route; 398 router markers, all on window edges"
top-one-pass-5,vpu_top,6_final,18.5,,7.6,,0,45430.6,35432,"final report of round 2's route (post_route variant); 8344 hold buffers (release 1.0: 8108); flow corner reports func: WC setup +18.5, BC hold +7.6, TC hold +15.5 ps; own checks (build/checks_one5): flat setup +16.0, hold +7.6 ps func and shift, insertion 585.1 ps, skew 80.2/52.4 ps, SLVT, scan shift and lane clock slew pass, rule report fails on flops_0_3's net (13.7 um on M5)"
signoff-one5,vpu_top,post_route,18.5,,7.6,,0,,35432,"signoff run on the fifth one-pass attempt (configuration in the working tree, build/signoff_one5): SIGNOFF FAIL, 30 passed, failed: record (the configuration's name has no row); slack, electrical, gatesim 24/24, mutants, equiv, routing, DRC, LVS, IR, clocks pass"
signoff-lane-s6,vpu_lane,base,16.0,,7.4,,0,,,"signoff run signoff/vpu_lane.toml on the unchanged lane layout with the lane checks waiting four edges after arming (build/signoff_lane_s6): SIGNOFF PASS vpu_lane: 30 passed"
top-one-pass-6,vpu_top,5_2_route,,,,0,0,,,"scripts of cd68cec (stacked-load rule over every run of three or more loads) from the fifth attempt's synthesis, to detailed route only (build/vpu_top_one6, 8 threads): 4 runs moved into blocks; route 9709/1074/512/12/0 in 78 min; rule report: no run at the west edge, 2 elsewhere (column 0 entry 2 clknet_3_5_0 6.0 um and column 1 clk_stage1 root 5.5 um, both M5); post-route stage not run"
signoff-lane-s7,vpu_lane,base,16.0,,7.4,,0,,,"lane rebuilt from a clean build folder at 3fb3da5 (make lane-gds, 26.5 min on 8 threads): LEF and Liberty byte-identical to views/vpu_lane; signoff run signoff/vpu_lane.toml --record (build/signoff_lane_s7): SIGNOFF PASS vpu_lane: 29 passed; own lane checks (rules, flat, SLVT, scan shift) and xcheck and read_schedule on the new top RTL pass (build/checks_s7_lane)"
ci-dry-s7,both,ci,,,,,,,,"clean clone of 9ccf15d with an emptied environment, beside an 8-thread route: make ci 27 passed, 0 failed in 20 min 34 s (ci-top-bench-lanes 64 s)"
top-one-pass-7,vpu_top,5_2_route,,,,0,0,,,"scripts of 3fb3da5 (one-pass flow as the default, lane clk nets as trunk, new RTL) from a clean build folder, 8 threads: synthesis to global route 12 min; trunk lift 405 nets, the four lane clk nets among them; detailed route 9930/1035/566/2/2/0 in 87 min; rule report on 6_final: 1 run, column 0 clk_stage1 6.8 um on M5 at (50.40, 67.01), the lane clk nets clean"
top-one-pass-7,vpu_top,6_4_post_1,6.2,,-24.0,,0,,,"post-route round 1 (12 threads): routed setup +6.2, hold -24.0 ps (WC and BC in one session), cfg_clk +20.3 at BC; 1 cell sized for setup, 1938 cells new, resized or moved; route 9681/955/491/9/0, 47 min with its BC session"
top-one-pass-7,vpu_top,6_4_post_2,26.5,,1.0,,0,,,"round 2: routed setup +26.5, hold +1.0 ps, 2 slew misses; 2 trunk runs (column 0 clk_stage1 6.8 um M5, column 1 entry 5 5.3 um M5); 106 cells; route 9509/1122/568/1/0"
top-one-pass-7,vpu_top,6_4_post_3,5.7,,-2.0,,0,,,"round 3: routed setup +5.7, hold -2.0 ps, 4 slew misses; 3 trunk runs (column 0 clk_stage1 5.7 um M5, column 1 entry 0 5.1 um M5, column 2 entry 6 5.3 um M4); 3 cells sized, 106 cells; entry 6 net routed without its rule"
top-one-stack-h,vpu_top,crop,,,,,0,,,"scripts/crop_route.sh on round 1's routed database, window 38 58 72 92 um, net column 0 clk_stage1 (driver and two loads in one column at x = 50), loads as placed, 1 thread: M5 6.83 um (longest piece 3.22 um), M6 14.02, M7 5.76 um"
top-one-stack-i,vpu_top,crop,,,,,0,,,"same window and net, trial spread (each load sharing a column with another pin of the net within two stubs steps sideways by one load pitch more than the last, 2.62 and 5.24 um): M5 4.76 um (longest piece 1.98 um), M6 10.32, M7 7.30 um; 0 violations"
top-one-pass-7,vpu_top,6_4_post_4,13.1,,6.1,,0,,,"round 4 only times round 3's route: setup +13.1, hold +6.1 ps (WC and BC), 3 slew misses, 1 trunk run (column 0 clk_stage1 5.5 um M5, already without its rule): status missed; stage 2 h 35 min on 12 threads; 398 router markers"
top-one-pass-7,vpu_top,6_final,12.7,,5.8,,0,,33459,"post_route final: corner reports func WC setup +12.7, BC hold +5.8, TC hold +15.8 ps; 8193 hold buffers, 33459 standard cells and 8 lanes; own checks (build/checks_s7_top): flat setup +12.7, hold +5.8 func and +2.1 shift at FF, insertion 584.7 ps, cfg_clk 515.4 ps, skew 74.9/70.4 ps, SLVT, scan shift (72 chains) and lane clock and pin slew pass, rule report fails (1 run, 5.5 um on M5); make views-top: 1276 of 1276 pins with arcs, 72 exempt"
signoff-top-s7,vpu_top,post_route,12.7,,5.8,,0,,33459,"signoff run signoff/vpu_top.toml --record on top-one-pass-7 (tree of e8a9110, build/signoff_top_s7, 10 threads): SIGNOFF FAIL vpu_top: 28 passed; failed: clocks (clock slew at TT 72.9 ps against 60 ps, 24 of 6634 pins, column 0 ld_stage), electrical (3 pins over 320 ps at SS, 389.6 ps at u_scale_file.scale[1][65]/D); hold FF +5.8, TT +15.8, SS +26.4 ps; gatesim 24/24, mutants 96.7/70.0%, DRC, LVS, IR pass; its figures were not kept in runs/signoff.csv"
ci-dry-s7b,both,ci,,,,,,,,"clean clone of 235c2a3 with an emptied environment, machine otherwise idle: make ci 27 passed, 0 failed in 11 min 58 s"
top-eco-1,vpu_top,6_5_eco,,,,,,,,"make top-eco with the route in the edit session (global router's incremental mode, detailed_route on the routed block), scripts of 8e763a5 on top-one-pass-7's post-route result, 12 threads: edits moved 4 leaf clock buffers and stepped 2 trunk loads, repair_design 6 buffers and 2 resizes, 20 hold buffers, 62 nets to route; detailed route 969 then 435 violations, stopped by DRT-1231 (pin without access point) at the start of its third pass, twice on different untouched scan inputs; stopped by hand after 1 h 22 min"
top-eco-held,vpu_top,6_final,13.0,,11.7,,,,33485,"make top-eco TOP_ECO_VARIANT=eco_held, held route without the whole-block route (scripts of 8e763a5 with the held mode): 186 regular nets among 34188 held, 0 violations; 445 router markers, 44 away from the checker's windows (corner spacing M2/M3); corner reports WC setup +13.0, BC hold +11.7 ps; rule report PASS; signoff --only drc,routing: routing FAIL, Corner_Spacing M2 10, M3 35 (build/signoff_eco_held_drc)"
top-eco-2,vpu_top,6_final,13.1,,3.5,,0,,33485,"make top-eco, scripts of 5ebacf6, 12 threads, 1 h 0 min: held route, then the whole block within its gcells (8200, 747, 414, 19, 2, 0 violations, 38 min); 483 router markers, all at window edges; 14439 nets kept their wires, 19873 changed within their gcells; corner reports WC setup +13.1, BC hold +3.5, TC hold +13.2 ps; no slew miss at WC, no register clock pin over 50 ps at TC, rule report PASS"
signoff-top-s8,vpu_top,eco,13.1,,3.5,,0,,33485,"signoff run signoff/vpu_top.toml --record on top-eco-2 (top_stage eco, tree of 5ebacf6 with rebuilt views, build/signoff_top_s8, 10 threads): SIGNOFF PASS vpu_top: 30 passed; hold +3.5 ps FF on ld_data[133]; own checks (build/checks_s8_top): flat timing FAIL hold -0.3 ps shift FF on the same path (func FF +3.5), rules, SLVT, scan shift, clk_slew pass"
top-eco-hold-1,vpu_top,6_final,13.1,,16.1,,0,,33487,"make top-eco-hold, scripts of 400b345, 12 threads, 6 min: 2 endpoints under 15 ps at BC, 2 hold buffers, 4 nets listed and 2 over changed cells routed among 34299 held, 0 violations; 483 router markers, all at window edges; 34370 nets kept their wires, 2 changed; corner reports WC setup +13.1, BC hold +16.1, TC hold +28.9 ps"
signoff-top-s9,vpu_top,eco_hold,13.1,,16.1,,0,,33487,"signoff run signoff/vpu_top.toml --record on top-eco-hold-1 (tree of 682bb71, build/signoff_top_s9, 10 threads): SIGNOFF PASS vpu_top: 30 passed; hold FF +16.1, TT +28.9, SS +40.1 ps; clock slew 40.2 ps at TT; slew 297.7 ps at SS; IR 1.89/1.62%; mutants 30/30, control 14/20; make views-top 1276 of 1276 pins with arcs, 72 exempt; own checks (build/checks_s9_top) all pass: flat setup +13.1, hold +8.1 ps FF func and shift, insertion 576.8, cfg_clk 518.8, skew 65.1/61.5 ps, rules, SLVT 0%, scan shift 72 chains, clk_slew"
ci-dry-s8,both,ci,,,,,,,,"clean clone of 5ebacf6 with an emptied environment, at nice 19 beside a 12-thread route: make ci 28 passed, 0 failed in 28 min 9 s"
ci-dry-s8b,both,ci,,,,,,,,"clean clone of bf24a22 with an emptied environment, machine otherwise idle: make ci 28 passed, 0 failed in 11 min 44 s"
signoff-lane-s10,vpu_lane,base,16.0,,7.4,,0,,,"clean clone of 0bc60c7 with an empty build folder on a new machine, make signoff: lane-gds 26 min on 8 threads, lane-route-views 1 min; then make views-lane and signoff run signoff/vpu_lane.toml -j 4 --out build/signoff_lane_s10 beside the top's flow (14 min together): SIGNOFF PASS vpu_lane: 29 passed, record 16 of 16 (the figures of runs/signoff.csv); LEF, rules and Liberty in build/views/vpu_lane byte-identical to views/vpu_lane"
make-signoff-s10,vpu_top,5_2_route,,,,0,0,,,"the same make signoff on the clean clone of 0bc60c7: top-final 1 h 41 min on 8 threads, detailed route 9930/1035/566/2/2/0 as top-one-pass-7"
make-signoff-s10,vpu_top,post_route,12.7,,5.8,,0,,,"top-post-route 3 h 1 min on 12 threads (top-one-pass-7: 2 h 35 min): rounds routed +6.2/-24.0, +26.5/+1.0, +5.7/-2.0 ps setup/hold, round 4 missed +13.1/+6.1 ps, 398 router markers, corner reports WC setup +12.7, BC hold +5.8, TC hold +15.8 ps, each as top-one-pass-7; the ECO stage started at 3 h 12 min into the run and was ended by the session's stop, so the hold round, make views and both sign-off runs of make signoff were not reached"
ci-dry-s10,both,ci,,,,,,,,"clean clone of 320be64 with an emptied environment, at nice 19 beside the 12-thread ECO stage of make-signoff-s10: .ci/run, make ci 28 passed, 0 failed in 18 min 22 s"
ci-dry-s11,,,,,,,,,,"clean clone of 12f59b1, env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent .ci/run at nice 19 beside the 12-thread ECO stage of make-signoff-s11: ci: 29 passed, 0 failed in 16 min 9 s; ci-test-signoff_target passed in 0 s (on f25f8ad's Makefile, before the mend, the same test fails: none of the eleven own checks is in make signoff)"
make-signoff-s11,vpu_top,eco,13.1,,3.5,,0,,33485,"make signoff on the clean clone of make-signoff-s10 checked out at 905e355 (git status clean; from 0bc60c7 only the Makefile, README and runs.csv differ), the same build folder, the locked limits linked beside the clone, started 04:36:31: lane-gds, lane-route-views, top-final and top-post-route ran nothing but the flow's GDS merges and the lane's timed views again (1 min); top-eco from its start, 12 threads, 59 min 40 s: 33 cells, 62 nets, 186 nets routed among held wires to 0 violations, 483 router markers all at window edges, 14439 nets kept their wires and 19873 changed, corner reports WC setup +13.1, BC hold +3.5, TC hold +13.2 ps, as top-eco-2"
make-signoff-s11,vpu_top,eco_hold,13.1,,16.1,,0,,33487,"the same make signoff: top-eco-hold about 8 min on 12 threads, 2 nets changed, 0 violations among held wires, 483 markers, corner reports WC setup +13.1, BC hold +16.1, TC hold +28.9 ps, as top-eco-hold-1; make views 2 min: LEF, Liberty at WC, TC and BC and the rule reports (PASS at both levels) byte-identical to views/, 1276 of 1276 top and 199 of 199 lane signal pins with arcs"
make-signoff-s11,vpu_lane,base,16.0,,7.4,,0,2095.6,,"the same make signoff, signoff run signoff/vpu_lane.toml -j 8, 363 s: SIGNOFF PASS vpu_lane: 30 passed; not applicable: frozen, antenna, levels, faults; lock 2 of 2, rebuilt views 4 of 4, record 16 of 16; setup +16.0 ps SS, hold +7.4 ps FF, 33.1 mW, IR 0.53% VDD and 0.49% VSS, gate-level 24 of 24, coverage 100% lines and branches"
make-signoff-s11,vpu_top,eco_hold,13.1,,16.1,,0,5239.7,,"the same make signoff, signoff run signoff/vpu_top.toml -j 8, 1335 s: SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, antenna, faults; lock 2 of 2, rebuilt views 4 of 4, record 17 of 17 (the figures of runs/signoff.csv); setup +13.1 ps SS, hold +16.1 ps FF, +28.9 TT, +40.1 SS, the same in shift; slew 297.7 ps at SS; clock slew 40.2 ps at TT, 0 of 6634 pins over; 270.14 mW; IR 1.89% VDD and 1.62% VSS; gate-level 24 of 24; mutants 96.7%, control 70.0% (the limit); DRC on 125 of 624 windows"
make-signoff-s11,vpu_top,checks,13.1,,8.1,,,,,"the same make signoff, its own checks (build/checks), 8 min: all eleven pass; rule report PASS at both levels; flat setup +13.1 ps SS, hold +8.1 ps FF in func and shift; clk insertion 576.8 ps SS, skew 65.1 ps SS and 61.5 ps FF; cfg_clk insertion 518.8 ps; SLVT 0% at both levels; scan shift lane 8 chains, top 72 chains (6630 of 6630 scan flops); four-state run; bank read schedule 12 runs, 557984 reads, 0 errors; lane clk slew; make signoff exit 0 at 06:23:30, 1 h 47 min after its start: signoff: SIGNOFF PASS at every level and every own check passed (excerpt in runs/make-signoff-s11.txt)"
ci-dry-s11b,,,,,,,,,,"clean clone of 2641492, env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent .ci/run, alone on the machine: ci: 29 passed, 0 failed in 19 min 4 s"
