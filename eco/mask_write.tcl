# Parula-TSF release 1.2: metal-only ECO of the routed top for the mask write unit's reset
# Each register bit of u_mask_writer.waiting clears through one gate input on the core reset
# register's inverted output. That input moves to a spare AO21 that ANDs the inverted core and
# AXI reset registers, so the bits clear only when both resets are asserted. The third AO21
# input stays on its tie cell, and a spare inverter gives the inverted AXI reset.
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

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "mask_write: no instance $name in the base" }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The net through buffers back to the first driver that is not a buffer
proc source_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# Reset registers and their inverted outputs
set core_reset [find_instance {u_reset.core_rst_n$_DFF_P_}]
set bus_reset [find_instance {u_reset.bus_rst_n$_DFF_P_}]
set core_reset_net [[$core_reset findITerm QN] getNet]
set bus_reset_net [[$bus_reset findITerm QN] getNet]
puts "mask_write: core reset QN [$core_reset_net getName], AXI reset QN [$bus_reset_net getName]"

# Clearing inputs of the four bits
# From each bit's D pin, through buffers, to its first gate, and there the input whose net
# comes from the core reset register through buffers alone.
set clear_pins {}
proc reset_inputs {gate} {
  global core_reset_net
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[source_of [$iterm getNet]] eq $core_reset_net} { lappend found $iterm }
  }
  return $found
}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [find_instance "u_mask_writer.waiting\[$bit\]\$_SDFF_PP0_"]
  set net [source_of [[$register findITerm D] getNet]]
  set gate [[driver_of $net] getInst]
  # An output inverter is passed once, to the gate that it inverts.
  set found [reset_inputs $gate]
  if {![llength $found] && [string match INV* [[$gate getMaster] getName]]} {
    set gate [[driver_of [source_of [[$gate findITerm A] getNet]]] getInst]
    set found [reset_inputs $gate]
  }
  if {[llength $found] != 1} {
    error "mask_write: bit $bit gate [$gate getName] has [llength $found] inputs on the core reset"
  }
  lappend clear_pins [lindex $found 0]
}
set clear_nets [lsort -unique [lmap iterm $clear_pins { [$iterm getNet] getName }]]
if {[llength $clear_nets] != 1} { error "mask_write: the clearing inputs sit on several nets: $clear_nets" }
set clear_net [$block findNet [lindex $clear_nets 0]]
set clear_names [lmap iterm $clear_pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
puts "mask_write: clearing inputs on [$clear_net getName]: $clear_names"

# AXI reset at the strong inverter after its register
# The register's own output drives the AXI bridge's critical path with a small flop, so the
# ECO loads the inverter after it, and inverts that back with a spare.
set bus_inverter {}
foreach iterm [$bus_reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} { lappend bus_inverter $inst }
}
if {[llength $bus_inverter] != 1} { error "mask_write: the AXI reset register drives [llength $bus_inverter] inverters" }
set bus_inverter [lindex $bus_inverter 0]
set bus_true_net [[$bus_inverter findITerm Y] getNet]

# Free spares: inputs on a tie cell, output open
proc free_spare {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# The group nearest to the inverter with a free AO21 and a free inverter
set points [lmap iterm $clear_pins { centre [$iterm getInst] }]
set choice {}
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || ![string match AO21x* [[$inst getMaster] getName]]} continue
  if {![free_spare $inst]} continue
  regsub {_[a-z0-9]+$} [$inst getName] {} group
  set inverter {}
  foreach kind {inv_a inv_b} {
    set candidate [$block findInst ${group}_$kind]
    if {$candidate ne "NULL" && [free_spare $candidate]} { set inverter $candidate; break }
  }
  if {$inverter eq ""} continue
  set gap [distance [centre $inverter] [centre $bus_inverter]]
  if {![llength $choice] || $gap < [lindex $choice 0]} { set choice [list $gap $inst $inverter] }
}
if {![llength $choice]} { error "mask_write: no group of $spare_pattern has a free AO21 and inverter" }
lassign $choice gap spare inverter
set spare_name [$spare getName]
set far 0.0
foreach point $points {
  set far [expr {max($far, [distance [centre $spare] $point])}]
}
puts [format "mask_write: %s and %s, %.2f um from the AXI reset inverter, %.2f um from the farthest gate" \
  $spare_name [$inverter getName] [expr {$gap / $dbu}] [expr {$far / $dbu}]]

# Paths that the change touches, worst slack at SS (setup) and the fast corner (hold)
set unit_registers [get_cells -quiet -hierarchical {u_mask_writer.waiting* u_mask_writer.mask_wr_index* u_mask_writer.mask_wr_data*}]
set waiting_pins [get_pins -quiet -of_objects [get_cells {u_mask_writer.waiting*}] -filter "direction == input && name == D"]
set slice_pins [get_pins -quiet {u_slice*/mask_wr_valid u_slice*/mask_wr_index* u_slice*/mask_wr_data*}]
set path_groups [list \
  write_into_unit [list -to [get_pins -of_objects $unit_registers -filter "name == D"]] \
  unit_to_slices [list -from $unit_registers -to $slice_pins] \
  core_reset_to_unit [list -from [get_cells {u_reset.core_rst_n$_DFF_P_}] -to $waiting_pins] \
  axi_reset_to_unit [list -from [get_cells {u_reset.bus_rst_n$_DFF_P_}] -to $waiting_pins] \
  core_reset_all [list -from [get_cells {u_reset.core_rst_n$_DFF_P_}]] \
  axi_reset_all [list -from [get_cells {u_reset.bus_rst_n$_DFF_P_}]]]
