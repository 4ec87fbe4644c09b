# Slice partition, scan shift mode (ps, fF)

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]

# Port budgets, as in the functional mode in shares of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.60 * $period}]

set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
