# Parula-TSF top level: global route on M2 to M7, and repair on the routes at SS and FF
source flow/top/read.tcl
load_stage 8_cts
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports

# routes
# Signals use M2 to M7 and M1 only to reach pins. The M7 obstructions of the power grid stage
# keep every third track free for the chip's buses, and the router leaves them alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_iterations 100 -congestion_report_file $reports/9_1_congestion.rpt -verbose

# Repair on the routes; moved and new cells are routed again at the end
# The margins cover what extraction takes off the estimates of the global routes, which was
# up to 30 ps of setup and 15 ps of hold at SS on the first routed top.
# Slew, load and fanout are met here without repair_design, which on the routes would add
# some 3,800 buffers to the nets at the partitions' pins against crosstalk that no limit asks for.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# timing at each corner
estimate_parasitics -global_routing
set summary [open $reports/9_1_summary.rpt w]
foreach view_corner [list SS $fast_corner] {
  report_checks -corner $view_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $reports/9_1_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/9_1_hold_$view_corner.rpt
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_1_electrical.rpt

write_db $build_dir/9_1_global_route.odb
