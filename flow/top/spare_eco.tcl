# Parula-TSF top level: one spare buffer wired into a net as a repeater, by routing alone
source flow/top/read.tcl
set base $::env(ECO_BASE)
read_db $base/9_final.odb
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare_*"}]
set slack_margin [expr {[info exists ::env(ECO_SLACK_MARGIN)] ? $::env(ECO_SLACK_MARGIN) : 100.0}]
set min_length [expr {[info exists ::env(ECO_MIN_LENGTH)] ? $::env(ECO_MIN_LENGTH) : 10.0}]
set max_detour [expr {[info exists ::env(ECO_MAX_DETOUR)] ? $::env(ECO_MAX_DETOUR) : 20.0}]

proc placements {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
set before [placements]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Extracted wires of the base, for the slack of the candidates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/base.spef
foreach view_corner [list SS $fast_corner] {
  read_spef -corner $view_corner $build_dir/base.spef
}

# Free spare buffers: input on a tie cell or open, output open
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $spare_pattern [$inst getName]] || ![string match BUF* $master]} continue
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
  set tie [$input getNet]
  if {$tie ne "NULL"} {
    set drivers [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; [$iterm getInst] getMaster }]
    if {[llength $drivers] != 1 || ![string match TIE* [[lindex $drivers 0] getName]]} continue
  }
  lappend spares $inst
}
puts "spare_eco: [llength $spares] free spare buffers match $spare_pattern"
if {![llength $spares]} { error "no free spare buffer named $spare_pattern in $base/9_final.odb" }

# Nets of the scan enable tree, through its buffers and inverters
set scan_nets {}
set scan_port [$block findBTerm scan_en]
set pending [expr {$scan_port eq "NULL" ? {} : [list [$scan_port getNet]]}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

# Candidate nets: signals of the top between its own cells, one driver, no clock or scan pin
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  if {[dict exists $scan_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  set driver {}
  set sinks {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [string match $spare_pattern [$inst getName]] || [regexp {^TIE} [$master getName]]
        || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK SE SI}} {
      set usable 0
      break
    }
    if {[$iterm isOutputSignal]} { lappend driver $iterm } else { lappend sinks $iterm }
  }
  if {!$usable || [llength $driver] != 1 || ![llength $sinks]} continue
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) < $min_length * $dbu} continue
  set sink_points [lmap iterm $sinks { centre [$iterm getInst] }]
  set sink_centre [list [expr {[tcl::mathop::+ {*}[lmap point $sink_points { lindex $point 0 }]] / [llength $sinks]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $sink_points { lindex $point 1 }]] / [llength $sinks]}]]
  set driver_point [centre [[lindex $driver 0] getInst]]
  foreach spare $spares {
    set spare_point [centre $spare]
    set detour [expr {[distance $driver_point $spare_point] + [distance $spare_point $sink_centre]
      - [distance $driver_point $sink_centre]}]
    if {$detour > $max_detour * $dbu} continue
    lappend candidates [list $detour [$spare getName] [$net getName] [lindex $driver 0]]
  }
}
puts "spare_eco: [llength $candidates] pairs of a spare and a net"

# The pair with the least detour whose driver has the setup margin at SS
set chosen {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate detour spare_name net_name driver
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set slack [get_property $driver_pin slack_max]
  # An unconstrained driver reads as a huge slack and says nothing of the margin, so it is passed over.
  if {[string is double -strict $slack] && $slack >= $slack_margin && $slack < 1e6} {
    set chosen $candidate
    break
  }
}
if {![llength $chosen]} { error "no net near a free spare buffer has $slack_margin ps of setup slack" }
lassign $chosen detour spare_name net_name driver
set spare [$block findInst $spare_name]
set net [$block findNet $net_name]
set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
set setup_before [get_property [get_pins $driver_pin] slack_max]
set hold_before [get_property [get_pins $driver_pin] slack_min]
puts [format "spare_eco: %s into %s, driven by %s, detour %.2f um, setup slack %.1f ps" \
  $spare_name $net_name $driver_pin [expr {$detour / $dbu}] $setup_before]

# Connectivity edits
# The spare and its tie net are dont_touch, which forbids any change to their pins, so both
# are released for the edit and held again after it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set input [$spare findITerm A]
set output [$spare findITerm Y]
set tie [$input getNet]
$spare setDoNotTouch 0
if {$tie ne "NULL"} {
  set tie_held [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $input disconnect
}
set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
set repeated [odb::dbNet_create $block ${spare_name}_out]
$repeated setSigType SIGNAL
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $repeated
}
$input connect $net
$output connect $repeated
$spare setDoNotTouch 1
set touched [list $net]
if {$tie ne "NULL"} {
  $tie setDoNotTouch $tie_held
  lappend touched $tie
}
set sink_names [lmap iterm $sinks { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
puts "spare_eco: [llength $sinks] sinks moved to [$repeated getName]: $sink_names"

# Incremental route of the touched nets
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} { odb::dbWire_destroy [$touched_net getWire] }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/spare_eco_route_drc.rpt \
  -verbose 1
set violations 0
if {[file exists $reports/spare_eco_route_drc.rpt]} {
  set channel [open $reports/spare_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"

# Every cell keeps its master, place, orientation and status
set after [placements]
if {[dict size $after] != [dict size $before]} {
  error "instances went from [dict size $before] to [dict size $after]"
}
dict for {name placement} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $placement} {
    error "instance $name changed: $placement"
  }
}

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# Timing of the result, extracted, at SS and the fast corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach view_corner [list SS $fast_corner] {
  read_spef -corner $view_corner $build_dir/9_final.spef
}
foreach view_corner [list SS $fast_corner] {
  report_checks -corner $view_corner -path_delay max -through [get_nets [$repeated getName]] \
    -format full_clock_expanded -fields {capacitance slew} > $reports/spare_eco_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -through [get_nets [$repeated getName]] \
    -format full_clock_expanded > $reports/spare_eco_hold_$view_corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spare_eco_electrical.rpt

set summary [open $reports/spare_eco.rpt w]
puts $summary "base $base/9_final.odb"
puts $summary "spare [$spare getName] [[$spare getMaster] getName] at [lmap value [centre $spare] { format %.3f [expr {$value / $dbu}] }] um"
puts $summary "net $net_name driven by $driver_pin"
puts $summary "tie_net [expr {$tie eq "NULL" ? "none" : [$tie getName]}]"
puts $summary "repeated_net [$repeated getName] sinks [llength $sinks]: $sink_names"
puts $summary [format "detour_um %.2f" [expr {$detour / $dbu}]]
puts $summary "nets_routed_again [llength $touched]: [lmap item $touched { $item getName }]"
puts $summary "router_violations $violations"
puts $summary [format "driver_setup_slack_SS_ps %.1f before, %.1f after" $setup_before \
  [get_property [get_pins $driver_pin] slack_max]]
puts $summary [format "driver_hold_slack_ps %.1f before, %.1f after" $hold_before \
  [get_property [get_pins $driver_pin] slack_min]]
foreach view_corner [list SS $fast_corner] {
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
close $summary
if {$violations > 0} { error "detailed route left $violations violations, see $reports/spare_eco_route_drc.rpt" }
