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
