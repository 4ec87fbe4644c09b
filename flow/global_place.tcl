# Global placement, timing driven, with the first electrical repair
source flow/common.tcl
load_stage 4_scan_swap
read_constraints

# A buffer on every input port that meets logic rather than registers
# Sign-off wants a buffer or a register at each switching port. Repair must keep these
# buffers, so they are dont_touch; scan_en, held by case analysis, needs none.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] eq "scan_en"} continue
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
      set logic 1
    }
    lappend loads $iterm
  }
  if {!$logic} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set buffered [odb::dbNet_create $block port_buffered_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setDoNotTouch 1
  puts "port buffer on [$bterm getName], [llength $loads] loads"
}
global_connect

global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design

write_db $build_dir/5_global_place.odb
