# Slice partition, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The mask memory has a typical view only, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Shift on
# The enable is held high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Map from the top's repeater registers across the channel
set map_inputs [get_ports {map_valid map_last map_bits[*]}]
set_input_delay {*}$outside -max 630 $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs

# Reset, configuration and mask writes from the strip
set strip_inputs [get_ports {rst_n cfg_threshold4 cfg_mask_count[*] mask_wr_valid mask_wr_index[*] mask_wr_data[*]}]
set_input_delay {*}$outside -max 660 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# Results to the top's capture registers at the port edge
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 500 $result_outputs
# The capture registers are clocked behind their gate, up to 27 ps after the mean arrival, so
# the results are held 40 ps past it.
set_output_delay {*}$outside -min -40 $result_outputs

# Write answer and pass shift to the strip
set strip_outputs [get_ports {mask_wr_done res_shift}]
set_output_delay {*}$outside -max 630 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# Scan ports, half the shift period on each side
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
