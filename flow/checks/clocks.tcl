# Clock arrival at the registers of one level, and at the top at each partition's clock pin
if {$::env(LEVEL) eq "parula_tsf"} {
  source flow/top/read.tcl
} else {
  source flow/common.tcl
}
load_stage $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Register clock pins and their latency, midway between early and late, from the helper that
# the constraints source for their port budgets
if {[info commands ::clock_arrival::sinks] eq ""} {
  puts "CLOCK fault: no register latencies in this session"
  exit 1
}
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  puts "CLOCK fault: [dict size $sinks] corners, expected one"
  exit 1
}
set latencies [dict values [lindex [dict values $sinks] 0]]
if {![llength $latencies]} {
  puts "CLOCK fault: no register is clocked by clk through a tree"
  exit 1
}
puts [format "CLOCK registers %s count %d min %.1f max %.1f mean %.1f" $level [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean_clock_arrival clk]]

# Partition clock pins: the clock latency of the paths that the partitions launch, late and early
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni {tsf_slice tsf_aligner}} continue
  set pin [get_pins [get_full_name $cell]/clk]
  set figures {}
  foreach side {min max} {
    with_output_to_variable text [list report_checks -from $pin -path_delay $side -format full_clock_expanded -digits 2]
    set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
    if {![regexp "(\[-\\d.\]+) \\^ $name " $text -> arrival]} break
    lappend figures $arrival
  }
  if {[llength $figures] != 2} {
    puts "CLOCK fault: no path launched at [get_full_name $pin]"
    continue
  }
  puts [format "CLOCK partition %s %s early %.1f late %.1f" [get_full_name $cell] [get_property $cell ref_name] {*}$figures]
}
