# Views of a routed partition for the top, one corner a session
# With several corners loaded, every view would take the slow corner's clock-to-output,
# so each corner runs alone, from an SDC without the driving cell that write_timing_model
# would count into every arc.
source flow/common.tcl
load_stage 9_final
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build_dir/9_final.spef

set views $build_dir/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
