# Parula-TSF flat timing: the top with every partition's own netlist and parasitics, one corner and mode
# sta -exit scripts/flat_timing.tcl, with CORNER (SS or FF), MODE (func or shift), OUT_DIR,
# TOP_NETLIST, TOP_SPEF, and for each partition type NETLIST_<type> and SPEF_<type>.
# CONSTRAINTS may name another SDC than the top's own of the mode.

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set top parula_tsf
set partitions {
  tsf_aligner {u_aligner}
  tsf_slice {u_slice0 u_slice1 u_slice2 u_slice3}
}
file mkdir $out_dir

# A missing input ends the run as a failure.
proc input {path} {
  if {![file isfile $path]} { error "flat timing: missing input $path" }
  return $path
}

# libraries of the corner, and the memories' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [input [lindex [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_*.lib] 0]]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty [input $platform/lib/NLDM/$macro.lib]
}

# netlists
read_verilog [input $::env(TOP_NETLIST)]
dict for {type instances} $partitions {
  read_verilog [input $::env(NETLIST_$type)]
}
link_design $top
foreach {type instances} $partitions {
  foreach inst $instances {
    set cell [get_cells -quiet $inst]
    if {$cell eq "" || [get_property $cell ref_name] ne $type || ![get_property $cell is_hierarchical]} {
      error "flat timing: $inst is not linked to the netlist of $type"
    }
  }
}

# parasitics, the partitions' under each of their instances
read_spef [input $::env(TOP_SPEF)]
dict for {type instances} $partitions {
  foreach inst $instances {
    read_spef -path $inst [input $::env(SPEF_$type)]
  }
}

# constraints
# The top's constraints of the mode, behind the trees. The memories have only a typical view,
# so they take the 10% derate that the partitions' own constraints give them.
# In shift the scan enable holds every clock gate open, but the timer then passes no edge
# through the gates at all, so the case is lifted again: the gated registers are then timed
# too, on their functional and their scan inputs alike.
set ::clock_tree_built 1
read_sdc [input [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$top.$mode.sdc"}]]
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# reports
set stem $out_dir/${mode}_$corner
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stem.hold.rpt
report_clock_min_period > $stem.period.rpt

# The annotation report lists every driver without parasitics. A driver whose net has no load
# (a spare output of an adder, a tie left without a load) has no wire, so only loaded ones count.
set channel [open $stem.annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat timing: no count of unannotated drivers in $stem.annotation.rpt"
}
set unannotated {}
set names 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  incr names
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {$names != $listed} {
  error "flat timing: $listed unannotated drivers counted, $names read from $stem.annotation.rpt"
}
if {[llength $unannotated]} {
  puts "unannotated loaded nets, by their drivers: [join $unannotated { }]"
}
set unannotated [llength $unannotated]

# mean clk arrival at the registers of each level, clock gates and memories left out, midway
# between the early and late arrival of the rising edge. Registers behind a clock gate whose
# test enable is held high get no edge from the timer in shift, so they are counted apart.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice\d|u_aligner)/} $name -> inst] ? $inst : "top"}]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path ne "NULL" && [string first "clk ^" [$path tag]] >= 0} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  if {[llength $times] == 2} {
    dict lappend arrivals $level [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  } else {
    dict incr unclocked $level
  }
}
set channel [open $stem.clocks.rpt w]
dict for {level times} $arrivals {
  puts $channel [format "%-10s %6d registers, clk mean arrival %7.1f ps, %d without a rising edge" $level [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}]]
}
close $channel

