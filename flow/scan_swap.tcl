# Scan flops in place of plain flops, after the floorplan and before placement
source flow/common.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Each plain flop takes the scan flop of its edge, drive and Vt
# SI joins D until the chains are stitched, so the function holds whatever scan_en does.
# The instance keeps its name, so registers still pair with the RTL.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    set plain_cell [expr {![[$inst getMaster] isBlock] && ![string match ICG* $master_name] && ![string match SDF* $master_name]}]
    if {$plain_cell && [[$inst getMaster] isSequential]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops"

global_connect
write_db $build_dir/4_scan_swap.odb
