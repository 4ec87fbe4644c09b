# Scan chains stitched by location after global placement
source flow/common.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set max_chain_length 400

# Flops and chain ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_inputs [bus_ports scan_in]
set chain_outputs [bus_ports scan_out]
set chains [llength $chain_inputs]
if {$chains != [llength $chain_outputs]} { error "scan_in and scan_out differ in width" }
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
puts "scan stitch: $flop_count flops in $chains chains, longest $longest"
if {$longest > $max_chain_length} {
  error "$flop_count flops need [expr {($flop_count + $max_chain_length - 1) / $max_chain_length}] chains, the netlist has $chains"
}

# Horizontal bands of equal count, each walked east along its lower half and
# back west along its upper half, so that a chain begins and ends on one side
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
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
  set previous [[$block findBTerm [lindex $chain_inputs $chain]] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    puts $listing "$chain [$flop getName]"
  }
  set port [$block findBTerm [lindex $chain_outputs $chain]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    lappend old_output_nets $old_net
    $port disconnect
  }
  $port connect $previous
  puts $report [format "chain %2d  %4d flops  %s .. %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
close $listing

# The RTL tied the scan outputs low; those ties now drive nothing
set removed 0
foreach net [lsort -unique $old_output_nets] {
  if {[llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [list] : $iterm }}]
  if {[llength [join $loads]]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: removed $removed tie cells"

write_db $build_dir/6_stitch.odb
write_verilog $build_dir/6_stitch.v
