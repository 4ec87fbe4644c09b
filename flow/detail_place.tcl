# Detailed placement and the placed timing at the slow corner
source flow/common.tcl
load_stage 6_stitch
read_constraints

# A buffer on every output port whose net also feeds logic, now that the chains end on
# their ports
buffer_ports_at_logic OUTPUT
global_connect

# Repair once the chains load the flop outputs
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# Timing with ideal clocks, scan flops and clock gates in place
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {fanout capacitance slew} > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock > $reports/7_hold.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -format full_clock > $reports/7_setup_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set design_area [rsz::design_area]
set summary [open $reports/7_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "cell_area_um2 %.1f" [expr {$design_area * 1e12}]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary

source flow/spares.tcl

write_db $build_dir/7_detail_place.odb
write_def $build_dir/7_detail_place.def
write_verilog $build_dir/7_detail_place.v
