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

# Clock port of a flop, traced back from its clock pin through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes through $master [$driver getName]"
    }
  }
  error "the clock of [$inst getName] reaches no port"
}

# Flops of the top, with their clock domains
set flops {}
set domain_size {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set domain [clock_port $inst]
    lappend flops [list $inst $x $y $domain]
    dict incr domain_size $domain
  }
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
puts "scan stitch: $flop_count flops in $chains chains ([lindex $chain_inputs 0] to [lindex $chain_inputs end]), longest $longest"
puts "scan stitch: flops by clock, $domain_size"
if {$longest > $max_chain_length} {
  error "$flop_count flops need [expr {($flop_count + $max_chain_length - 1) / $max_chain_length}] chains, the top has $chains"
}

# Chains of equal count along the spine, filled from west to east with the flops of the largest
# domain. Each smaller domain goes whole to the end of the chain whose stretch holds its middle
# flop, so that chain crosses once, from clk into axi_clk. That way round the lock-up latch opens
# on a clk falling edge in both modes, where a latch on axi_clk would open on its falling edge,
# which in func comes with a clk rising edge.
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_size] 0]
set chain_size {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_size [expr {($chain + 1) * $flop_count / $chains - $chain * $flop_count / $chains}]
}
set tails [lrepeat $chains {}]
set main_size $chain_size
dict for {domain size} $domain_size {
  if {$domain eq $main_domain} continue
  set positions [lsearch -all -exact -index 3 $flops $domain]
  set middle [lindex $positions [expr {[llength $positions] / 2}]]
  set chain [expr {$middle * $chains / $flop_count}]
  lset tails $chain [concat [lindex $tails $chain] [lmap position $positions { lindex $flops $position }]]
  lset main_size $chain [expr {[lindex $main_size $chain] - $size}]
  if {[lindex $main_size $chain] < 0} {
    error "the $size flops of $domain do not fit into chain $chain of [lindex $chain_size $chain]"
  }
}
set main_flops [lsearch -all -inline -exact -index 3 $flops $main_domain]

# A stretch walked north along its west half and back south along its east half, so that a
# chain begins and ends at the south end
proc walk {stretch} {
  set half [expr {[llength $stretch] / 2}]
  set outward [lsort -integer -index 2 [lrange $stretch 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $stretch $half end]]
  return [concat $outward $back]
}

set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {$first + [lindex $main_size $chain] - 1}]
  set order [walk [lrange $main_flops $first $last]]
  set first [expr {$last + 1}]
  foreach domain [lsort -unique [lmap entry [lindex $tails $chain] { lindex $entry 3 }]] {
    set order [concat $order [walk [lsearch -all -inline -exact -index 3 [lindex $tails $chain] $domain]]]
  }
  lappend orders $order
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

# Lock-up latch between two domains of a chain
# The latch is open while the launching flop's clock is low, so the capturing flop sees the data
# change only at that clock's falling edge, half a period away from either clock's rising edge.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} { error "no lock-up latch cell DLLx1_ASAP7_75t_R" }
set latches {}
proc lockup_latch {launch data} {
  global latch_master latches
  set block [ord::get_db_block]
  set name scan_lockup_[llength $latches]
  set latch [odb::dbInst_create $block $latch_master $name]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lappend latches $latch
  return $output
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
  set previous_entry {}
  foreach entry $order {
    set flop [lindex $entry 0]
    if {[llength $previous_entry] && [lindex $previous_entry 3] ne [lindex $entry 3]} {
      set previous [lockup_latch [lindex $previous_entry 0] $previous]
      puts $report [format "%-12s lock-up latch %s on %s between %s and %s" [lindex $chain_inputs $chain] \
        [[lindex $latches end] getName] [lindex $previous_entry 3] [[lindex $previous_entry 0] getName] [$flop getName]]
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    set previous_entry $entry
    puts $listing "[lindex $chain_inputs $chain] [$flop getName]"
  }
  set port [$block findBTerm [lindex $chain_outputs $chain]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    lappend old_output_nets $old_net
    $port disconnect
  }
  $port connect $previous
  set domains [lsort -unique [lmap entry $order { lindex $entry 3 }]]
  puts $report [format "%-12s %4d flops  %s .. %s  (%s)" [lindex $chain_inputs $chain] [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [join $domains ", "]]
}
close $report
close $listing
global_connect
puts "scan stitch: [llength $latches] lock-up latches"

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
