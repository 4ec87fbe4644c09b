# Partition port budgets in every placed context, from the top's timing with the partitions' views
# The top's part of a path is the arrival at an input pin, or, at an output pin, what the top
# leaves of the cycle: the period less the setup uncertainty less the required time.
source flow/top/read.tcl
load_stage $::env(DATABASE)
set mode $::env(MODE)
if {$mode ne "func"} { set ::env(SDC) constraints/$level.$mode.sdc }
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_constraints
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Clock figures of the mode
set sdc_text [read [set channel [open [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]]]]
close $channel
if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks (?:clk|\{clk[^\}]*\})\]} $sdc_text -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks (?:clk|\{clk[^\}]*\})\]} $sdc_text -> hold_uncertainty]} {
  puts "FAIL budget/$mode: the constraints give no setup and hold uncertainty of clk"
  exit 1
}
set period [get_property [get_clocks clk] period]
set offset [expr {[info exists ::clock_tree_built] ? [mean_clock_arrival clk] : 0.0}]
puts [format "budgets in %s: %s, period %.0f ps, uncertainty %s / %s ps, clock mean arrival %.1f ps" \
  $mode $::env(DATABASE) $period $setup_uncertainty $hold_uncertainty $offset]

# Budgets by level and port
set budgets {}
set channel [open $::env(BUDGETS)]
while {[gets $channel line] >= 0} {
  lassign $line budget_level port direction budget_mode maximum minimum
  if {$budget_mode eq $mode || $budget_mode eq "none" || ($budget_mode eq "case" && $mode eq "func")} {
    dict set budgets $budget_level $port [list $direction $budget_mode $maximum $minimum]
  } elseif {![dict exists $budgets $budget_level $port]} {
    dict set budgets $budget_level $port [list $direction other $budget_mode $minimum]
  }
}
close $channel

set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}
proc finite {value} { expr {![string match *INF* $value]} }

# Loads of an output pin in the top, ports included
proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  set count 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} { incr count }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { incr count }
  }
  return $count
}

# Every pin of every partition instance
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {tsf_slice tsf_aligner}} { lappend partitions [get_full_name $cell] }
}
if {[llength $partitions] != 5} { puts "FAIL budget/$mode: [llength $partitions] partition instances, expected five" }
foreach inst [lsort $partitions] {
  set partition [get_property [get_cells $inst] ref_name]
  set groups {}
  foreach pin [get_pins $inst/*] {
    set name [get_property $pin name]
    regsub {\[\d+\]$} $name {} port
    dict lappend groups $port $pin
  }
  foreach port [lsort [dict keys $groups]] {
    set pins [dict get $groups $port]
    set label [expr {$corner eq "SS" ? "budget/$mode/$inst/$port" : "budget/$mode/$corner/$inst/$port"}]
    if {![dict exists $budgets $partition $port]} {
      verdict $label 0 "[llength $pins] pins with no budget in the integration notes"
      continue
    }
    lassign [dict get $budgets $partition $port] direction budget_mode maximum minimum
    if {$budget_mode eq "none"} {
      puts "SKIP $label: no budget, the notes give its clock insertion instead"
      continue
    }
    if {$budget_mode eq "other"} {
      puts "SKIP $label: budgeted in $maximum only"
      continue
    }
    set constant 0
    set unloaded 0
    set untimed {}
    set worst_max -1e30
    set worst_min 1e30
    set worst_pin ""
    set late {}
    set early {}
    foreach pin $pins {
      set full [get_full_name $pin]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr constant; continue }
      if {$direction eq "input"} {
        set late_value [get_property $pin arrival_max]
        set early_value [get_property $pin arrival_min]
        if {![finite $late_value]} { lappend untimed $full; continue }
        set top_max [expr {$late_value - $offset}]
        set top_min [expr {$early_value - $offset}]
      } else {
        set late_value [get_property $pin required_max]
        set early_value [get_property $pin required_min]
        if {![finite $late_value]} {
          if {[loads $pin] == 0} { incr unloaded } else { lappend untimed $full }
          continue
        }
        set top_max [expr {$period - $setup_uncertainty - ($late_value - $offset)}]
        set top_min [expr {$hold_uncertainty - ($early_value - $offset)}]
      }
      if {$top_max > $worst_max} { set worst_max $top_max; set worst_pin $full }
      if {$top_min < $worst_min} { set worst_min $top_min }
      if {$budget_mode eq "case"} continue
      if {$top_max > $maximum} { lappend late [format "%s %.0f" $full $top_max] }
      if {$top_min < $minimum} { lappend early [format "%s %.0f" $full $top_min] }
    }
    set timed [expr {[llength $pins] - $constant - $unloaded - [llength $untimed]}]
    set counts "[llength $pins] pins, $timed timed, $constant constant, $unloaded without load, [llength $untimed] untimed"
    if {$budget_mode eq "case"} {
      verdict $label [expr {$timed == 0 && ![llength $untimed]}] "$counts, held by case analysis in this mode"
      continue
    }
    if {$timed == 0 && ![llength $untimed]} {
      puts "SKIP $label: $counts, all held constant in this mode"
      continue
    }
    set figures [format "top part %.0f ps at most (%s), %.0f ps at least, budget %s %s / %s ps" \
      $worst_max $worst_pin $worst_min $direction $maximum $minimum]
    set faults {}
    if {[llength $late]} { lappend faults "[llength $late] late: [lrange $late 0 2]" }
    if {[llength $early]} { lappend faults "[llength $early] early: [lrange $early 0 2]" }
    if {[llength $untimed]} { lappend faults "untimed: [lrange $untimed 0 2]" }
    verdict $label [expr {![llength $faults]}] "$counts, $figures [join $faults {; }]"
  }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] budgets in $mode with $failures failures"
exit [expr {$failures ? 1 : 0}]
