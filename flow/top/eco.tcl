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

# budgets of the functional mode, as the checks read them
set budgets {}
set channel [open $::env(BUDGETS)]
while {[gets $channel line] >= 0} {
  lassign $line budget_level port direction budget_mode maximum minimum
  if {$budget_mode eq "func" && [string is double -strict $maximum]} {
    dict set budgets $budget_level $port [list $direction $maximum]
  }
}
close $channel

# The top's part of a path, counted as the budget check counts it: the arrival at an input
# pin, or the cycle less the setup uncertainty less the required time at an output pin, both
# from the mean clock arrival.
regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} \
  [read [set channel [open constraints/$level.func.sdc]]] -> setup_uncertainty
close $channel
set period [get_property [get_clocks clk] period]
set offset [mean_clock_arrival clk]
proc top_part {pin direction} {
  global period setup_uncertainty offset
  if {$direction eq "input"} {
    set value [get_property $pin arrival_max]
    if {[string match *INF* $value]} { return -1e30 }
    return [expr {$value - $offset}]
  }
  set value [get_property $pin required_max]
  if {[string match *INF* $value]} { return -1e30 }
  expr {$period - $setup_uncertainty - ($value - $offset)}
}

# Pins within the margin of their budget. The margin covers the difference between this
# extraction and the final one, which reads the layout after the ECO's own new routes.
set margin 10.0
set partition_masters [dict keys $budgets]
set late {}
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if {$partition ni $partition_masters} continue
  foreach pin [get_pins [$inst getName]/*] {
    regsub {\[\d+\]$} [get_property $pin name] {} port
    if {![dict exists $budgets $partition $port]} continue
    lassign [dict get $budgets $partition $port] direction maximum
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set part [top_part $pin $direction]
    if {$part > $maximum - $margin} {
      lappend late [list [get_full_name $pin] $direction $maximum $part]
    }
  }
}
set log [open $reports/9_3_budget_eco.rpt w]
puts $log [format "margin %.0f ps, %d pins within it or over budget" $margin [llength $late]]

# Cells of the flow's own choice only
proc allowed {lib_cell} {
  set name [get_name $lib_cell]
  expr {![string match *xp* $name] && ![string match *x1p* $name] && ![string match HB* $name]}
}
sta::make_equiv_cells [get_libs *]

# Sizing along the worst path through each pin
# Each cell between the path's start and end is tried in every equivalent size and Vt. The
# smallest choice that brings the pin to its target stays, or else the one that gains most,
# provided that the top's setup and hold slack stay as they were or above zero. The clock tree
# is left alone, so the mean clock arrival holds.
set floor_setup [expr {min(0.0, [worst_slack -max])}]
set floor_hold [expr {min(0.0, [worst_slack -min])}]
set vt_order {_R _L _SL}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach entry $late {
  lassign $entry name direction maximum before
  set pin [get_pins $name]
  set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  set cells {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getName] ni $cells} { lappend cells [$inst getName] }
  }
  set best $before
  set target [expr {$maximum - $margin}]
  for {set round 0} {$round < 3 && $best > $target} {incr round} {
    foreach cell_name $cells {
      if {$best <= $target} break
      set cell [get_cells $cell_name]
      set current [get_lib_cells -of_objects $cell]
      set trials {}
      foreach candidate [sta::find_equiv_cells $current] {
        if {![allowed $candidate] || [get_name $candidate] eq [get_name $current]} continue
        replace_cell $cell $candidate
        set part [top_part $pin $direction]
        if {$part < $best - 0.5 && [worst_slack -max] >= $floor_setup && [worst_slack -min] >= $floor_hold} {
          regexp {(_[A-Z]+)$} [get_name $candidate] -> vt
          lappend trials [list [expr {$part <= $target ? 0 : 1}] [get_property $candidate area] \
            [lsearch $vt_order $vt] $part $candidate]
        }
        replace_cell $cell $current
      }
      if {![llength $trials]} continue
      set trials [lsort -real -index 3 $trials]
      set reaching [lsearch -all -inline -index 0 $trials 0]
      if {[llength $reaching]} {
        set choice [lindex [lsort -real -index 1 [lsort -integer -index 2 $reaching]] 0]
      } else {
        set choice [lindex $trials 0]
      }
      replace_cell $cell [lindex $choice 4]
      set best [top_part $pin $direction]
    }
  }
  puts $log [format "%s %s budget %.0f: top part %.1f before, %.1f after sizing" \
    $name $direction $maximum $before $best]
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $log "  $name [dict get $masters $name] -> [[$inst getMaster] getName]"
    lappend resized $inst
  }
}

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
