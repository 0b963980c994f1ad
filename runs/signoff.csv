name,figure,value
vpu,bench_multipliers,16
vpu,bench_sad_cycles,32
vpu,bench_transform_cycles,32
vpu,cell_area_um2,9120.5
vpu,core_area_um2,33704.3
vpu,die_area_um2,35719.8
vpu,excepted_endpoints,2582
vpu,exceptions,12
vpu,hold_slack_ns,0.006744
vpu,max_delays_ns,0.889
vpu,period_ns,0.889
vpu,power_mw,170.307
vpu,setup_slack_ns,0.021937
vpu,synth_cells,45522
vpu,timed_endpoints,58227
vpu,transform_multiplier_cycles,512
vpu,wire_length_um,919743
