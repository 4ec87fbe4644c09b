# Clock tree of a partition, then repair at SS and FF with propagated clocks
source flow/common.tcl
load_stage 7_detail_place
read_constraints

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked well
# ahead of the registers. We take their clock pins off and hang them on the
# register tree once it stands.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}

# Registers that capture an input port, in SLVT
# A port register has a narrow window between setup at SS under its input budget and
# hold at FF from 0 ps. The SLVT flop's shorter setup time widened that window by 11 ps
# on the aligner's hit inputs. Registers are taken through a port buffer and one gate;
# a port that reaches more than 16 is a distribution net, such as the reset, and is left.
proc port_capture_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "scan_en"} continue
    set nets [list $net]
    set registers {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
          } elseif {$depth < 2 || [string match BUF* [$master getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
      }
      set nets $next
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] <= 16} { lappend found {*}$registers }
  }
  lsort -unique $found
}
set db [ord::get_db]
set swapped 0
foreach inst [port_capture_registers] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $master_name _ASAP7_75t_SL fast_name]} {
    $inst swapMaster [$db findMaster $fast_name]
    incr swapped
  }
}
puts "port registers in SLVT: $swapped"

# Clock gates in the tree's Vt
# The hit inputs' 660 ps budget leaves their registers a narrow window between setup
# at SS and hold at FF, and the 5% derates on a long tree take much of it. An SLVT tree
# is 175 ps at SS against 255 for RVT, so the derates take less. Buffers and
# gates of one Vt scale alike between corners: with LVT buffers and RVT gates a gated
# branch was 17 ps late at SS and 11 ps early at FF against a plain one.
set clock_vt SL
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt] && $vt ne $clock_vt} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$clock_vt]
  }
}

# Tree
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$clock_vt \
  -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} { string cat $size _ASAP7_75t_ $clock_vt }] \
  -no_inverters \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 10

# Leaf nets of the register tree: nets reached from the clock port through tree
# buffers alone (no clock gate) that clock registers.
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && $net ne $root} { lappend leaves $net }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock net [$net getName] has no driver"
}

# Memory clock pins onto a buffer of their own beside the memory, fed from the net
# that feeds the nearest leaf buffer, so they arrive with the registers and load no leaf.
set leaves [register_leaf_nets $clock_net]
if {![llength $leaves]} { error "the clock tree has no register leaf" }
set memories {}
foreach iterm $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {memory_name pins} $memories {
  set memory [$block findInst $memory_name]
  set memory_box [$memory getBBox]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    lassign [[[driver_of $net] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # The buffer stands 3 um out from the memory edge nearest its clock pins
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {3 * $dbu}]
  set edges [list \
    [expr {$x - [$memory_box xMin]}] [list [expr {[$memory_box xMin] - $gap}] $y] \
    [expr {[$memory_box xMax] - $x}] [list [expr {[$memory_box xMax] + $gap}] $y] \
    [expr {$y - [$memory_box yMin]}] [list $x [expr {[$memory_box yMin] - $gap}]] \
    [expr {[$memory_box yMax] - $y}] [list $x [expr {[$memory_box yMax] + $gap}]]]
  set place [lindex [lsort -integer -stride 2 -index 0 $edges] 1]

  set name clkbuf_memory_[string map {. _} $memory_name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  puts [format "memory %s clocked by %s (%s) from %s, beside leaf %s" $memory_name $name \
    [[$leaf_buffer getMaster] getName] [$parent getName] [$best getName]]
}
global_connect
detailed_placement

# Constraints again, so port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/8_clock_skew.rpt
report_clock_latency > $build_dir/reports/8_clock_latency.rpt

# Repair: setup at SS, hold at FF
# The hold margin is small, because at 10 ps the hit inputs' hold buffers took more
# setup slack than they have and the repair took them back.
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Timing at each corner
estimate_parasitics -placement
set reports $build_dir/reports
set summary [open $reports/8_summary.rpt w]
foreach view_corner $corners {
  report_checks -corner $view_corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $reports/8_setup_$view_corner.rpt
  report_checks -corner $view_corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/8_hold_$view_corner.rpt
  puts $summary [format "setup_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -max]]
  puts $summary [format "setup_tns_%s_ps %.1f" $view_corner [total_negative_slack -corner $view_corner -max]]
  puts $summary [format "hold_wns_%s_ps %.1f" $view_corner [worst_slack -corner $view_corner -min]]
}
puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

write_db $build_dir/8_cts.odb
