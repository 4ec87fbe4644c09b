# Parula-TSF hand-off: the netlist links from the kit's and the memories' Liberty alone
# sta -exit flow/handoff/check_netlist.tcl, with NETLIST and LIB_DIR

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_*.lib] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
if {![link_design parula_tsf]} {
  puts "FAIL netlist: parula_tsf does not link"
  exit 1
}

# every leaf cell has a Liberty cell, and the partitions are where the floorplan puts them
set leaves 0
set unbound {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  incr leaves
  if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
    lappend unbound [get_full_name $cell]
  }
}
set faults {}
if {[llength $unbound]} {
  lappend faults "[llength $unbound] cells have no Liberty cell, as [lrange $unbound 0 4]"
}
foreach {inst type} {u_aligner tsf_aligner u_slice0 tsf_slice u_slice1 tsf_slice u_slice2 tsf_slice u_slice3 tsf_slice} {
  set cell [get_cells -quiet $inst]
  if {$cell eq "" || [get_property $cell ref_name] ne $type || ![get_property $cell is_hierarchical]} {
    lappend faults "$inst is not a linked instance of $type"
  }
}
set macros [llength [get_cells -hierarchical * -filter "ref_name =~ fake*"]]
if {$macros != 8} {
  lappend faults "$macros memories found, not 8"
}
if {[llength $faults]} {
  puts "FAIL netlist: [join $faults {; }]"
  exit 1
}
puts "PASS netlist: $leaves cells linked from Liberty, partitions in place, $macros memories"
