# Parula-TSF top level, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# Both clocks come from the tester at 10 ns with their edges together, so axi_clk is a copy of clk.
create_clock -name clk -period 10000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# scan shifting
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# aligner's edge zeros
# The aligner ties low the map bits of the cells beyond the superlayer's edges (two cells of each
# layer, below slice 0 and above slice 3), and its timing view has no arc for them.
set edge_bits {}
foreach layer {0 1 2 3} {
  lappend edge_bits [expr {20 * $layer}] [expr {20 * $layer + 1}] [expr {258 + 20 * $layer}] [expr {259 + 20 * $layer}]
}
set_case_analysis 0 [get_pins [lmap bit $edge_bits { string cat u_aligner/map_bits\[ $bit \] }]]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan chains
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports on clk
set core_inputs [get_ports {hit_* xing_* rst_n}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 [get_ports seg_*]
set_output_delay {*}$core -min 0 [get_ports seg_*]

# functional ports on axi_clk
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
