# Global route on M2 to M6, and repair on the routes at SS and FF
source flow/common.tcl
load_stage 8_cts
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports

# Routes
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
# M6 also carries the supply straps and half of the edge pins; at 0.25 the aligner's
# routes kept 9 overflowing gcell edges on it next to its east pins.
set_global_routing_layer_adjustment M6 0.10
global_route -verbose -congestion_report_file $reports/9_1_congestion.rpt

# Repair on the routes; moved and new cells are routed again at the end
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

# Timing at each corner
estimate_parasitics -global_routing
set summary [open $reports/9_1_summary.rpt w]
foreach view_corner $corners {
  report_checks -corner $view_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $reports/9_1_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/9_1_hold_$view_corner.rpt
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_1_electrical.rpt

write_db $build_dir/9_1_global_route.odb
