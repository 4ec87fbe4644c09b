# Floorplan: outline, macros, pins, taps and routing layers
source flow/common.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

# Outline, macros and pins of this level
source flow/$level/floorplan.tcl

# Taps; rows around the macros are cut by the keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

set_routing_layers -signal M2-M6 -clock M4-M6

# Every port must have its pin by now
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / $free_area}]]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
