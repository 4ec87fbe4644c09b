name,figure,value
tsf_slice,bench_pass_cycles,208
tsf_slice,cell_area_um2,4395.45
tsf_slice,core_area_um2,8925.76
tsf_slice,die_area_um2,9338.9
tsf_slice,excepted_endpoints,0
tsf_slice,exceptions,2
tsf_slice,hold_slack_ns,0.008109
tsf_slice,period_ns,0.959
tsf_slice,power_mw,11.8719
tsf_slice,setup_slack_ns,0.066693
tsf_slice,synth_cells,20572
tsf_slice,timed_endpoints,26956
tsf_slice,wire_length_um,191166
