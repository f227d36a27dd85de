name,figure,value
vpu_lane,bench_bf16_macs_per_lane_cycle,4
vpu_lane,bench_fp8_macs_per_lane_cycle,8
vpu_lane,cell_area_um2,2095.57
vpu_lane,core_area_um2,5016.45
vpu_lane,die_area_um2,5016.45
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.007367
vpu_lane,period_ns,1.25
vpu_lane,power_mw,33.1036
vpu_lane,setup_slack_ns,0.016012
vpu_lane,synth_cells,15704
vpu_lane,timed_endpoints,6396
vpu_lane,wire_length_um,88035.2
vpu_top,bench_bf16_macs_per_lane_cycle,4
vpu_top,bench_fp8_macs_per_lane_cycle,8
vpu_top,cell_area_um2,5239.72
vpu_top,core_area_um2,58655.9
vpu_top,die_area_um2,59493.9
vpu_top,excepted_endpoints,8
vpu_top,exceptions,6
vpu_top,hold_slack_ns,0.016084
vpu_top,max_delays_ns,0.5
vpu_top,period_ns,1.25
vpu_top,power_mw,270.139
vpu_top,setup_slack_ns,0.013085
vpu_top,synth_cells,22357
vpu_top,timed_endpoints,29852
vpu_top,wire_length_um,330752
