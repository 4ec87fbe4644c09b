# Targets of a partition: utilization at its floorplan, macros, keep-outs, pins, layers and chains
set floorplan_def $::env(FLOORPLAN_DEF)
set top_layer_number 6
set partition_pin_layers {M5 M3}

# Flow settings
set level_script flow/$level/floorplan.tcl
set set_utilization [expr {100.0 * [setting $level_script utilization]}]
verdict setting/utilization [expr {abs($set_utilization - [dict get $target utilization]) < 0.01}] \
  "the floorplan is sized for $set_utilization%, the target is [dict get $target utilization]%"
set keep_out [setting $level_script keep_out]
verdict setting/keep_out [expr {$keep_out >= $least_keep_out}] "$keep_out um around each macro"
if {[regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} [file_text flow/floorplan.tcl] -> low high clock_low clock_high]} {
  verdict setting/layers [expr {$low >= 1 && $high <= $top_layer_number && $clock_high <= $top_layer_number}] \
    "signals on M$low to M$high, clocks on M$clock_low to M$clock_high"
} else {
  verdict setting/layers 0 "flow/floorplan.tcl sets no routing layers"
}

# Starting utilization, on the floorplan: cells over the core less macros and keep-out
read_def $floorplan_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $keep_out * $dbu, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $keep_out * $dbu, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $keep_out * $dbu, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $keep_out * $dbu, [$core yMax])}]
    set blocked_area [expr {$blocked_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  } elseif {![physical $master]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]
verdict utilization [expr {abs($utilization - [dict get $target utilization]) <= $utilization_tolerance}] \
  [format "%.1f%% at the floorplan, target %.1f%%" $utilization [dict get $target utilization]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Placed design
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: orientation, side and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_name [dict get $target macro]
set wanted_macros [expr {$level eq "tsf_slice" ? 1 : 4}]
verdict macros [expr {[llength $macros] == $wanted_macros}] "[llength $macros] $macro_name instances"
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {$level eq "tsf_slice"} {
    set ok [expr {$orient eq "R0" && [$box xMax] == [$core xMax] && [$core yMax] - [$box yMax] < 0.192 * $dbu}]
    verdict macro/$name $ok "$orient, north-east corner at ([um [$box xMax]], [um [$box yMax]]) um, core's at ([um [$core xMax]], [um [$core yMax]]) um"
  } else {
    if {![regexp {u_map(\d)} $name -> slice]} { verdict macro/$name 0 "no slice index"; continue }
    set west [expr {$slice < 2}]
    set ok [expr {$orient eq ($west ? "MY" : "R0") &&
                  ($west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])}]
    verdict macro/$name $ok "$orient, [expr {[$box xMin] == [$core xMin] ? "on the west core edge" : [$box xMax] == [$core xMax] ? "on the east core edge" : "off the core edges"}], wanted [expr {$west ? "MY on the west" : "R0 on the east"}] core edge"
  }
  set keep [expr {$keep_out * $dbu}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $keep && [$cell xMax] > [$box xMin] - $keep &&
        [$cell yMin] < [$box yMax] + $keep && [$cell yMax] > [$box yMin] - $keep} {
      lappend intruders [$inst getName]
    }
  }
  verdict keep_out/$name [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $keep_out um [lrange $intruders 0 2]"
}

# Pins: edge and layer of every signal port
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc wanted_edge {level port} {
  return south
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$port (no pin)"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge [edge_of $box]
      set layer [[$box getTechLayer] getName]
      set wanted [wanted_edge $level $port]
      set layers $partition_pin_layers
      if {$edge ne $wanted || $layer ni $layers} {
        lappend misplaced "$port ($edge $layer, wanted $wanted [join $layers /])"
      }
    }
  }
  incr pin_count
}
verdict pins [expr {![llength $misplaced]}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count ports on their edge and layer [lrange $misplaced 0 4]"
# Layers: nothing above M6
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} { incr high_shapes }
    }
  }
  foreach entry [wire_boxes $net] {
    if {[[lindex $entry 0] getRoutingLevel] > $top_layer_number} { incr high_shapes }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} { incr high_shapes }
    }
  }
}
verdict layers [expr {$high_shapes == 0}] "$high_shapes supply, signal or pin shapes above M$top_layer_number"


# Scan chains, traced from each scan input through buffers to its scan output; spare flops
# stay off the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![spare $inst]} { incr scan_flops }
}
set chain_lengths {}
set chain_faults {}
set traced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  lassign [trace_chain [$bterm getNet] $scan_flops] length end passes
  incr traced $length
  lappend chain_lengths $length
  if {$end ne "scan_out\[$chain\]" || [llength $passes]} { lappend chain_faults "chain $chain ends at $end" }
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
verdict chains [expr {[llength $chain_lengths] > 0 && $longest <= $max_chain_length && ![llength $chain_faults]}] \
  "[llength $chain_lengths] chains, longest $longest flops [lrange $chain_faults 0 2]"
verdict chains/cover [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on a chain"
