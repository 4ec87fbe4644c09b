# Libraries, wire values and helpers shared by every stage of a partition

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram_256x128 fakeregfile_64x64}

# Both partitions stand in one row above the top's strip, so they share one core height.
set partition_rows 455

set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Timing views of one corner, or of several (CORNERS) for repair at SS and FF
# The macros have a typical view only, which every corner reads.
proc read_views {corner {scene {}}} {
  global lib_dir platform macro_names
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty {*}$option {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib]
    }
  }
  foreach macro $macro_names {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
  }
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach view_corner $corners {
    read_views $view_corner $view_corner
  }
} else {
  set corners [list $corner]
  read_views $corner
}

# Cells the flow must not add
set_dont_use {
  *DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *DFFASRHQN* *DHLx* *DLLx*
  SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
}

# Database of an earlier stage
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
}

# The functional constraints, or another file given as SDC
# Behind the clock tree (::clock_tree_built 1) the SDC counts port budgets from the
# mean clock arrival, and the clocks are propagated.
proc read_constraints {} {
  global level
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # The kit's clock wire estimate is 51 ohm/um; the tree is routed on M4 to M6, and
  # M5 (19 ohm/um) is nearer what the extraction gives.
  set_wire_rc -clock -layer M5
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Electrical repair with the scan enable free
# Sign-off holds the scan enable's nets to the slew limit in every mode, but its case
# analysis hides them from repair, so the repair runs with it lifted. Sign-off's own
# extraction read 328 ps on scan enable nets that the router's estimate put under 200,
# so the repair aims at 200 ps, well inside the kit's 320.
proc repair_electrical {} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
  set_max_transition 200 [current_design]
  repair_design -slew_margin 10
  if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }
}

# A buffer between each port of one direction and the logic it meets
# Sign-off wants a buffer or a register at each switching port: an input that feeds a
# gate, or an output whose net also feeds logic inside. Repair must keep these buffers,
# so they are dont_touch. scan_en, held by case analysis, needs none.
proc buffer_ports_at_logic {direction} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "scan_en"} continue
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {$direction eq "OUTPUT" || (![$master isSequential] && ![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]])} {
        set logic 1
      }
      lappend loads $iterm
    }
    if {!$logic} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set buffered [odb::dbNet_create $block port_buffered_$name]
    if {$direction eq "INPUT"} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      # The port keeps its net, whose name the netlist writer takes for the port, and the
      # driver and the inner loads move to the new one. The buffer stands at the pin, and
      # detailed placement makes it legal.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $buffered
      [$buffer findITerm Y] connect $net
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    $buffer setDoNotTouch 1
    puts "port buffer on [$bterm getName], [llength $loads] loads"
  }
}

# Pins of a list of ports spread evenly along one edge, from first to last
# Layers alternate, so neighbours sit on different metals.
proc place_port_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of a bus in ascending order, from the netlist's ports
proc bus_ports {name {low ""} {high ""}} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend ports [list 0 $port]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $port -> bit]} {
      if {$low ne "" && ($bit < $low || $bit > $high)} continue
      lappend ports [list $bit $port]
    }
  }
  if {![llength $ports]} { error "no port named $name" }
  lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}

# Instances of one macro, by name
proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Sum of standard cell area in square microns
proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] > 0 ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
}

# Every supply pin on its net
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are not connected: [lrange $unconnected 0 9]"
  }
}

# No timing endpoint may be left without a constraint
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set text [string trim [read [set channel [open $report]]]]
  close $channel
  if {$text ne ""} { error "constraints leave endpoints open, see $report" }
}
