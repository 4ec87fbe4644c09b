# Sizing of top cells for the partition pins at or near their budgets, on the loaded database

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

# Pins within the margin of their budget, which the caller sets with the report's path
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
set log [open $budget_report w]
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

