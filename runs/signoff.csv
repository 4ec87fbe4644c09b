name,figure,value
parula_tsf,bench_pass_cycles,208
parula_tsf,cell_area_um2,2651.39
parula_tsf,core_area_um2,56492.2
parula_tsf,die_area_um2,80056
parula_tsf,excepted_endpoints,0
parula_tsf,exceptions,4
parula_tsf,hold_slack_ns,0.007004
parula_tsf,period_ns,0.959
parula_tsf,power_mw,52.626
parula_tsf,setup_slack_ns,0.06504
parula_tsf,synth_cells,9726
parula_tsf,timed_endpoints,16670
parula_tsf,wire_length_um,329580
parula_tsf_eco,bench_pass_cycles,208
parula_tsf_eco,cell_area_um2,2651.39
parula_tsf_eco,core_area_um2,56492.2
parula_tsf_eco,die_area_um2,80056
parula_tsf_eco,excepted_endpoints,0
parula_tsf_eco,exceptions,4
parula_tsf_eco,hold_slack_ns,0.007004
parula_tsf_eco,period_ns,0.959
parula_tsf_eco,power_mw,52.626
parula_tsf_eco,setup_slack_ns,0.058141
parula_tsf_eco,synth_cells,9730
parula_tsf_eco,timed_endpoints,16670
parula_tsf_eco,wire_length_um,329637
tsf_aligner,bench_pass_cycles,208
tsf_aligner,cell_area_um2,2914.24
tsf_aligner,core_area_um2,5622.12
tsf_aligner,die_area_um2,5950.81
tsf_aligner,excepted_endpoints,0
tsf_aligner,exceptions,2
tsf_aligner,hold_slack_ns,0.008336
tsf_aligner,period_ns,0.959
tsf_aligner,power_mw,34.5643
tsf_aligner,setup_slack_ns,0.050025
tsf_aligner,synth_cells,12207
tsf_aligner,timed_endpoints,21114
tsf_aligner,wire_length_um,117761
tsf_slice,bench_pass_cycles,208
tsf_slice,cell_area_um2,4476.28
tsf_slice,core_area_um2,8925.76
tsf_slice,die_area_um2,9338.9
tsf_slice,excepted_endpoints,0
tsf_slice,exceptions,2
tsf_slice,hold_slack_ns,0.007424
tsf_slice,period_ns,0.959
tsf_slice,power_mw,12.3122
tsf_slice,setup_slack_ns,0.07571
tsf_slice,synth_cells,20570
tsf_slice,timed_endpoints,26962
tsf_slice,wire_length_um,190795
