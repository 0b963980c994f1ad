name,figure,value
vpu,bench_multipliers,16
vpu,bench_sad_cycles,32
vpu,bench_transform_cycles,32
vpu,cell_area_um2,9505.55
vpu,core_area_um2,33704.3
vpu,die_area_um2,35719.8
vpu,excepted_endpoints,2582
vpu,exceptions,12
vpu,hold_slack_ns,0.005397
vpu,max_delays_ns,0.889
vpu,period_ns,0.889
vpu,power_mw,170.895
vpu,setup_slack_ns,0.113741
vpu,synth_cells,46540
vpu,timed_endpoints,58960
vpu,transform_multiplier_cycles,512
vpu,wire_length_um,935859
vpu-1g25,bench_multipliers,16
vpu-1g25,bench_sad_cycles,32
vpu-1g25,bench_transform_cycles,32
vpu-1g25,cell_area_um2,9505.55
vpu-1g25,core_area_um2,33704.3
vpu-1g25,die_area_um2,35719.8
vpu-1g25,excepted_endpoints,2582
vpu-1g25,exceptions,12
vpu-1g25,hold_slack_ns,0.005397
vpu-1g25,max_delays_ns,0.8
vpu-1g25,period_ns,0.8
vpu-1g25,power_mw,184.528
vpu-1g25,setup_slack_ns,0.024741
vpu-1g25,synth_cells,46540
vpu-1g25,timed_endpoints,58960
vpu-1g25,transform_multiplier_cycles,512
vpu-1g25,wire_length_um,935859
vpu-2to1,bench_multipliers,16
vpu-2to1,bench_sad_cycles,32
vpu-2to1,bench_transform_cycles,32
vpu-2to1,cell_area_um2,8982.18
vpu-2to1,core_area_um2,33816.3
vpu-2to1,die_area_um2,35522
vpu-2to1,die_aspect,1.98065
vpu-2to1,excepted_endpoints,2582
vpu-2to1,exceptions,12
vpu-2to1,hold_slack_ns,0.007825
vpu-2to1,max_delays_ns,0.889
vpu-2to1,period_ns,0.889
vpu-2to1,power_mw,169.811
vpu-2to1,setup_slack_ns,0.030877
vpu-2to1,synth_cells,47596
vpu-2to1,timed_endpoints,58891
vpu-2to1,transform_multiplier_cycles,512
vpu-2to1,wire_length_um,752029
