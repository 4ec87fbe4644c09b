# Global placement, timing driven, with the first electrical repair
source flow/common.tcl
load_stage 4_scan_swap
read_constraints

# A buffer on every input port that meets logic rather than registers
buffer_ports_at_logic INPUT
global_connect

global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design

write_db $build_dir/5_global_place.odb
