# Parula-TSF top level: clock trees, timing repair on them, detailed placement
source flow/top/read.tcl
source flow/top/scan_enable.tcl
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

# Insertion delay of a partition's timing view: the clock pin's min and max_clock_tree_path
# arcs, a scalar or a table over the input slew, read at a 20 ps edge
proc view_insertion {master corner} {
  foreach views $::env(PARTITION_VIEWS) {
    set file $views/${master}_$corner.lib
    if {![file exists $file]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set delays {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
      if {![regexp $pattern $text -> template values]} {
        error "$file has no ${kind}_clock_tree_path on its clock pin"
      }
      set values [split $values ,]
      set index 0
      if {$template ne "scalar"} {
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> slews]} {
          error "$file has no index of $template"
        }
        set slews [split $slews ,]
        set best {}
        foreach slew $slews position [lsearch -all $slews *] {
          if {![llength $best] || abs($slew - 20.0) < [lindex $best 0]} { set best [list [expr {abs($slew - 20.0)}] $position] }
        }
        set index [lindex $best 1]
      }
      lappend delays [lindex $values $index]
    }
    return $delays
  }
  error "no $corner view of $master"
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
# that exchange data. The builder lets the axi_clk tree wait for the clk tree only where it
# can check hold on every way into it from outside. On the release layout it can't at
# u_axi.write_ready, and the gap is then about 300 ps. The earlier one gets a buffer at its root,
# right after its port, sized to bring both closest at SS, one at a time until they meet within
# 6 ps, so up to 14 of about 31 ps each. This moves the whole domain, so its port budgets
# follow it.
# The aim is axi_clk 18 ps ahead of clk by these estimates, because they put the long clk tree
# 11 to 25 ps further behind its extraction than the compact axi_clk tree on the routed tops so
# far (runs/top-signoff-1.rst). The final stage reports the extracted gap.
set estimate_lead 18.0
proc crossing_gap {pins} {
  global estimate_lead
  estimate_parasitics -placement
  set latencies [crossing_latencies $pins SS]
  expr {[lindex [dict get $latencies clk] 1] - [lindex [dict get $latencies axi_clk] 1] - $estimate_lead}
}
set crossing_pins [lsort -unique [concat [crossing_clock_pins clk axi_clk] [crossing_clock_pins axi_clk clk]]]
set match_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set match_buffers {}
set gap [crossing_gap $crossing_pins]
for {set step 0} {$step < 14 && abs($gap) > 6.0} {incr step} {
  puts [format "clock match %d: axi_clk %+.1f ps from its aim at the crossing registers" $step [expr {-$gap}]]
  set early [expr {$gap > 0 ? "axi_clk" : "clk"}]

  # A buffer step can overshoot, since the smallest is about 20 ps. Once the other clock has
  # a buffer, the gap is closed by sizing the buffers already there and the roots of both
  # trees, not by adding to both.
  if {[llength $match_buffers] && [lindex $match_buffers end 0] ne $early} {
    set roots {}
    foreach clock {clk axi_clk} {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]]] {
        if {[get_property $pin direction] eq "input" && [string match clkbuf_0_* [get_full_name [get_cells -of_objects $pin]]]} {
          lappend roots [list $clock [get_cells -of_objects $pin]]
        }
      }
    }
    for {set round 0} {$round < 3} {incr round} {
      foreach entry [concat $match_buffers $roots] {
        set buffer [lindex $entry 1]
        set best {}
        foreach cell [concat $match_cells BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R] {
          replace_cell $buffer $cell
          set trial [crossing_gap $crossing_pins]
          if {![llength $best] || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
        }
        replace_cell $buffer [lindex $best 0]
      }
    }
    set gap [crossing_gap $crossing_pins]
    break
  }
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $early] getBPins] 0] getBoxes] 0]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $early]] \
    -buffer_name ${early}_match_$step -net_name ${early}_match_$step \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]
  lappend match_buffers [list $early $buffer]
  set best {}
  foreach cell $match_cells {
    replace_cell $buffer $cell
    set trial [crossing_gap $crossing_pins]
    if {![llength $best] || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
  }
  replace_cell $buffer [lindex $best 0]
  set gap [crossing_gap $crossing_pins]
}
puts [format "clock match: axi_clk %+.1f ps from its aim at the crossing registers" [expr {-$gap}]]
if {abs($gap) > 6.0} { error [format "axi_clk stays %.1f ps from its aim at the crossing registers" $gap] }

