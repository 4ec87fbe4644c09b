# Targets of the top: partitions, channels, the M7 reservation, pins, layers and the top's chains
set channel_limit [dict get $target channel]

# Flow settings: signals up to M7, supplies on M8 and M9
foreach script {flow/top/floorplan.tcl flow/top/detail_place.tcl} {
  if {[regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} [file_text $script] -> low high clock_low clock_high]} {
    verdict setting/layers/[file tail $script] [expr {$high <= 7 && $clock_high <= 7}] \
      "signals on M$low to M$high, clocks on M$clock_low to M$clock_high"
  } else {
    verdict setting/layers/[file tail $script] 0 "$script sets no routing layers"
  }
}

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width - 2 * $die_height) < 0.01 * $die_width}] \
  [format "die %.3f x %.3f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

# Partitions: one row along the north edge, within a row of the die's margin, west to east in the specification's order,
# each in R0 with its port edge facing the strip
set wanted_order {u_aligner u_slice0 u_slice1 u_slice2 u_slice3}
set partitions {}
foreach name $wanted_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { verdict partition/$name 0 "not in the layout"; continue }
  dict set partitions $name $inst
}
set seen_order [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] { $inst getName }]
verdict partitions/order [expr {$seen_order eq $wanted_order}] "west to east: $seen_order"
foreach name [dict keys $partitions] {
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  set gap [um [expr {[$die yMax] - [$box yMax]}]]
  set ok [expr {[$inst getOrient] eq "R0" && $gap >= 1.08 - 1e-6 && $gap < 1.08 + 0.27 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict partition/$name $ok [format "%s %s, %s, at (%.3f, %.3f), %.3f um under the die's north edge, whose margin is 1.08 um" \
    [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] $gap]
}

# Keep-out around the partitions
foreach name [dict keys $partitions] {
  set box [[dict get $partitions $name] getBBox]
  set keep [expr {$least_keep_out * $dbu}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $keep && [$cell xMax] > [$box xMin] - $keep &&
        [$cell yMin] < [$box yMax] + $keep && [$cell yMax] > [$box yMin] - $keep} {
      lappend intruders $inst
    }
  }
  set distances [lmap inst $intruders {
    set cell [$inst getBBox]
    expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], [$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax])}
  }]
  set nearest [expr {[llength $distances] ? [um [tcl::mathfunc::min {*}$distances]] : ""}]
  set logic [llength [lmap inst $intruders { if {[physical [$inst getMaster]]} continue; set inst }]]
  verdict keep_out/$name [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $least_keep_out um, $logic of them logic[expr {$nearest eq "" ? "" : ", nearest at $nearest um:"}] [lmap inst [lrange $intruders 0 2] { $inst getName }]"
}

# Channels: between neighbouring partitions, with no row in them
if {[dict size $partitions] == 5} {
  foreach west [lrange $wanted_order 0 end-1] east [lrange $wanted_order 1 end] {
    set west_box [[dict get $partitions $west] getBBox]
    set east_box [[dict get $partitions $east] getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set rows_in 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] && [$box yMax] > [$west_box yMin]} { incr rows_in }
    }
    verdict channel/$west/$east [expr {$gap >= 0 && [um $gap] <= $channel_limit + 1e-6 && $rows_in == 0}] \
      [format "%.3f um, limit %.1f um, %d rows in it" [um $gap] $channel_limit $rows_in]
  }
}

