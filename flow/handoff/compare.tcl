# Parula-TSF hand-off: port timing of the block at one corner, either flat from its final netlists
# and parasitics (SIDE flat) or from its timing model in a wrapper (SIDE model)
# Both sides take the same plain constraints: every port at zero external delay from the ideal
# edge of its clock, 10 fF at each output, and at each input a BUFx4 (DRIVE cell) or a 20 ps
# transition (DRIVE ideal). A port's figures then read as the setup and hold it needs at the pin,
# or its clock-to-output, from the edge at the clock pin.

set corner $::env(CORNER)
set side $::env(SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7
set top parula_tsf
set_thread_count $::env(THREADS)

proc input {path} {
  if {![file isfile $path]} { error "missing input $path" }
  return $path
}

foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [input [lindex [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_*.lib] 0]]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty [input $platform/lib/NLDM/$macro.lib]
}

if {$side eq "flat"} {
  read_verilog [input $::env(NETLIST)]
  link_design $top
  read_spef [input $::env(TOP_SPEF)]
  foreach {type instances} {tsf_aligner {u_aligner} tsf_slice {u_slice0 u_slice1 u_slice2 u_slice3}} {
    foreach inst $instances {
      read_spef -path $inst [input $::env(SPEF_$type)]
    }
  }
} else {
  # a wrapper with the block's ports, from the netlist's own declarations
  read_liberty [input $::env(MODEL)]
  set channel [open [input $::env(NETLIST)]]
  set netlist [read $channel]
  close $channel
  set start [string first "\nmodule $top (" $netlist]
  set header [string range $netlist $start [string first ");" $netlist $start]]
  set body [string range $netlist $start [string first "endmodule" $netlist $start]]
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $body] {
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $::env(OUT)].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join [lmap item $connections { string range $item [expr {[string first ( $item] + 1}] end-1 }] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_wrapper
}

# constraints
create_clock -name clk -period 959 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
# The Liberty holds each port net as a lumped pin capacitance, where flat timing drives the net's
# RC, so a driving cell sees a heavier load on the model side. The ideal transition leaves that
# out and compares the model's tables alone.
if {$::env(DRIVE) eq "cell"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} elseif {$::env(DRIVE) eq "ideal"} {
  set_input_transition 20 [all_inputs]
} else {
  error "DRIVE must be cell or ideal"
}
set_load 10 [all_outputs]
set core_ports [get_ports {hit_* xing_* rst_n seg_* scan_in* scan_out*}]
set axi_ports [get_ports {s_axi_* axi_rst_n}]
foreach {clock ports} [list clk $core_ports axi_clk $axi_ports] {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set_input_delay -clock $clock 0 $inputs
  set_output_delay -clock $clock 0 $outputs
}
# Both sides take the block's 5% derate on cell and net delays, as the chip's timing would.
# On the model it reaches the clock-to-output arcs, while its setup and hold checks already
# hold the block's derates and no check derate is set.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
if {$side eq "flat"} {
  set_case_analysis 0 [get_pins [lmap bit {0 1 20 21 40 41 60 61 258 259 278 279 298 299 318 319} { string cat u_aligner/map_bits\[ $bit \] }]]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
}

# worst slack of the paths from or to one port
proc port_slack {port side_of_path delay_type} {
  set option [expr {$side_of_path eq "from" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $port] -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { return "" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# every port but the clocks, and the scan ports, whose arcs come from the shift mode
if {$::env(PORTS) eq "all"} {
  set ports [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk} || [string match scan_* $name]} continue
    set name
  }]
} else {
  set ports $::env(PORTS)
}

# A figure without a path reads none, and the table asks both sides to agree on it.
set channel [open $::env(OUT) w]
foreach port $ports {
  set clock [expr {[string match s_axi_* $port] || $port eq "axi_rst_n" ? "axi_clk" : "clk"}]
  set period [get_property [get_clocks $clock] period]
  if {[get_property [get_ports $port] direction] eq "input"} {
    # setup and hold needed at the pin, uncertainty included
    set late [port_slack $port from max]
    set early [port_slack $port from min]
    set first [expr {$late eq "" ? "none" : [format %.1f [expr {$period - $late}]]}]
    set second [expr {$early eq "" ? "none" : [format %.1f [expr {-$early}]]}]
    set kind "setup hold"
  } else {
    # latest and earliest clock-to-output at the pin
    set late [port_slack $port to max]
    set early [port_slack $port to min]
    set first [expr {$late eq "" ? "none" : [format %.1f [expr {$period - 30 - $late}]]}]
    set second [expr {$early eq "" ? "none" : [format %.1f [expr {$early + 8}]]}]
    set kind "late early"
  }
  puts $channel [format "%s %s %s %s %s" $port $clock [join $kind /] $first $second]
}
close $channel
