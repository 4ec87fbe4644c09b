# Slice partition, functional mode (ps, fF)

# Core clock
set period 959
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The mask memory has a typical view only, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test mode off
# Scan shift is timed in the shift mode; here the enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the slice's registers
# Every port is registered on both sides, with the top's repeater one clock away,
# so the top keeps 60% of the period and the slice 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.60 * $period}]

# Map from the top's repeater registers
set map_inputs [get_ports {map_valid map_last map_bits[*]}]
set_input_delay {*}$outside -max $budget $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs

# Configuration and mask writes from the top's core registers
set config_inputs [get_ports {rst_n cfg_threshold4 cfg_mask_count[*] mask_wr_valid mask_wr_index[*] mask_wr_data[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Results and the write answer to the top's capture registers
set result_outputs [get_ports {res_valid res_data[*] mask_wr_done}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, idle here
set scan_ports_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