# M7 reservation: every third track of the kit's M7 grid, counted from the west edge (x = 0.144 +
# 0.192 k um), blocked over the whole height, with no shape of the block within reach of it
set m7 [[ord::get_db_tech] findLayer M7]
set m7_half [expr {[$m7 getWidth] / 2}]
set m7_reach [expr {$m7_half + [$m7 getSpacing]}]
set first_track [expr {round(0.144 * $dbu)}]
set track_step [expr {round(0.192 * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    set index [expr {int(ceil(([$box xMin] + $m7_half - $first_track) / double($track_step)))}]
    for {set x [expr {$first_track + $index * $track_step}]} {$x + $m7_half <= [$box xMax]} {incr x $track_step} {
      dict set blocked $x 1
    }
  }
}
set tracks 0
set open_tracks {}
for {set x $first_track} {$x + $m7_half <= [$die xMax]} {incr x $track_step} {
  incr tracks
  if {![dict exists $blocked $x]} { lappend open_tracks [um $x] }
}
verdict m7/blockage [expr {$tracks > 0 && ![llength $open_tracks]}] \
  "[expr {$tracks - [llength $open_tracks]}] of $tracks reserved tracks blocked over the whole height [lrange $open_tracks 0 4]"

# shapes on M7, by their x span: supply wires and vias, pins, routed wires
set m7_boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7} {
            lappend m7_boxes [list [$net getName] [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_boxes [list [$net getName] [$box xMin] [$box xMax]]
      }
    }
  }
  foreach entry [wire_boxes $net] {
    lassign $entry layer x0 y0 x1 y1
    if {$layer eq $m7} { lappend m7_boxes [list [$net getName] $x0 $x1] }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend m7_boxes [list [$bterm getName] [$box xMin] [$box xMax]] }
    }
  }
}
# A shape that overlaps a reserved track's wire is on it; one that only comes within the M7
# spacing of that wire is counted apart, since the integration notes forbid shapes on the track.
set intrusions {}
set crowding 0
foreach entry $m7_boxes {
  lassign $entry owner x0 x1
  set low [expr {int(ceil(($x0 - $m7_reach - $first_track) / double($track_step)))}]
  set high [expr {int(floor(($x1 + $m7_reach - $first_track) / double($track_step)))}]
  for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
    set x [expr {$first_track + $index * $track_step}]
    if {$x - $m7_half < $x1 && $x + $m7_half > $x0} {
      lappend intrusions [format "%s at x %.3f" $owner [um $x]]
      break
    } elseif {$x - $m7_reach < $x1 && $x + $m7_reach > $x0} {
      incr crowding
      break
    }
  }
}
set owners [llength [lsort -unique [lmap entry $intrusions { lindex $entry 0 }]]]
verdict m7/shapes [expr {![llength $intrusions]}] \
  "[llength $m7_boxes] shapes on M7, [llength $intrusions] of $owners nets or pins on a reserved track[expr {[llength $intrusions] ? " ([lrange [lsort -unique $intrusions] 0 3])" : ""}], $crowding more within spacing of one"

# Supply on M8 and M9, signals up to M7
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach entry [wire_boxes $net] {
    if {[[lindex $entry 0] getRoutingLevel] > 7} { lappend high_signal [$net getName]; break }
  }
}
verdict layers [expr {![llength $high_signal]}] "[llength $high_signal] signal nets above M7 [lrange $high_signal 0 2]"

