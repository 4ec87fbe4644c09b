# Parula-TSF top level: global placement and the first electrical repair
source flow/top/read.tcl
load_stage 4_scan_swap
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# A buffer at each port, so that every port switches through a cell of the top
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design

write_db $build_dir/5_global_place.odb
