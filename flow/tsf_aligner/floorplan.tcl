# Aligner: map memories against the west and east core edges, every port on the south edge
# facing the top's strip

# Outline
# The core height is the partitions' common height, and the width takes the cell area at
# the starting utilization plus the memories with their keep-out. Each memory sits flush
# with the west or east core edge, which puts that side of its keep-out outside the core.
set utilization 0.54
set keep_out 2.0
set margin 1.08
set row_height 0.27
set site_width 0.054

set map_rams [macro_instances fakeregfile_64x64]
if {[llength $map_rams] != 4} { error "expected four map memories, found [llength $map_rams]" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[[lindex $map_rams 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $map_rams 0] getMaster] getHeight] / double($dbu)}]

set cell_area [cell_area]
set core_height [expr {$partition_rows * $row_height}]
set blocked_area [expr {4 * ($macro_width + $keep_out) * ($macro_height + 2 * $keep_out)}]
set sites [expr {int(ceil(($cell_area / $utilization + $blocked_area) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set free_area [expr {$core_width * $core_height - $blocked_area}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Map memories
# u_map0 and u_map1 stand on the west edge (MY, pins facing east) and u_map2 and u_map3 on
# the east edge (R0, pins facing west). The memories of the two middle slices, which every
# neighbour gather reads, take the lower places, nearer the map pins.
set lower_y [expr {$margin + $core_height / 4.0 - $macro_height / 2.0}]
set upper_y [expr {$lower_y + $macro_height + 2 * $keep_out}]
set west_x $margin
set east_x [expr {$margin + $core_width - $macro_width}]
foreach ram $map_rams {
  if {![regexp {u_map(\d)} [$ram getName] -> slice]} { error "map memory [$ram getName] has no slice index" }
  set x [expr {$slice < 2 ? $west_x : $east_x}]
  set y [expr {$slice in {1 2} ? $lower_y : $upper_y}]
  set orientation [expr {$slice < 2 ? "MY" : "R0"}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
}

# Pins on the south edge, M5 and M3
# The aligner stands at the block's west end, under which the hit inputs enter, and every
# slice lies east of it. West to east: the hit streams with the strobe and crossing number,
# clock, reset and scan, the configuration and counters, the map control, and the maps of
# slices 0 to 3.
set die_width [expr {$core_width + 2 * $margin}]
proc hit_stream {stream} {
  concat hit_valid\[$stream\] [bus_ports hit_data [expr {32 * $stream}] [expr {32 * $stream + 31}]]
}
set south_ports [concat \
  [hit_stream 0] [hit_stream 1] xing_strobe [bus_ports xing_number] [hit_stream 2] [hit_stream 3] \
  clk rst_n scan_en [bus_ports scan_in] [bus_ports scan_out] \
  cal_wr_valid [bus_ports cal_wr_index] [bus_ports cal_wr_data] \
  [bus_ports cal_rd_index] [bus_ports cal_rd_data] \
  [bus_ports count_select] [bus_ports count_value] aligned \
  map_valid map_last [bus_ports map_xing] [bus_ports map_bits]]
place_port_row $south_ports south $margin [expr {$die_width - $margin}] {M5 M3}
