# Detailed route on M2 to M6
source flow/common.tcl
load_stage 9_1_global_route
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $reports/9_2_route_drc.rpt \
  -verbose 1

write_db $build_dir/9_2_detail_route.odb
