name,figure,value
vpu,bench_multipliers,16
vpu,bench_sad_cycles,32
vpu,bench_transform_cycles,32
vpu,cell_area_um2,9237.26
vpu,core_area_um2,33704.3
vpu,die_area_um2,35719.8
vpu,excepted_endpoints,2582
vpu,exceptions,12
vpu,hold_slack_ns,0.006354
vpu,max_delays_ns,0.889
vpu,period_ns,0.889
vpu,power_mw,171.216
vpu,setup_slack_ns,0.032851
vpu,synth_cells,44448
vpu,timed_endpoints,58023
vpu,transform_multiplier_cycles,512
vpu,wire_length_um,750435
vpu-base,bench_multipliers,16
vpu-base,bench_sad_cycles,32
vpu-base,bench_transform_cycles,32
vpu-base,cell_area_um2,9237.26
vpu-base,core_area_um2,33704.3
vpu-base,die_area_um2,35719.8
vpu-base,excepted_endpoints,2582
vpu-base,exceptions,12
vpu-base,hold_slack_ns,0.006354
vpu-base,max_delays_ns,0.889
vpu-base,period_ns,0.889
vpu-base,power_mw,171.206
vpu-base,setup_slack_ns,0.032851
vpu-base,synth_cells,44610
vpu-base,timed_endpoints,58023
vpu-base,transform_multiplier_cycles,512
vpu-base,wire_length_um,748755
