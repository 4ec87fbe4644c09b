# Slice: mask memory in the north-east corner, every port on the south edge facing the top's strip

# Outline
# Every partition stands in one row above the top's strip, so the core height is the
# partitions' common height and the width gives the starting utilization on the area left
# for cells. The memory sits flush with the north and east core edges, which puts its
# keep-out on those sides outside the core.
set utilization 0.48
set keep_out 2.0
set margin 1.08
set row_height 0.27
set site_width 0.054

set mask_ram [macro_instances fakeram_256x128]
if {[llength $mask_ram] != 1} { error "expected one mask memory, found [llength $mask_ram]" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[$mask_ram getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$mask_ram getMaster] getHeight] / double($dbu)}]

set cell_area [cell_area]
set core_height [expr {$partition_rows * $row_height}]
set blocked_area [expr {($macro_width + $keep_out) * ($macro_height + $keep_out)}]
set sites [expr {int(ceil(($cell_area / $utilization + $blocked_area) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set free_area [expr {$core_width * $core_height - $blocked_area}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Mask memory
# R0 puts its pins on its west edge, facing the compare array. The memory is placed on
# a 0.192 um grid, so its y is taken down to that grid to keep it inside the core.
set macro_x [expr {$margin + $core_width - $macro_width}]
set macro_y [expr {floor(($margin + $core_height - $macro_height) / 0.192) * 0.192}]
place_macro -macro_name [$mask_ram getName] -location [list $macro_x $macro_y] -orientation R0

# Pins on the south edge, M5 and M3
# West to east: clock, reset, scan and configuration, the map, the result, and the mask
# write, which ends under the memory.
set die_width [expr {$core_width + 2 * $margin}]
set south_ports [concat clk rst_n scan_en [bus_ports scan_in] [bus_ports scan_out] \
  cfg_threshold4 [bus_ports cfg_mask_count] \
  map_valid map_last [bus_ports map_bits] \
  res_valid res_shift [bus_ports res_data] \
  mask_wr_valid [bus_ports mask_wr_index] mask_wr_done [bus_ports mask_wr_data]]
place_port_row $south_ports south $margin [expr {$die_width - $margin}] {M5 M3}
