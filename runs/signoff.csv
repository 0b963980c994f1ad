name,figure,value
vpu,bench_multipliers,16
vpu,bench_sad_cycles,32
vpu,bench_transform_cycles,32
vpu,cell_area_um2,9126.89
vpu,core_area_um2,33704.3
vpu,die_area_um2,35719.8
vpu,excepted_endpoints,2582
vpu,exceptions,12
vpu,hold_slack_ns,0.003699
vpu,max_delays_ns,0.889
vpu,period_ns,0.889
vpu,power_mw,171.238
vpu,setup_slack_ns,0.028514
vpu,synth_cells,44610
vpu,timed_endpoints,58023
vpu,transform_multiplier_cycles,512
vpu,wire_length_um,746179
