# Damaged copies of the slice's scan-swapped database for the placement gate
# FAULT names the damage; the copy goes to BUILD_DIR.
source flow/common.tcl
read_db build/tsf_slice/4_scan_swap.odb
set block [ord::get_db_block]

switch $::env(FAULT) {
  illegal_macro {
    # the mask memory moved half out of the core, past its east edge
    set ram [lindex [macro_instances fakeram_256x128] 0]
    lassign [$ram getLocation] x y
    $ram setPlacementStatus PLACED
    $ram setLocation [expr {$x + [[$ram getMaster] getWidth] / 2}] $y
    $ram setPlacementStatus FIRM
  }
  unconnected_supply {
    # one flop loses its VDD pin's net
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
}

file mkdir $build_dir/reports
write_db $build_dir/4_scan_swap.odb
