name,figure,value
parula_tsf,bench_pass_cycles,208
parula_tsf,cell_area_um2,2383.07
parula_tsf,core_area_um2,18797.1
parula_tsf,die_area_um2,65840.9
parula_tsf,excepted_endpoints,0
parula_tsf,exceptions,4
parula_tsf,hold_slack_ns,0.015448
parula_tsf,period_ns,0.959
parula_tsf,power_mw,50.9021
parula_tsf,setup_slack_ns,0.132627
parula_tsf,synth_cells,9463
parula_tsf,timed_endpoints,16192
parula_tsf,wire_length_um,233508
tsf_aligner,bench_pass_cycles,208
tsf_aligner,cell_area_um2,2909.19
tsf_aligner,core_area_um2,5366.83
tsf_aligner,die_area_um2,5731.21
tsf_aligner,excepted_endpoints,0
tsf_aligner,exceptions,2
tsf_aligner,hold_slack_ns,0.004961
tsf_aligner,period_ns,0.959
tsf_aligner,power_mw,34.6636
tsf_aligner,setup_slack_ns,0.023602
tsf_aligner,synth_cells,12189
tsf_aligner,timed_endpoints,21114
tsf_aligner,wire_length_um,110900
tsf_slice,bench_pass_cycles,208
tsf_slice,cell_area_um2,4494.63
tsf_slice,core_area_um2,8889.43
tsf_slice,die_area_um2,9315.75
tsf_slice,excepted_endpoints,0
tsf_slice,exceptions,2
tsf_slice,hold_slack_ns,0.005644
tsf_slice,period_ns,0.959
tsf_slice,power_mw,12.0192
tsf_slice,setup_slack_ns,0.057131
tsf_slice,synth_cells,20570
tsf_slice,timed_endpoints,26962
tsf_slice,wire_length_um,206444
