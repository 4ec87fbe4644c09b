# Floorplan and scan targets of one level, held against its placed or final DEF
set level $::env(LEVEL)
set placed_def $::env(PLACED_DEF)

# Targets of the specification
set targets {
  tsf_slice   {utilization 48.0 macro fakeram_256x128 spare_reach 30.0}
  tsf_aligner {utilization 54.0 macro fakeregfile_64x64 spare_reach 30.0}
  parula_tsf  {channel 12.0 spare_reach 45.0}
}
set utilization_tolerance 1.0
set least_keep_out 2.0
set max_chain_length 400
set pin_layers {M4 M6}
set edge_pin_layers {M5}
if {![dict exists $targets $level]} { puts "FAIL level: no targets for $level"; exit 1 }
set target [dict get $targets $level]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Libraries, and at the top the partitions' abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "parula_tsf"} {
  foreach lef $::env(PARTITION_LEFS) {
    if {![file exists $lef]} { puts "FAIL views: no abstract $lef"; exit 1 }
    read_lef $lef
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]}
}

proc spare {inst} { string match spare_* [$inst getName] }

# Flow settings
proc setting {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^set $name (\\S+)" $text -> value]} { error "$file sets no $name" }
  return $value
}
proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Layer and box of every routed shape of a net, copied out since the iterator reuses its shape
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      lappend boxes [list [odb::dbWirePathShape_layer_get $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Scan elements that a net reaches through buffers, inverters and lock-up latches alone: flops
# by their scan input, partitions by a scan_in pin, and scan_out ports
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || ([string match DLL* [$master getName]] && $pin eq "D")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
  }
  return $found
}

# A chain from one scan input: its flops of this level, the partition chains it passes, and where it ends
proc trace_chain {net limit} {
  set length 0
  set passes {}
  while {1} {
    set successors [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $successors flop]
    set blocks [lsearch -all -inline -index 0 $successors block]
    set ports [lsearch -all -inline -index 0 $successors port]
    set count [expr {[llength $flops] + [llength $blocks] + [llength $ports]}]
    if {$count != 1} {
      return [list $length "a fork of [llength $flops] flops, [llength $blocks] partitions and [llength $ports] ports" $passes]
    }
    if {[llength $flops]} {
      incr length
      if {$length > $limit} { return [list $length "a loop" $passes] }
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } elseif {[llength $blocks]} {
      lassign [lindex $blocks 0] kind inst bit
      lappend passes "[$inst getName]\[$bit\]"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      return [list $length [lindex $ports 0 1] $passes]
    }
    if {$net eq "NULL"} { return [list $length "an open scan output" $passes] }
  }
}

if {$level eq "parula_tsf"} {
  source flow/checks/top_targets.tcl
} else {
  source flow/checks/partition_targets.tcl
}

# Spare cells, apart from the logic: groups, area, placement, ties, and the distance from every
# register to the nearest spare of each kind
set block [ord::get_db_block]
set groups {}
set spare_area 0.0
# Spares that an ECO has wired in drive the logic, so they are held to that instead of to the
# ties, and no longer count as free for the reach.
set used_spares [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : {}}]
set used_faults {}
set logic_area 0.0
set loose {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![spare $inst]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^(spare_x\d+_y\d+)_(\w+)$} [$inst getName] -> group kind]} {
    lappend faults "[$inst getName] is not named as a group member"
    continue
  }
  regsub {_[ab]$} $kind {} kind
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose [$inst getName] }
  if {[$inst getName] in $used_spares} {
    dict lappend groups $group [list used $inst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
      lappend used_faults "[$inst getName] drives nothing"
    }
    continue
  }
  dict lappend groups $group [list $kind $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend faults "[$inst getName]/[$mterm getName] drives a net"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [spare [$driver getInst]] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {!$tied} { lappend faults "[$inst getName]/[$mterm getName] is not on a spare tie" }
  }
}
set kinds [lsort -unique [lsearch -all -inline -not [lmap entry [concat {*}[dict values $groups]] { lindex $entry 0 }] used]]
set spare_kinds [llength [lsearch -all -inline -not $kinds tie]]
set incomplete [lmap group [dict keys $groups] {
  set present [lmap entry [dict get $groups $group] { lindex $entry 0 }]
  if {[llength [lsort -unique [lsearch -all -inline -not $present used]]] == [llength $kinds] || "used" in $present} continue
  set group
}]
foreach name $used_spares {
  if {[$block findInst $name] eq "NULL" || ![spare [$block findInst $name]]} { lappend used_faults "$name is not a spare cell" }
}
set spare_cells [llength [concat {*}[dict values $groups]]]
# A partition's starting utilization counts the logic alone; the spares' share of the same free
# area is given beside it.
set core_um2 [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
set free_share ""
if {[info exists blocked_area]} {
  set free_share [format ", %.2f%% of the area left for cells beside the logic's %.1f%% at the floorplan" \
    [expr {100.0 * $spare_area / ($core_area - $blocked_area)}] $utilization]
}
verdict spares [expr {[dict size $groups] > 0 && ![llength $incomplete]}] \
  [format "%d groups of %d kinds and a tie, %d cells, %.2f um2 against %.2f um2 of logic (%.2f%%) and %.2f um2 of core (%.2f%%)%s%s" \
    [dict size $groups] $spare_kinds $spare_cells $spare_area $logic_area [expr {100.0 * $spare_area / max($logic_area, 1e-9)}] \
    $core_um2 [expr {100.0 * $spare_area / $core_um2}] $free_share [expr {[llength $incomplete] ? ", incomplete: [lrange $incomplete 0 2]" : ""}]]
verdict spares/fixed [expr {![llength $loose]}] "[expr {$spare_cells - [llength $loose]}] of $spare_cells spare cells fixed [lrange $loose 0 2]"
if {[llength $used_spares]} {
  verdict spares/used [expr {![llength $used_faults]}] \
    "[llength $used_spares] spare cells wired in by an ECO: [join $used_spares {, }][expr {[llength $used_faults] ? "; [join $used_faults {, }]" : ""}]"
}
verdict spares/ties [expr {![llength $faults]}] "[llength $faults] spare pins not tied low or not open[expr {[llength $faults] ? ": [join [lrange $faults 0 2] {, }]" : ""}]"

set places {}
foreach entry [concat {*}[dict values $groups]] {
  lassign $entry kind inst
  set box [$inst getBBox]
  if {$kind ni {tie used}} { dict lappend places $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
}
set reach 0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[spare $inst] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {kind points} $places {
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest "[$inst getName] to a spare $kind"
    }
  }
}
set reach_limit [dict get $target spare_reach]
verdict spares/reach [expr {[dict size $places] > 0 && [um $reach] <= $reach_limit}] \
  [format "every register within %.1f um of a spare of each kind, limit %.1f um (farthest: %s)" [um $reach] $reach_limit $farthest]

puts "[expr {$failures ? "FAILED" : "PASSED"}] $level targets"
exit [expr {$failures ? 1 : 0}]
