name,figure,value
vpu_lane,bench_bf16_macs_per_lane_cycle,4
vpu_lane,bench_fp8_macs_per_lane_cycle,8
vpu_lane,cell_area_um2,2161.72
vpu_lane,core_area_um2,5016.45
vpu_lane,die_area_um2,5016.45
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.00656
vpu_lane,period_ns,1.25
vpu_lane,power_mw,33.1844
vpu_lane,setup_slack_ns,0.007125
vpu_lane,synth_cells,15874
vpu_lane,timed_endpoints,6396
vpu_lane,wire_length_um,88878.7
