# Parula-TSF top level: global placement and the first electrical repair
source flow/top/read.tcl
load_stage 4_scan_swap
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# A buffer at each port, so that every port switches through a cell of the top
buffer_ports -inputs -outputs

# repeated inputs in the port cones
# Synthesis leaves AO32 and AO332 gates that take one net on A2 and A3 of the same product. The
# timer delays a gate whose inputs on one net switch together, on the edge that makes them switch,
# and the block's timing models are written with the inputs of a gate timed one by one, so flat
# timing and the models part by that delay (up to 10 ps at SS on the AXI valid inputs). Between
# the ports and their registers each such gate is replaced by the gate with the product's input
# taken once (AO32 by AO22, AO332 by AO322), which has the same function and no inputs that share
# a net.
set reduced_gates {
  AO32x1 {AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
  AO332x1 {AO322x2 {A1 B1 A2 B2 A3 B3 B1 A1 B2 A2 C1 C1 C2 C2 Y Y}}
}
set block [ord::get_db_block]
set port_cells [concat \
  [get_fanout -from [all_inputs -no_clocks] -only_cells] \
  [get_fanin -to [all_outputs] -only_cells]]
set reduced 0
foreach name [lsort -unique [lmap cell $port_cells { get_full_name $cell }]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} continue
  if {![regexp {^(AO32x1|AO332x1)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> gate suffix]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {[dict get $nets A2] ne [dict get $nets A3] || [dict get $nets A2] eq "NULL"} continue
  lassign [dict get $reduced_gates $gate] new_gate pin_map
  set master [[ord::get_db] findMaster $new_gate$suffix]
  if {$master eq "NULL" || $master eq ""} { error "no master $new_gate$suffix for $name" }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {new_pin old_pin} $pin_map {
    [$inst findITerm $new_pin] connect [dict get $nets $old_pin]
  }
  incr reduced
}
global_connect
puts "port cone gates with a repeated input replaced: $reduced"

# west port buffers
# Each west input's buffer starts in the west strip level with its pin and is held there while
# the rest is placed, so that the port net stays a few microns long. Legalization later moves
# it only to the nearest free site.
set block [ord::get_db_block]
set strip_x [[$block getCoreArea] xMin]
set west_buffers {}
foreach term [$block getBTerms] {
  if {![regexp {^(hit_valid|hit_data|xing_strobe|xing_number)} [$term getName]]} continue
  set loads [[$term getNet] getITerms]
  if {[llength $loads] != 1} {
    error "port [$term getName] drives [llength $loads] pins, wanted its buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation $strip_x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus FIRM
  lappend west_buffers $buffer
}
puts "west port buffers held in the strip: [llength $west_buffers]"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach buffer $west_buffers {
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design

write_db $build_dir/5_global_place.odb