# Pins: edge and layer of every port, as the integration notes give them
proc top_edge {port} {
  if {[regexp {^(hit_valid|hit_data|xing_strobe|xing_number)} $port]} { return west }
  if {[regexp {^seg_} $port]} { return east }
  if {[regexp {^(axi_clk|axi_rst_n|s_axi_)} $port]} { return south }
  if {[regexp {^(clk|rst_n|scan_en|scan_in|scan_out)} $port]} { return south }
  return none
}
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set misplaced {}
set pin_count 0
set rows {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set wanted [top_edge $port]
  set pins [$bterm getBPins]
  incr pin_count
  if {[llength $pins] != 1} { lappend misplaced "$port ([llength $pins] pins)"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $box]
  set layer [[$box getTechLayer] getName]
  set layers [expr {$wanted in {west east} ? $pin_layers : $edge_pin_layers}]
  if {$edge ne $wanted || $layer ni $layers} {
    lappend misplaced "$port ($edge $layer, wanted $wanted [join $layers /])"
  }
  if {$edge in {west east}} {
    dict lappend rows $edge [list [expr {([$box yMin] + [$box yMax]) / 2}] $port $layer]
  } elseif {$edge in {north south}} {
    dict lappend rows $edge [list [expr {([$box xMin] + [$box xMax]) / 2}] $port $layer]
  }
}
verdict pins [expr {![llength $misplaced]}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count ports on their edge and layer [lrange $misplaced 0 4]"

# west and east order, from the south, with layers alternating from M4
set west_order {}
foreach stream {0 1 strobe 2 3} {
  if {$stream eq "strobe"} {
    lappend west_order xing_strobe
    for {set bit 0} {$bit < 12} {incr bit} { lappend west_order "xing_number\[$bit\]" }
    continue
  }
  lappend west_order "hit_valid\[$stream\]"
  for {set bit [expr {32 * $stream}]} {$bit < 32 * $stream + 32} {incr bit} { lappend west_order "hit_data\[$bit\]" }
}
set east_order [list seg_valid]
for {set bit 0} {$bit < 12} {incr bit} { lappend east_order "seg_xing\[$bit\]" }
for {set bit 0} {$bit < 160} {incr bit} { lappend east_order "seg_data\[$bit\]" }
set strip_top [tcl::mathfunc::min {*}[lmap inst [dict values $partitions] { [$inst getBBox] yMin }]]
foreach {edge order} {west $west_order east $east_order} {
  set order [subst $order]
  set seen [lsort -integer -index 0 [dict get $rows $edge]]
  set names [lmap entry $seen { lindex $entry 1 }]
  set first_difference ""
  for {set index 0} {$index < max([llength $names], [llength $order])} {incr index} {
    if {[lindex $names $index] ne [lindex $order $index]} {
      set first_difference "position [expr {$index + 1}] holds [lindex $names $index], wanted [lindex $order $index]"
      break
    }
  }
  verdict pins/$edge/order [expr {$first_difference eq ""}] \
    "[llength $names] pins against the notes' [llength $order][expr {$first_difference eq "" ? "" : ", first difference at $first_difference"}]"
  set wrong_layers 0
  set index 0
  foreach entry $seen {
    if {[lindex $entry 2] ne [lindex $pin_layers [expr {$index % 2}]]} { incr wrong_layers }
    incr index
  }
  verdict pins/$edge/layers [expr {$wrong_layers == 0}] "$wrong_layers pins off the alternation of M4 and M6 from the south"
  if {[llength $seen]} {
    set first [lindex $seen 0 0]
    set last [lindex $seen end 0]
    verdict pins/$edge/strip [expr {$first >= [$core yMin] && $last <= $strip_top}] \
      [format "pins from %.3f to %.3f um, strip from %.3f to %.3f um" [um $first] [um $last] [um [$core yMin]] [um $strip_top]]
  }
}

# south group: scan, clock, reset and AXI4-Lite, one group centred under the channel between
# slices 0 and 1
set seen [lsort -integer -index 0 [dict get $rows south]]
if {[llength $seen] && [dict exists $partitions u_slice0] && [dict exists $partitions u_slice1]} {
  set group_middle [expr {([lindex $seen 0 0] + [lindex $seen end 0]) / 2.0}]
  set channel_middle [expr {([[[dict get $partitions u_slice0] getBBox] xMax] + [[[dict get $partitions u_slice1] getBBox] xMin]) / 2.0}]
  verdict pins/south/group [expr {abs($group_middle - $channel_middle) <= 2 * $dbu && ![llength [dict get $rows north]]}] \
    [format "%d pins centred at x %.3f um, channel between slices 0 and 1 at %.3f um, %d pins on the north edge" [llength $seen] [um $group_middle] [um $channel_middle] [llength [dict get $rows north]]]
} else {
  verdict pins/south/group 0 "no pins on the south edge, or slice 0 or 1 missing"
}

# Scan chains of the top, traced from each scan input; the partitions' chains pass through the
# top as wires and must leave on the scan output of the same bit. Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![spare $inst]} { incr scan_flops }
}
set chain_lengths {}
set through 0
set chain_faults {}
set traced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { lappend chain_faults "scan_in\[$chain\] is open"; continue }
  lassign [trace_chain $net $scan_flops] length end passes
  incr traced $length
  if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
  if {[llength $passes] && $length} { lappend chain_faults "chain $chain mixes $length top flops with [join $passes]" }
  if {[llength $passes] > 1} { lappend chain_faults "chain $chain passes [join $passes]" }
  if {[llength $passes]} {
    incr through
  } else {
    lappend chain_lengths $length
  }
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
verdict chains [expr {[llength $chain_lengths] > 0 && $longest <= $max_chain_length && ![llength $chain_faults]}] \
  "[llength $chain_lengths] top chains, longest $longest flops, $through partition chains passed through [lrange $chain_faults 0 2]"
verdict chains/cover [expr {$traced == $scan_flops}] "$traced of $scan_flops top scan flops on a chain"
