# Parula-TSF top level: the partition flow's libraries, and the hardened partitions' views
# With FAST_CORNER set, the stages after the clock tree load that corner beside the slow one,
# so that setup is repaired at SS and hold at FF in one session. The router then wants a corner
# on every Liberty file, so the shared reader's files go to SS for the time it runs.
if {[info exists ::env(FAST_CORNER)]} {
  define_corners SS $::env(FAST_CORNER)
  rename read_liberty read_liberty_any
  proc read_liberty {args} { read_liberty_any -corner SS {*}$args }
}
source flow/common.tcl

foreach views $::env(PARTITION_VIEWS) {
  foreach lef [glob $views/*.lef] {
    read_lef $lef
  }
  read_liberty {*}[glob $views/*_$corner.lib]
}

if {[info exists ::env(FAST_CORNER)]} {
  rename read_liberty {}
  rename read_liberty_any read_liberty
  set fast_corner $::env(FAST_CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty -corner $fast_corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${fast_corner}_*.lib]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $fast_corner $platform/lib/NLDM/$macro.lib
  }
  foreach views $::env(PARTITION_VIEWS) {
    read_liberty -corner $fast_corner {*}[glob $views/*_$fast_corner.lib]
  }
}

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

# Clock pins of the registers that pass data between two clocks, scan paths left out
proc crossing_clock_pins {from to} {
  set pins {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0 || [string match */SI $end]} continue
    foreach pin [list $start $end] {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      # a partition's input pin ends a crossing too (the core reset goes from axi_clk to the
      # partitions' clk), but the partition has no CLK pin and its latency is its own
      if {[llength [get_pins -quiet $inst/CLK]] == 0} continue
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
