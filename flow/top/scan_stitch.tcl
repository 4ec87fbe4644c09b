# Parula-TSF top level: the top's own scan chains, stitched by location
# The scan bus also carries the partitions' chains, which the RTL wires through, so only
# the ports that the RTL leaves to the top are stitched here.
source flow/top/read.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set max_chain_length 400

# Top chain ports: inputs that nothing reads yet, and outputs that the RTL ties low
# A port is tied low when a tie cell drives it, directly or through buffers.
proc tied_low {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set chain_inputs {}
foreach port [bus_ports scan_in] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend chain_inputs $port }
}
set chain_outputs {}
foreach port [bus_ports scan_out] {
  if {[tied_low [[$block findBTerm $port] getNet]]} { lappend chain_outputs $port }
}
set chains [llength $chain_inputs]
if {$chains == 0 || $chains != [llength $chain_outputs]} {
  error "top scan ports: $chains unread inputs and [llength $chain_outputs] outputs tied low"
}

# Flops of the top
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
puts "scan stitch: $flop_count flops in $chains chains ([lindex $chain_inputs 0] to [lindex $chain_inputs end]), longest $longest"
if {$longest > $max_chain_length} {
  error "$flop_count flops need [expr {($flop_count + $max_chain_length - 1) / $max_chain_length}] chains, the top has $chains"
}

# Vertical bands of equal count along the spine, each walked north along its west half and
# back south along its east half, so that a chain begins and ends at the south end
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  lappend orders [lmap entry [concat $outward $back] { lindex $entry 0 }]
}

# Output net of a flop, made where the flop had none
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitching
set old_output_nets {}
set report [open $build_dir/reports/scan_chains.rpt w]
set listing [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set input_port [$block findBTerm [lindex $chain_inputs $chain]]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $previous
  }
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    puts $listing "[lindex $chain_inputs $chain] [$flop getName]"
  }
  set port [$block findBTerm [lindex $chain_outputs $chain]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    lappend old_output_nets $old_net
    $port disconnect
  }
  $port connect $previous
  puts $report [format "%-12s %4d flops  %s .. %s" [lindex $chain_inputs $chain] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
close $listing

# The RTL tied the scan outputs low; those ties now drive nothing
set removed 0
foreach net [lsort -unique $old_output_nets] {
  if {[llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: removed $removed tie cells"

write_db $build_dir/6_stitch.odb
