# Parula-TSF top level: global and detailed placement
source [file dirname [info script]]/read.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# scan flops in
source $::env(SCAN_SWAP)

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# scan chains by location
source $::env(SCAN_STITCH)

# electrical repair and timing
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
write_verilog $::env(RESULTS)/4_place.v
