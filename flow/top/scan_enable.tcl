# Parula-TSF top level: the scan enable's slew with its case analysis lifted
# Sign-off holds the scan enable's nets to the kit's 320 ps slew limit in every mode, but the
# functional constraints hold scan_en at 0, which hides these nets from the timer's checks and
# from repair.

# Nets of the scan enable tree: the port's net and the nets behind its buffers and inverters
proc scan_enable_nets {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_en port with a net" }
  set nets {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  dict values $nets
}

# Worst slew over the pins of the scan enable tree, on placement estimates, with the case
# analysis lifted for the time of the measure: a list of the slew in ps, the pin and the number
# of pins over 320 ps
proc scan_enable_worst_slew {} {
  set scan_enable [get_ports scan_en]
  estimate_parasitics -placement
  unset_case_analysis $scan_enable
  set worst {0.0 none}
  set over 0
  foreach net [scan_enable_nets] {
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > 320.0} { incr over }
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
  }
  set_case_analysis 0 $scan_enable
  list [lindex $worst 0] [lindex $worst 1] $over
}

# Cells and their masters, to tell whether a repair changed any
proc instance_masters {} {
  lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] [[$inst getMaster] getName] }
}

# Slew repair with the scan enable's case lifted, and the case set back
# Sign-off's extraction read 366 ps on a scan enable net of 30 pins across 57 um of the strip
# whose estimate here had been 211 ps (run signoff-clean-7), so the repair aims 50% inside the
# limit. The parasitics are estimated first: run spares-1's repair right after
# the timing repair saw none of its nets over the limit until they were. Cells that it adds or
# resizes are legalized. Returns 1 when it changed any.
proc repair_scan_enable_slew {} {
  set before [instance_masters]
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 50
  set_case_analysis 0 [get_ports scan_en]
  if {[instance_masters] eq $before} { return 0 }
  detailed_placement
  check_placement -verbose
  global_connect
  return 1
}
