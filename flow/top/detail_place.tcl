# Parula-TSF top level: repair, detailed placement and the placed timing at the slow corner
source flow/top/read.tcl
load_stage 6_stitch
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair once the chains load the flop outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# Partition budgets at placement
# The placer and the repair see only the top's own constraints, so a partition pin can leave its
# budget here while its path meets the clock. Slice 3's res_shift read 646 ps against 630 in the
# first 2.1 build (run signoff-clean-10), behind a chain of three BUFx3 to the ghost unit's 64
# marks. The routed ECO stage's sizing runs here too, and the resized cells are legalized.
set block [ord::get_db_block]
set reports $build_dir/reports
estimate_parasitics -placement
set margin 10.0
set budget_report $reports/7_budget_sizing.rpt
source flow/top/budget_sizing.tcl
close $log
if {[llength $resized]} {
  detailed_placement
  check_placement -verbose
}

# Timing with ideal clocks, with the partitions by their slow views
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {fanout capacitance slew} > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock > $reports/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
report_design_area > $reports/7_area.rpt
check_setup -verbose > $reports/7_check_setup.rpt

# Port paths of each edge
report_checks -path_delay max -from [get_ports {hit_* xing_*}] -format full_clock > $reports/7_west.rpt
report_checks -path_delay max -to [get_ports seg_*] -format full_clock > $reports/7_east.rpt
report_checks -path_delay max -through [get_ports s_axi_*] -format full_clock > $reports/7_south.rpt

# Partition paths: maps out of the aligner, maps into the slices, results out of the slices
report_checks -path_delay max -from [get_pins u_aligner/map_*] -format full_clock > $reports/7_aligner_maps.rpt
report_checks -path_delay max -to [get_pins u_slice*/map_*] -format full_clock > $reports/7_slice_maps.rpt
report_checks -path_delay max -from [get_pins u_slice*/res_*] -format full_clock > $reports/7_slice_results.rpt

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set cell_area [cell_area]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
  }
}
set summary [open $reports/7_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "partition_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary

source flow/spares.tcl

write_db $build_dir/7_detail_place.odb
write_def $build_dir/7_detail_place.def
write_verilog $build_dir/7_detail_place.v