# hold between the two clocks each way, which sets how far apart the chip may bring their edges
# to the pins (integration notes, section Clocks)
set channel [open $stem.window.rpt w]
foreach {from to} {clk axi_clk axi_clk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    error "flat timing: no hold path from $from to $to"
  }
  set path [lindex $paths 0]
  puts $channel [format "%-5s %s hold from %-7s to %-7s %7.1f ps at %s" $mode $corner $from $to [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $channel

# Setup between the two clocks, with the pins as declared and at either edge of the clock window.
# The window is the least hold slack each way over every run of the target (WINDOW_RUNS), so each
# run first writes its own hold figures, and a func run then waits for the others' before it
# moves the edge of axi_clk at its pin and times the crossings again. The figures are reported,
# and the verdict below stays that of the clocks as declared.
proc write_lines {path lines} {
  set channel [open $path.part w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $path.part $path
}
set crossings $stem.crossings.summary
set crossing_lines {}
foreach {from to} {clk axi_clk axi_clk clk} {
  set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} { error "flat timing: no hold path from $from to $to" }
  lappend crossing_lines [format "flat_crossing mode=%s corner=%s check=hold from=%s to=%s skew_ps=0.0 slack_ps=%.1f endpoint=%s" \
    $mode $corner $from $to [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
write_lines $crossings $crossing_lines

if {$mode eq "func"} {
  set runs [expr {[info exists ::env(WINDOW_RUNS)] ? $::env(WINDOW_RUNS) : "${mode}_$corner"}]
  set later 1e30
  set earlier 1e30
  set waited 0
  foreach run $runs {
    while {![file exists $out_dir/$run.crossings.summary]} {
      if {$waited >= 1800} { error "flat timing: no hold figures of $run after $waited s, so the clock window is unknown" }
      after 10000
      incr waited 10
    }
    set channel [open $out_dir/$run.crossings.summary]
    set text [read $channel]
    close $channel
    foreach {from to} {clk axi_clk axi_clk clk} {
      if {![regexp "check=hold from=$from to=$to skew_ps=\\S+ slack_ps=(\\S+)" $text -> slack]} {
        error "flat timing: $out_dir/$run.crossings.summary gives no hold from $from to $to"
      }
      if {$from eq "clk"} { set later [expr {min($later, $slack)}] } else { set earlier [expr {min($earlier, $slack)}] }
    }
  }
  lappend crossing_lines [format "flat_crossing mode=%s corner=%s check=window later_ps=%.1f earlier_ps=%.1f runs=%s" \
    $mode $corner $later $earlier [join $runs ,]]

  # The skew is the axi_clk edge at its pin less the clk edge. It moves every crossing path alike,
  # so a worst slack that does not move by exactly the skew means the latency was not applied.
  file delete $stem.crossings.rpt
  set declared {}
  foreach skew [list 0.0 $later [expr {-$earlier}]] {
    set_clock_latency -source $skew [get_clocks axi_clk]
    foreach {from to} {clk axi_clk axi_clk clk} {
      set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1] 0]
      if {$path eq ""} { error "flat timing: no setup path from $from to $to" }
      set slack [get_property $path slack]
      if {$skew == 0.0} {
        dict set declared $from $slack
      } else {
        set expected [expr {[dict get $declared $from] + ($from eq "clk" ? $skew : -$skew)}]
        if {abs($slack - $expected) > 0.05} {
          error "flat timing: with axi_clk moved by $skew ps the setup from $from to $to is $slack ps, not $expected ps"
        }
      }
      lappend crossing_lines [format "flat_crossing mode=%s corner=%s check=setup from=%s to=%s skew_ps=%.1f slack_ps=%.1f startpoint=%s endpoint=%s" \
        $mode $corner $from $to $skew $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew} >> $stem.crossings.rpt
    }
  }
  unset_clock_latency -source [get_clocks axi_clk]
  write_lines $crossings $crossing_lines
}
puts [join $crossing_lines "\n"]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
# cells with timing, without fill, decap and taps
set cells 0
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} { incr cells }
}
set line [format "%-5s %-2s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps  cells %d  unannotated %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cells $unannotated]
set channel [open $stem.summary w]
puts $channel $line
close $channel
puts $line

if {$setup_wns < 0 || $hold_wns < 0 || $unannotated > 0} {
  puts "FAIL flat timing $mode $corner"
  exit 1
}
puts "PASS flat timing $mode $corner"