# Partition clock pins against the top's mean
# The builder balances each pin on its view's longest insertion, so a partition whose register
# latencies spread widely (the aligner's view: 165 to 228 ps at SS) has its middle well before the
# top's mean, and the check of the levels read the aligner's mean 31 ps early on the layout of run
# scan-lockup-1 against its 30 ps window. A pin whose middle lies more than 15 ps early at SS gets
# a buffer on its own net, the fastest that keeps it within that, which moves it about 20 ps later
# at SS and 11 ps at FF. The hold repair below then sees the later capture through the views.
set partition_aim -15.0
proc partition_offset {inst} {
  estimate_parasitics -placement
  set top_pins [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set pin
  }]
  set top_mean [mean [lmap pin $top_pins { clock_latency $pin SS }]]
  lassign [view_insertion [get_property [get_cells $inst] ref_name] SS] earliest latest
  expr {[clock_latency [get_pins $inst/clk] SS] + ($earliest + $latest) / 2.0 - $top_mean}
}
foreach inst [lsort [lmap inst [get_cells *] { if {![get_property $inst is_macro]} continue; get_full_name $inst }]] {
  if {[get_property [get_cells $inst] ref_name] ni {tsf_slice tsf_aligner}} continue
  set offset [partition_offset $inst]
  if {$offset >= $partition_aim} continue
  # just south of the pin, in the strip; the repair's detailed placement legalizes it
  set pin_box [[[ord::get_db_block] findITerm $inst/clk] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] [expr {[$pin_box yMin] / 1000.0 - 3.0}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $inst/clk] \
    -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay -location $location]
  set best {}
  foreach cell $match_cells {
    replace_cell $buffer $cell
    set trial [partition_offset $inst]
    if {$trial >= $partition_aim && (![llength $best] || $trial < [lindex $best 1])} { set best [list $cell $trial] }
  }
  if {![llength $best]} { set best [list BUFx2_ASAP7_75t_R [partition_offset $inst]] }
  replace_cell $buffer [lindex $best 0]
  puts [format "partition clock %s: middle %+.1f ps from the top's mean at SS, %+.1f ps with %s on its pin" \
    $inst $offset [lindex $best 1] [lindex $best 0]]
}

report_checks -path_delay max -corner SS -group_path_count 5 -format end > $reports/8_setup_before_repair.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format end > $reports/8_hold_before_repair.rpt

# repair: setup at SS, hold at FF
# Sign-off holds the scan enable's nets to the slew limit in every mode, but its case analysis
# hides them from repair, so that is lifted here. Extraction read up to 324 ps on these nets
# where the estimates had met 320, so the repair aims 30% inside the limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# scan enable slew, repaired again (flow/top/scan_enable.tcl)
# The setup repair after the first slew repair moves and resizes cells on the scan enable's
# nets, which nothing checked again.
set scan_slew_before [scan_enable_worst_slew]
puts [format "scan enable before the second slew repair: worst %.1f ps at %s, %d pins over 320 ps" {*}$scan_slew_before]
set scan_repair_changed [repair_scan_enable_slew]
set scan_slew [scan_enable_worst_slew]
puts [format "scan enable after the second slew repair: worst %.1f ps at %s, %d pins over 320 ps (cells %s)" {*}$scan_slew \
  [expr {$scan_repair_changed ? "added or resized, placement legalized" : "unchanged"}]]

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
    lassign [view_insertion $master $corner] earliest latest
    set middle [expr {($earliest + $latest) / 2.0}]
    puts $latency_report [format "%s %-10s clock pin %.1f ps + view insertion %.1f to %.1f ps: registers at %.1f to %.1f ps, middle %+.1f ps from the top's mean" \
      $corner $inst $pin_latency $earliest $latest [expr {$pin_latency + $earliest}] [expr {$pin_latency + $latest}] \
      [expr {$pin_latency + $middle - $top_mean}]]
  }
}
foreach corner [list SS $fast_corner] {
  set latencies [crossing_latencies $crossing_pins $corner]
  lassign [dict get $latencies clk] clk_count clk_mean
  lassign [dict get $latencies axi_clk] axi_count axi_mean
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
set crossing_miss [crossing_gap $crossing_pins]
puts $summary [format "crossing_aim_miss_ps %.1f" $crossing_miss]
puts $summary [format "scan_en_slew_before_second_repair_ps %.1f" [lindex $scan_slew_before 0]]
puts $summary [format "scan_en_slew_ps %.1f" [lindex $scan_slew 0]]
puts $summary [format "cell_area_um2 %.1f" [cell_area]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary

# Repair must leave the two domains where the match put them.
if {abs($crossing_miss) > 10.0} {
  error [format "axi_clk is %.1f ps from its aim at the crossing registers after repair" [expr {-$crossing_miss}]]
}

write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
