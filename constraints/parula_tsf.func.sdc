# Parula-TSF top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 959 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk
# The AXI clock is divided from clk outside the block and enters on its own port, so it is
# declared as a generated clock of clk with no path from its master. Both domains are timed
# together, and every crossing between them has one clk period.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# scan held off
# Functional mode runs with the scan enable low, so shift paths through the scan muxes are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# west: hits and crossing strobe
set west [get_ports {hit_* xing_*}]
set_input_delay {*}$core -max 432 $west
set_input_delay {*}$core -min 0 $west

# south: core reset
set_input_delay {*}$core -max 432 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# south: scan chains, idle in this mode
# Scan data moves only in shift, which holds the pins to their budgets. Here they are timed
# so that every scan input of a flop stays constrained, with 300 ps, which leaves the
# partitions' scan ports their strip budgets.
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# east: segment output
set east [get_ports seg_*]
set_output_delay {*}$core -max 480 $east
set_output_delay {*}$core -min 0 $east

# south: AXI4-Lite slave and its reset
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 768 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 768 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
