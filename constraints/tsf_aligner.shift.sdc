# Aligner partition, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The map memories have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Shift on
# The enable is held high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the aligner's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hits and strobe from the block's west pins, unregistered in the top
set hit_inputs [get_ports {hit_valid[*] hit_data[*] xing_strobe xing_number[*]}]
set_input_delay {*}$outside -max 660 $hit_inputs
# The hit pins lie a few microns from the block's west pins, and the top's part of a hit path
# came to 8 ps before the mean arrival at SS, so the aligner closes hold on its hit inputs from
# 20 ps before it.
set_input_delay {*}$outside -min -20 $hit_inputs

# Reset, calibration and counter selects from the strip
set strip_inputs [get_ports {rst_n cal_wr_valid cal_wr_index[*] cal_wr_data[*]}]
set_input_delay {*}$outside -max 660 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# Read selects, driven straight from top registers into the read-back selects
set_input_delay {*}$outside -max 320 [get_ports {cal_rd_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cal_rd_index[*]}]
set_input_delay {*}$outside -max 470 [get_ports {count_select[*]}]
set_input_delay {*}$outside -min 0 [get_ports {count_select[*]}]

# Read-back and status to the top's read select
set status_outputs [get_ports {cal_rd_data[*] count_value[*] aligned}]
set_output_delay {*}$outside -max 630 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Map control to the repeaters of all four slices and the top's pass logic
set map_control [get_ports {map_valid map_last map_xing[*]}]
set_output_delay {*}$outside -max 610 $map_control
set_output_delay {*}$outside -min 0 $map_control

# Map bits to each slice's repeater registers
set_output_delay {*}$outside -max 470 [get_ports {map_bits[*]}]
# The repeater registers are clocked up to 6 ps after the mean arrival, so the map bits are
# held 25 ps past it.
set_output_delay {*}$outside -min -25 [get_ports {map_bits[*]}]

# Scan ports, half the shift period on each side
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
