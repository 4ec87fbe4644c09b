# Aligner partition, functional mode (ps, fF)

# Core clock
set period 959
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The map memories have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Test mode off
# Scan shift is timed in the shift mode; here the enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the aligner's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hits and strobe, unregistered in the top
# The block's west budget of 432 ps plus about 95 ps for the top's buffered route
# from the west edge to the aligner leave the aligner 45% of the period.
set hit_budget [expr {0.55 * $period}]
set hit_inputs [get_ports {hit_valid[*] hit_data[*] xing_strobe xing_number[*]}]
set_input_delay {*}$outside -max $hit_budget $hit_inputs
set_input_delay {*}$outside -min 0 $hit_inputs

# Ports registered on both sides, with the top's register one clock away
# The top keeps 60% of the period and the aligner 40%.
set budget [expr {0.60 * $period}]

# Reset, calibration and counter selects from the top's core registers
set config_inputs [get_ports {rst_n cal_wr_valid cal_wr_index[*] cal_wr_data[*] count_select[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# The read-back index selects one of 256 table entries in its cycle, so the aligner
# takes 55% of the period and the top's index register, at the south edge, 45%.
set index_budget [expr {0.45 * $period}]
set_input_delay {*}$outside -max $index_budget [get_ports {cal_rd_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cal_rd_index[*]}]

# Read-back and status to the top's register file
set status_outputs [get_ports {cal_rd_data[*] count_value[*] aligned}]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Maps to the top's repeater registers beside each slice
set map_outputs [get_ports {map_valid map_last map_xing[*] map_bits[*]}]
set_output_delay {*}$outside -max $budget $map_outputs
set_output_delay {*}$outside -min 0 $map_outputs

# Scan ports, idle here
set scan_ports_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
