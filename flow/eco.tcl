# ECO on the routed database: the last hold, setup and slew misses, then an incremental route
source flow/common.tcl
load_stage 9_2_detail_route
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
set block [ord::get_db_block]

# Extracted wires of the routed layout at each corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/9_3_eco_before.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build_dir/9_3_eco_before.spef
}

# Pins of every net before the edits, to find the nets that change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}
set before [net_pins]

# Repairs
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_electrical
# Sign-off's own extraction read setup at SS up to 4 ps worse than the router's on the
# aligner's hit registers, and hold at FF up to 2 ps worse, so the ECO keeps those margins.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3

# Legalize with the unchanged cells locked, so that only new and resized cells move
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# New routes for the nets whose pins changed or moved
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $reports/9_3_route_drc.rpt \
  -verbose 1
check_placement -verbose

# Timing at each corner on the new extraction
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/9_3_eco.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build_dir/9_3_eco.spef
}
set summary [open $reports/9_3_summary.rpt w]
foreach view_corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
puts $summary "nets_routed_again $touched"
close $summary

write_db $build_dir/9_3_eco.odb
