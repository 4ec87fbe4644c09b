# Aligner: two facing pairs of map memories, hits in at the middle of the west edge,
# maps out on the west and east edges toward their slices

# Outline
# The core takes the cell area at the starting utilization plus the memories with
# their keep-out, in a shape near the plan's 90 x 80 um, and no lower than two
# memory pairs with the hit band between them.
set utilization 0.54
set keep_out 2.0
set strip 1.35
set hit_band 10.0
set edge_column 15.12
set aspect 0.89
set margin 1.08
set row_height 0.27
set site_width 0.054

set map_rams [macro_instances fakeregfile_64x64]
if {[llength $map_rams] != 4} { error "expected four map memories, found [llength $map_rams]" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[[lindex $map_rams 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $map_rams 0] getMaster] getHeight] / double($dbu)}]

set cell_area [cell_area]
set blocked_area [expr {4 * ($macro_width + 2 * $keep_out) * ($macro_height + 2 * $keep_out)}]
set total_area [expr {$cell_area / $utilization + $blocked_area}]
set least_height [expr {2 * ($macro_height + 2 * $keep_out + $strip) + $hit_band}]
set height [expr {max(sqrt($total_area * $aspect), $least_height)}]
set rows [expr {int(ceil($height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($total_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set free_area [expr {$core_width * $core_height - $blocked_area}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Map memories
# u_map0 and u_map1 are the south pair, u_map2 and u_map3 the north pair. The west
# memory of a pair is mirrored, so both face the logic between them, and each sits
# in the quadrant nearest its slice. A column of rows between each memory and the
# outer edge holds the map registers, and is wide enough to get its own taps.
set middle [expr {$margin + $core_height / 2.0}]
set west_x [expr {$margin + $edge_column + $keep_out}]
set east_x [expr {$margin + $core_width - $edge_column - $keep_out - $macro_width}]
set south_y [expr {$middle - $hit_band / 2.0 - $keep_out - $macro_height}]
set north_y [expr {$middle + $hit_band / 2.0 + $keep_out}]
foreach ram $map_rams {
  if {![regexp {u_map(\d)} [$ram getName] -> slice]} { error "map memory [$ram getName] has no slice index" }
  set x [expr {$slice % 2 ? $east_x : $west_x}]
  set y [expr {$slice < 2 ? $south_y : $north_y}]
  set orientation [expr {$slice % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
}

# Pins
# West, south to north: slice 0's map, hit streams 0 and 1, the strobe, hit streams
# 2 and 3, slice 2's map. East: slice 1's map south, slice 3's map north. The map
# control, configuration and counters are on the south edge, clock, reset and scan
# on the north edge. M5 serves the north and south edges, whose pins run upright.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set map_width 80

proc hit_stream {stream} {
  concat hit_valid\[$stream\] [bus_ports hit_data [expr {32 * $stream}] [expr {32 * $stream + 31}]]
}
set west_ports [concat \
  [bus_ports map_bits 0 [expr {$map_width - 1}]] \
  [hit_stream 0] [hit_stream 1] xing_strobe [bus_ports xing_number] [hit_stream 2] [hit_stream 3] \
  [bus_ports map_bits [expr {2 * $map_width}] [expr {3 * $map_width - 1}]]]
place_port_row $west_ports west $margin [expr {$die_height - $margin}] {M4 M6}

place_port_row [bus_ports map_bits $map_width [expr {2 * $map_width - 1}]] east \
  $margin [expr {$middle - $hit_band / 2.0}] {M4 M6}
place_port_row [bus_ports map_bits [expr {3 * $map_width}] [expr {4 * $map_width - 1}]] east \
  [expr {$middle + $hit_band / 2.0}] [expr {$die_height - $margin}] {M4 M6}

set south_ports [concat map_valid map_last [bus_ports map_xing] \
  cal_wr_valid [bus_ports cal_wr_index] [bus_ports cal_wr_data] \
  [bus_ports cal_rd_index] [bus_ports cal_rd_data] \
  [bus_ports count_select] [bus_ports count_value] aligned]
place_port_row $south_ports south $margin [expr {$die_width - $margin}] {M5}

set north_ports [concat clk rst_n scan_en [bus_ports scan_in] [bus_ports scan_out]]
place_port_row $north_ports north $margin [expr {$die_width - $margin}] {M5}
