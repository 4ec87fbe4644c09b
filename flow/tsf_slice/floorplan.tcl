# Slice: mask memory on the east edge, every port on the west edge facing the spine

# Outline
# The core is as tall as the mask memory with its keep-out and a strip of rows above
# and below; the width gives the starting utilization on the area left for cells.
set utilization 0.48
set keep_out 2.0
set strip 1.35
set margin 1.08
set row_height 0.27
set site_width 0.054

set mask_ram [macro_instances fakeram_256x128]
if {[llength $mask_ram] != 1} { error "expected one mask memory, found [llength $mask_ram]" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width [expr {[[$mask_ram getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$mask_ram getMaster] getHeight] / double($dbu)}]

set cell_area [cell_area]
set free_area [expr {$cell_area / $utilization}]
set rows [expr {int(ceil(($macro_height + 2 * ($keep_out + $strip)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set blocked_area [expr {($macro_width + $keep_out) * ($macro_height + 2 * $keep_out)}]
set sites [expr {int(ceil(($free_area + $blocked_area) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set free_area [expr {$core_width * $core_height - $blocked_area}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Mask memory
# Flush with the core's east edge, so no short rows are left beside it, and in R0,
# whose pins face west to the compare units.
set macro_x [expr {$margin + $core_width - $macro_width}]
set macro_y [expr {$margin + ($core_height - $macro_height) / 2.0}]
place_macro -macro_name [$mask_ram getName] -location [list $macro_x $macro_y] -orientation R0
set macro_y [expr {[lindex [$mask_ram getLocation] 1] / double($dbu)}]

# Pins on the west edge, M4 and M6
# The write data line up with the memory's data pins, so each bit runs straight
# east. Clock, scan and control are above them, the map and the result below.
set die_height [expr {$core_height + 2 * $margin}]
set data_pins {}
foreach mterm [[$mask_ram getMaster] getMTerms] {
  if {[regexp {^wd_in\[(\d+)\]$} [$mterm getName] -> bit]} {
    set box [$mterm getBBox]
    dict set data_pins $bit [expr {$macro_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
foreach port [bus_ports mask_wr_data] {
  regexp {\[(\d+)\]$} $port -> bit
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  place_pin -pin_name $port -layer $layer -location [list 0 [dict get $data_pins $bit]] -force_to_die_boundary
}
set data_low [tcl::mathfunc::min {*}[dict values $data_pins]]
set data_high [tcl::mathfunc::max {*}[dict values $data_pins]]

set north_ports [concat clk rst_n scan_en [bus_ports scan_in] [bus_ports scan_out] \
  cfg_threshold4 [bus_ports cfg_mask_count] \
  mask_wr_valid [bus_ports mask_wr_index] mask_wr_done]
place_port_row $north_ports west [expr {$data_high + 0.5}] [expr {$die_height - $margin}] {M4 M6}

set south_ports [concat map_valid map_last [bus_ports map_bits] res_valid res_shift [bus_ports res_data]]
place_port_row $south_ports west $margin [expr {$data_low - 0.5}] {M4 M6}
