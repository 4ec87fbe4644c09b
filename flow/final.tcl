# Fill, the final database and views, and the routed timing at SS and FF
source flow/common.tcl
load_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_2_detail_route"}]
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
set block [ord::get_db_block]

# Fill every gap in the rows, decap first, in each Vt so a gap can take its neighbours' implant
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Rows must be full
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set filled_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set filled_area [expr {$filled_area + [$master getWidth] * double([$master getHeight])}]
}
set empty_um2 [expr {($row_area - $filled_area) / $dbu / $dbu}]
if {$empty_um2 > 0.001} { error [format "rows keep %.3f um2 without a cell" $empty_um2] }

# Router's check on the filled layout
detailed_route -check_only -output_drc $reports/9_final_drc.rpt
set drc_count 0
if {[file exists $reports/9_final_drc.rpt]} {
  set channel [open $reports/9_final_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Final views, written before extraction
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# Routed timing, extracted
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build_dir/9_final.spef
}
report_parasitic_annotation > $reports/9_final_annotation.rpt
set summary [open $reports/9_final_summary.rpt w]
foreach view_corner $corners {
  report_checks -corner $view_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/9_final_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/9_final_hold_$view_corner.rpt
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
report_clock_skew > $reports/9_final_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_electrical.rpt
puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary "router_violations $drc_count"
close $summary
