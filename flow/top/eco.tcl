# Parula-TSF top level: ECO on the routed database for the partition pins over their budgets
source flow/top/read.tcl
load_stage 9_2_detail_route
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
set block [ord::get_db_block]

# extracted wires of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_3_eco_before.spef
read_spef $build_dir/9_3_eco_before.spef

# Pins within the margin of their budget are sized along their worst paths
# (flow/top/budget_sizing.tcl). The margin covers the difference between this extraction and the
# final one, which reads the layout after the ECO's own new routes.
set margin 10.0
set budget_report $reports/9_3_budget_eco.rpt
global_route -start_incremental
source flow/top/budget_sizing.tcl

# Legalize the resized cells with every other cell locked
# The fill goes first, since the larger cells need its room, and comes back after legalization.
set fill_pattern {^(FILLER|DECAP)}
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
filler_placement $fillers
global_connect
check_placement -verbose

# new routes for the nets of the resized cells
set touched {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $touched} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched [$net getName]
  }
}
puts $log "nets routed again: [llength $touched]"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/9_3_route_drc.rpt \
  -verbose 1

write_db $build_dir/9_3_eco.odb

# the pins again on the new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_3_eco.spef
read_spef $build_dir/9_3_eco.spef
foreach entry $late {
  lassign $entry name direction maximum before
  puts $log [format "%s routed: top part %.1f, budget %.0f" $name [top_part [get_pins $name] $direction] $maximum]
}
puts $log [format "setup_wns_SS_ps %.1f" [worst_slack -max]]
puts $log [format "hold_wns_SS_ps %.1f" [worst_slack -min]]

set violations 0
if {[file exists $reports/9_3_route_drc.rpt]} {
  set channel [open $reports/9_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts $log "router violations: $violations"
close $log
puts "router violations: $violations"
if {$violations > 0} { error "the ECO's route left $violations violations, see $reports/9_3_route_drc.rpt" }