proc path_slacks {} {
  global path_groups fast_corner
  set found {}
  foreach {name options} $path_groups {
    foreach {delay view_corner} [list max SS min $fast_corner] {
      set paths [find_timing_paths {*}$options -path_delay $delay -corner $view_corner -sort_by_slack]
      set slack none
      if {[llength $paths]} { set slack [format %.1f [get_property [lindex $paths 0] slack]] }
      dict set found $name $delay $slack
    }
  }
  return $found
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/base.spef
foreach view_corner [list SS $fast_corner] {
  read_spef -corner $view_corner $build_dir/base.spef
}
set slacks_before [path_slacks]

# Connectivity edits
# The spare and its tie net are dont_touch, which forbids any change to their pins, so both
# are released for the edit and held again after it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set tie_nets {}
foreach cell [list $spare $inverter] {
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [$iterm getNet] }
  }
}
set tie_nets [lsort -unique $tie_nets]
set tie_held [lmap net $tie_nets { $net isDoNotTouch }]
foreach net $tie_nets { $net setDoNotTouch 0 }
set clear_new [odb::dbNet_create $block eco_mask_unit_clear]
$clear_new setSigType SIGNAL
set bus_inverted [odb::dbNet_create $block eco_mask_axi_reset]
$bus_inverted setSigType SIGNAL
foreach iterm $clear_pins {
  $iterm disconnect
  $iterm connect $clear_new
}
foreach {cell pin net} [list $inverter A $bus_true_net $inverter Y $bus_inverted \
    $spare A1 $clear_net $spare A2 $bus_inverted $spare Y $clear_new] {
  set iterm [$cell findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
foreach cell [list $spare $inverter] { $cell setDoNotTouch 1 }
foreach net $tie_nets held $tie_held { $net setDoNotTouch $held }
set tie_net [[$spare findITerm B] getNet]
set touched [concat [list $clear_net $bus_true_net $clear_new $bus_inverted] $tie_nets]
puts "mask_write: nets routed again: [lmap net $touched { $net getName }]"

# Incremental route of the touched nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/mask_eco_route_drc.rpt \
  -verbose 1
set violations 0
if {[file exists $reports/mask_eco_route_drc.rpt]} {
  set channel [open $reports/mask_eco_route_drc.rpt]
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
write_db $build_dir/9_3_eco.odb

# Touched paths after the route, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_3_eco.spef
foreach view_corner [list SS $fast_corner] {
  read_spef -corner $view_corner $build_dir/9_3_eco.spef
}
set slacks_after [path_slacks]
foreach view_corner [list SS $fast_corner] {
  report_checks -corner $view_corner -path_delay max -through [get_nets eco_mask_unit_clear] \
    -format full_clock_expanded -fields {capacitance slew} > $reports/mask_eco_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -through [get_nets eco_mask_unit_clear] \
    -format full_clock_expanded > $reports/mask_eco_hold_$view_corner.rpt
}

# Spares used and left in each group
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(x\d+_y\d+)_} [$inst getName] -> group]} continue
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
  }
  dict incr groups $group$used
}

set channel [open $reports/spares_used.txt w]
puts $channel [$inverter getName]
puts $channel $spare_name
close $channel

set summary [open $reports/mask_eco.rpt w]
puts $summary "base $base/9_final.odb"
foreach cell [list $spare $inverter] {
  puts $summary "spare [$cell getName] [[$cell getMaster] getName] at [lmap value [centre $cell] { format %.3f [expr {$value / $dbu}] }] um"
}
puts $summary [format "spare_distance_um %.2f from the inverter to the AXI reset inverter, %.2f from the AO21 to the farthest gate" [expr {$gap / $dbu}] [expr {$far / $dbu}]]
puts $summary "inverter A [$bus_true_net getName] (AXI reset, from [$bus_inverter getName]), Y eco_mask_axi_reset"
puts $summary "AO21 A1 [$clear_net getName] (core reset, inverted), A2 eco_mask_axi_reset (AXI reset, inverted), B [$tie_net getName] (tie)"
puts $summary "output eco_mask_unit_clear to [llength $clear_pins] pins: $clear_names"
puts $summary "nets_rerouted [llength $touched]: [lmap net $touched { $net getName }]"
puts $summary "router_violations $violations"
puts $summary "cells_changed 0 of [dict size $before]"
set used_total 0
set left_total 0
foreach group [lsort -unique [lmap key [dict keys $groups] { string range $key 0 end-1 }]] {
  set used [expr {[dict exists $groups ${group}1] ? [dict get $groups ${group}1] : 0}]
  set left [expr {[dict exists $groups ${group}0] ? [dict get $groups ${group}0] : 0}]
  incr used_total $used
  incr left_total $left
  if {$used} { puts $summary "group $group used $used left $left" }
}
puts $summary "spares_used $used_total left $left_total (tie cells aside)"
puts $summary [format "%-20s %-6s %10s %10s" path check before after]
foreach {name options} $path_groups {
  foreach {delay label} {max setup_SS min hold_FF} {
    puts $summary [format "%-20s %-8s %10s %10s" $name $label [dict get $slacks_before $name $delay] [dict get $slacks_after $name $delay]]
  }
}
foreach view_corner [list SS $fast_corner] {
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
close $summary
if {$violations > 0} { error "detailed route left $violations violations, see $reports/mask_eco_route_drc.rpt" }
