# Views of a placed partition for the top, one corner a session
source flow/common.tcl
load_stage 7_detail_place
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set views $build_dir/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
