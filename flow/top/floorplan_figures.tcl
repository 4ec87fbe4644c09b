# Figures of a top floorplan on its global routes: bus lengths, the strip's worst cut, timing
source flow/top/read.tcl
load_stage 9_1_global_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The database keeps no routes, so they are made again with the stage's settings.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_iterations 100
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
set report [open $build_dir/reports/floorplan_figures.rpt w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

# Centre of an instance pin or a port
proc pin_point {object} {
  if {[catch {$object getBBox} box]} {
    set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_like {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Nets from a pin to the first register, partition pin or port, through buffers and inverters
# $direction is out (follow loads) or in (follow the driver)
proc trace_nets {iterm direction} {
  set nets {}
  set ends {}
  set front [list $iterm]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach other [$net getITerms] {
        if {$other eq $pin} continue
        set inst [$other getInst]
        if {$direction eq "out" && ![$other isInputSignal]} continue
        if {$direction eq "in" && ![$other isOutputSignal]} continue
        if {![[$inst getMaster] isBlock] && [buffer_like $inst]} {
          foreach far [$inst getITerms] {
            if {$direction eq "out" && [$far isOutputSignal]} { lappend next $far }
            if {$direction eq "in" && [$far isInputSignal]} { lappend next $far }
          }
        } else {
          lappend ends $other
        }
      }
      foreach bterm [$net getBTerms] { lappend ends $bterm }
    }
    set front $next
  }
  list [dict values $nets] $ends
}

# Nets of every bus first, then one report of their route lengths
set buses {}
proc bus {name pins direction} {
  global buses
  set bits {}
  foreach pin $pins {
    lassign [trace_nets $pin $direction] nets ends
    lappend bits [list $pin $nets $ends]
  }
  lappend buses [list $name $bits]
}

proc bus_figures {name bits lengths} {
  set total 0.0
  set longest 0.0
  set longest_span 0.0
  set counted {}
  foreach bit $bits {
    lassign $bit pin nets ends
    set length 0.0
    foreach net $nets {
      set net_name [$net getName]
      if {[dict exists $counted $net_name]} continue
      dict set counted $net_name 1
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {![dict exists $lengths $net_name]} { error "no route length for $net_name" }
      set length [expr {$length + [dict get $lengths $net_name]}]
    }
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    lassign [pin_point $pin] x0 y0
    foreach end $ends {
      lassign [pin_point $end] x1 y1
      set longest_span [expr {max($longest_span, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
    }
  }
  say [format "bus %-26s %4d pins  routes %8.0f um  longest bit %6.1f um  longest span %6.1f um" \
    $name [llength $bits] $total $longest $longest_span]
}

proc partition_pins {inst pattern} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
  return $pins
}
proc ports {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] { if {![string match $pattern [$bterm getName]]} continue; set bterm }
}

say "floorplan figures of [file tail $build_dir], on 9_1_global_route"
foreach slice {0 1 2 3} {
  set low [expr {80 * $slice}]
  set high [expr {80 * $slice + 79}]
  set aligner_pins [lmap pin [partition_pins u_aligner map_bits*] {
    regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
    if {$bit < $low || $bit > $high} continue
    set pin
  }]
  bus "map $slice, aligner to top" $aligner_pins out
  bus "map $slice, top to slice" [partition_pins u_slice$slice map_bits*] in
  bus "result $slice" [partition_pins u_slice$slice res_*] out
  bus "mask write $slice" [partition_pins u_slice$slice mask_wr_data*] in
}
bus "hits and strobe" [concat [ports hit_*] [ports xing_*]] out
bus "segment output" [ports seg_*] in

set routed {}
foreach entry $buses {
  foreach bit [lindex $entry 1] {
    foreach net [lindex $bit 1] {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { dict set routed [$net getName] 1 }
    }
  }
}
report_wire_length -net [dict keys $routed] -global_route -file $build_dir/reports/floorplan_wire_length.txt
set lengths {}
set file [open $build_dir/reports/floorplan_wire_length.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> net_name length]} { dict set lengths $net_name $length }
}
close $file
foreach entry $buses {
  bus_figures {*}$entry $lengths
}

# Worst cut of the strip: signal nets of the top whose pins lie on both sides of an upright
# line, against the M4 and M6 tracks between the core's south edge and the partitions
set partitions [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set strip_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set core [$block getCoreArea]
set tracks 0
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach y [$grid getGridY] {
    if {$y > [$core yMin] && $y < $strip_top} { incr tracks }
  }
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
  set xs {}
  foreach iterm [$net getITerms] { lappend xs [lindex [pin_point $iterm] 0] }
  foreach bterm [$net getBTerms] { lappend xs [lindex [pin_point $bterm] 0] }
  if {[llength $xs] < 2} continue
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set worst 0
set worst_x 0
for {set x [expr {[$core xMin] + $dbu}]} {$x < [$core xMax]} {incr x $dbu} {
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr crossing }
  }
  if {$crossing > $worst} {
    set worst $crossing
    set worst_x $x
  }
}
say [format "strip worst cut at x %.1f um: %d nets across, %d M4 and M6 tracks (%.0f%%)" \
  [um $worst_x] $worst $tracks [expr {100.0 * $worst / $tracks}]]

# Global route and timing
estimate_parasitics -global_routing
say [format "setup at SS %.1f ps, hold at %s %.1f ps, on the global routes" \
  [worst_slack -corner SS -max] $fast_corner [worst_slack -corner $fast_corner -min]]
close $report
