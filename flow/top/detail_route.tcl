# Parula-TSF top level: fill, then detailed route on M2 to M7
source flow/top/read.tcl
load_stage 9_1_global_route
set ::clock_tree_built 1
read_constraints
set reports $build_dir/reports
set block [ord::get_db_block]

# fill
# Decap cells carry M1 inside them, so every gap in the rows is filled ahead of the router,
# which then keeps its wires clear of them. Each Vt has its fillers, so that a gap can take
# the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# rows must be full
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set filled_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set filled_area [expr {$filled_area + [$master getWidth] * double([$master getHeight])}]
}
set empty_um2 [expr {($row_area - $filled_area) / $dbu / $dbu}]
if {$empty_um2 > 0.001} { error [format "rows keep %.3f um2 without a cell" $empty_um2] }

# route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/9_2_route_drc.rpt \
  -verbose 1

write_db $build_dir/9_2_detail_route.odb

# The router leaves its remaining violations in its report, one block each.
set violations 0
if {[file exists $reports/9_2_route_drc.rpt]} {
  set channel [open $reports/9_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
if {$violations > 0} { error "detailed route left $violations violations, see $reports/9_2_route_drc.rpt" }
