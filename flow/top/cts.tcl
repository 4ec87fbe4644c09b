# Parula-TSF top level: clock trees, timing repair on them, detailed placement
source flow/top/read.tcl
load_stage 7_detail_place
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build_dir/reports

# The trees run on M4 to M7, so their wires are estimated as M5 rather than by the platform's
# clock value, which is that of the thin layers.
proc wire_values {} {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
}
wire_values

# Latency of a register clock pin at one corner, midway between its early and late arrival
proc clock_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay of a partition's timing view, from the clock pin's max_clock_tree_path arc
proc view_insertion {master corner} {
  foreach views $::env(PARTITION_VIEWS) {
    set file $views/${master}_$corner.lib
    if {![file exists $file]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
    error "$file has no max_clock_tree_path on its clock pin"
  }
  error "no $corner view of $master"
}

# Clock pins of the registers that pass data between two clocks, scan paths left out
proc crossing_clock_pins {from to} {
  set pins {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0 || [string match */SI $end]} continue
    foreach pin [list $start $end] {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      dict set pins $inst/CLK 1
    }
  }
  dict keys $pins
}

# Mean latency at the crossing registers of each clock, at one corner
proc crossing_latencies {pins corner} {
  set by_clock {}
  foreach clock {clk axi_clk} {
    set registers [lmap inst [all_registers -clock $clock -edge_triggered] { get_full_name $inst }]
    set latencies {}
    foreach pin $pins {
      if {[string range $pin 0 end-4] in $registers} {
        lappend latencies [clock_latency [get_pins $pin] $corner]
      }
    }
    if {![llength $latencies]} { error "no crossing registers found on $clock" }
    dict set by_clock $clock [list [llength $latencies] [mean $latencies]]
  }
  return $by_clock
}

# trees
# The builder balances each partition's clock pin against the top's registers less the
# insertion delay of the partition's timing view (max_clock_tree_path), so the mean arrival
# at the registers is the same at both levels. It also lets the axi_clk tree wait for the clk
# tree, whose registers exchange data with it. The skew bound leaves the port registers
# inside their 30 ps window around the mean.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 20 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
wire_values
estimate_parasitics -placement

# axi_clk against clk
# The two trees are built apart, and the timer can see them tens of ps apart at the registers
# that exchange data. The earlier one gets a buffer at its root, right after its port, sized
# to bring both closest at SS, until they meet within 6 ps. This moves the whole domain, so
# its port budgets follow it.
proc crossing_gap {pins} {
  estimate_parasitics -placement
  set latencies [crossing_latencies $pins SS]
  expr {[lindex [dict get $latencies clk] 1] - [lindex [dict get $latencies axi_clk] 1]}
}
set crossing_pins [lsort -unique [concat [crossing_clock_pins clk axi_clk] [crossing_clock_pins axi_clk clk]]]
set gap [crossing_gap $crossing_pins]
for {set step 0} {$step < 6 && abs($gap) > 6.0} {incr step} {
  puts [format "clock match %d: axi_clk %+.1f ps from clk at the crossing registers" $step [expr {-$gap}]]
  set early [expr {$gap > 0 ? "axi_clk" : "clk"}]
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $early] getBPins] 0] getBoxes] 0]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $early]] \
    -buffer_name ${early}_match_$step -net_name ${early}_match_$step \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]
  set best {}
  foreach cell {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
    replace_cell $buffer $cell
    set trial [crossing_gap $crossing_pins]
    if {![llength $best] || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
  }
  replace_cell $buffer [lindex $best 0]
  set gap [crossing_gap $crossing_pins]
}
puts [format "clock match: axi_clk %+.1f ps from clk at the crossing registers" [expr {-$gap}]]
if {abs($gap) > 6.0} { error [format "axi_clk and clk stay %.1f ps apart at their crossing registers" $gap] }

report_checks -path_delay max -corner SS -group_path_count 5 -format end > $reports/8_setup_before_repair.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format end > $reports/8_hold_before_repair.rpt

# repair: setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# clock report: the top's registers, each partition's clock pin, the crossing registers
set latency_report [open $reports/8_clock_latency.rpt w]
set top_means {}
foreach corner [list SS $fast_corner] {
  set top_pins [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set pin
  }]
  set top_mean [mean [lmap pin $top_pins { clock_latency $pin $corner }]]
  dict set top_means $corner $top_mean
  puts $latency_report [format "%s clk mean at the top's %d registers %.1f ps" $corner [llength $top_pins] $top_mean]
  foreach inst [lsort [lmap inst [get_cells *] { if {![get_property $inst is_macro]} continue; get_full_name $inst }]] {
    set master [get_property [get_cells $inst] ref_name]
    if {$master ni {tsf_slice tsf_aligner}} continue
    set pin_latency [clock_latency [get_pins $inst/clk] $corner]
    set insertion [view_insertion $master $corner]
    puts $latency_report [format "%s %-10s clock pin %.1f ps + view insertion %.1f ps = %.1f ps, %+.1f ps from the top's mean" \
      $corner $inst $pin_latency $insertion [expr {$pin_latency + $insertion}] [expr {$pin_latency + $insertion - $top_mean}]]
  }
}
set crossing_mismatch 0.0
foreach corner [list SS $fast_corner] {
  set latencies [crossing_latencies $crossing_pins $corner]
  lassign [dict get $latencies clk] clk_count clk_mean
  lassign [dict get $latencies axi_clk] axi_count axi_mean
  set crossing_mismatch [expr {max($crossing_mismatch, abs($axi_mean - $clk_mean))}]
  puts $latency_report [format "%s crossing registers: clk %d at %.1f ps, axi_clk %d at %.1f ps, %+.1f ps apart" \
    $corner $clk_count $clk_mean $axi_count $axi_mean [expr {$axi_mean - $clk_mean}]]
}
close $latency_report
puts [read [set channel [open $reports/8_clock_latency.rpt]]]
close $channel

# timing after repair
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock -fields {fanout capacitance slew} > $reports/8_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 20 -format full_clock > $reports/8_hold.rpt
report_clock_skew > $reports/8_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
set summary [open $reports/8_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner SS]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner SS]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner $fast_corner]]
puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner SS]]
puts $summary [format "clk_mean_ss_ps %.1f" [dict get $top_means SS]]
puts $summary [format "crossing_mismatch_ps %.1f" $crossing_mismatch]
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary

# The clocks of the two domains must meet at the crossing registers within the skew bound
# at both corners.
if {$crossing_mismatch > 20.0} {
  error [format "axi_clk and clk are %.1f ps apart at their crossing registers" $crossing_mismatch]
}

write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
