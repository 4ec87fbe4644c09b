# Parula-TSF hand-off: timing model of the routed block at one corner and mode, timed flat
# With several corners loaded the fast model would take the slow clock-to-output, so each
# corner runs in a session of its own.

set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set top parula_tsf
set partitions {
  tsf_aligner {u_aligner}
  tsf_slice {u_slice0 u_slice1 u_slice2 u_slice3}
}
set_thread_count $::env(THREADS)

proc input {path} {
  if {![file isfile $path]} { error "missing input $path" }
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

# the hand-off netlist, which holds every level
read_verilog [input $::env(NETLIST)]
link_design $top
dict for {type instances} $partitions {
  foreach inst $instances {
    set cell [get_cells -quiet $inst]
    if {$cell eq "" || [get_property $cell ref_name] ne $type} {
      error "$inst is not an instance of $type"
    }
  }
}

# parasitics, each partition's under every one of its instances
read_spef [input $::env(TOP_SPEF)]
dict for {type instances} $partitions {
  foreach inst $instances {
    read_spef -path $inst [input $::env(SPEF_$type)]
  }
}

# constraints of the mode, behind the trees
# The clock ports carry no driving cell here, since the model would count its delay into every arc.
# The memories have a typical view only, so they take 10% each way, as in flat timing.
set ::clock_tree_built 1
read_sdc [input $::env(VIEW_SDC)]
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# clock arrival at every register, midway between early and late, for the hand-off SDC's
# reference pins; clock gates and memories are left out as in flat timing. In shift it is taken
# with the scan enable held high, so that only registers clocked in that state can be chosen.
set channel [open $::env(ARRIVALS) w]
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "NULL" && [string first "$clock ^" [$path tag]] >= 0} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    if {[llength $times] == 2} {
      puts $channel [format "%s %s %.2f" $clock [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
    }
  }
}
close $channel

# In shift the scan enable is lifted from its case, so that it gets its own arcs and the
# clock gates, whose test enable it drives, pass their edges.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The writer puts the timer's delay for gate inputs that share a net and switch together on both
# edges of a port, where flat timing puts it on the edge that causes it, so the router's settings
# for the models time the inputs of a gate one by one (run axi-valid-model-1).
source $::env(MODEL_HOOK)

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(OUT)

