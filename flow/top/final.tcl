# Parula-TSF top level: final database, DEF and netlist, and the routed timing at SS and FF
source flow/top/read.tcl
load_stage 9_3_eco
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
set block [ord::get_db_block]

# final views, written before extraction
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# routed timing, extracted once for both corners, since the kit has one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach view_corner [list SS $fast_corner] {
  read_spef -corner $view_corner $build_dir/9_final.spef
}
report_parasitic_annotation > $reports/9_final_annotation.rpt

set summary [open $reports/9_final_summary.rpt w]
foreach view_corner [list SS $fast_corner] {
  report_checks -corner $view_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/9_final_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/9_final_hold_$view_corner.rpt
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
  puts $summary [format "hold_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -min]]
}
report_clock_skew > $reports/9_final_clock_skew.rpt

# the two domains at their crossing registers, extracted
set crossing_pins [lsort -unique [concat [crossing_clock_pins clk axi_clk] [crossing_clock_pins axi_clk clk]]]
foreach view_corner [list SS $fast_corner] {
  set latencies [crossing_latencies $crossing_pins $view_corner]
  set gap [expr {[lindex [dict get $latencies axi_clk] 1] - [lindex [dict get $latencies clk] 1]}]
  puts $summary [format "crossing_axi_clk_minus_clk_%s_ps %.1f" $view_corner $gap]
  puts $summary [format "clk_mean_%s_ps %.1f" $view_corner [mean_clock_arrival clk $view_corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_electrical.rpt

# cells of the top, without fill, decap and taps, and the utilization with the partitions
set dbu [$block getDbUnitsPerMicron]
set logic_cells 0
set physical_cells 0
set logic_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical_cells
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary [format "cell_area_um2 %.1f" $logic_area]
puts $summary [format "partition_area_um2 %.1f" $partition_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($logic_area + $partition_area) / $core_area}]]
puts $summary "logic_cells $logic_cells"
puts $summary "fill_decap_tap_cells $physical_cells"
close $summary
