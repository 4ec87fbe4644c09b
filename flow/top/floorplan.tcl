# Parula-TSF top level: outline, partitions, channels, keep-outs and pins
source flow/top/read.tcl
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# partitions by master
set slices {}
set aligner {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    tsf_slice { lappend slices $inst }
    tsf_aligner { set aligner $inst }
  }
}
if {[llength $slices] != 4 || $aligner eq ""} {
  error "expected four tsf_slice and one tsf_aligner, found [llength $slices] and [llength $aligner]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set aligner_width [um [[$aligner getMaster] getWidth]]
set aligner_height [um [[$aligner getMaster] getHeight]]
if {abs($aligner_height - $slice_height) > 1e-6} {
  error [format "partitions of %.3f and %.3f um cannot stand in one row" $slice_height $aligner_height]
}

# outline
# The die is the largest 2:1 outline on the row grid under the area goal, long side east-west.
# The five partitions stand in one row along its north core edge, in the order below, and the
# top's own rows fill the strip under them, which carries every east-west route. Partitions stand
# on a grid common to the M3 and M5 tracks, so that their pins on the south edge meet the top's
# tracks.
set site [lindex [lmap lib [[ord::get_db] getLibs] { $lib findSite asap7sc7p5t }] 0]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set area_goal 66000.0
set margin [expr {4 * $row_height}]
set rows [expr {int(floor((sqrt($area_goal / 2.0) - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# partitions
# The aligner stands at the west end, where the hit inputs enter, and the slices follow in
# superlayer order. Run
# top-floorplans compared this with the aligner between slices 1 and 2, which shortened the map
# routes but crowded the strip's middle and left the top 70 ps less setup slack at global route.
# PARTITION_ORDER names another order, west to east, for such a comparison.
set partition_order {u_aligner u_slice0 u_slice1 u_slice2 u_slice3}
if {[info exists ::env(PARTITION_ORDER)]} { set partition_order $::env(PARTITION_ORDER) }
set pin_grid 0.144
set halo 2.0
set channel_limit 12.0
set partitions_width 0.0
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition $name" }
  set partitions_width [expr {$partitions_width + [um [[$inst getMaster] getWidth]]}]
}
if {[llength $partition_order] != 5} { error "partition order names [llength $partition_order] partitions, wanted 5" }
set channel [expr {($core_x1 - $core_x0 - $partitions_width) / ([llength $partition_order] - 1)}]
if {$channel < 0 || $channel > $channel_limit} {
  error [format "channels of %.2f um between partitions, outside 0 to %.1f um" $channel $channel_limit]
}
set top_y [expr {floor(($core_y1 - $slice_height) / $pin_grid) * $pin_grid}]
set x $core_x0
foreach name $partition_order {
  set inst [$block findInst $name]
  set width [um [[$inst getMaster] getWidth]]
  set place_x [expr {round($x / $pin_grid) * $pin_grid}]
  if {$place_x < $core_x0 - 1e-6} { set place_x [expr {$place_x + $pin_grid}] }
  if {$place_x + $width > $core_x1 + 1e-6} { set place_x [expr {$place_x - $pin_grid}] }
  place_macro -macro_name $name -location [list $place_x $top_y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}
set strip_y1 [expr {$top_y - $halo}]

# channels
# A channel is the gap between two neighbouring partitions. The channels carry only the
# supply, so they hold no cell and no row.
proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channels {}
foreach west [lrange $partition_order 0 end-1] east [lrange $partition_order 1 end] {
  lassign [edges [$block findInst $west]] wx0 wy0 wx1 wy1
  lassign [edges [$block findInst $east]] ex0 ey0 ex1 ey1
  lappend channels [list "$west/$east" [expr {$ex0 - $wx1}] $wx1 $wy0 $ex0 $wy1]
}
foreach channel $channels {
  lassign $channel name width
  puts [format "channel %-20s %6.3f um" $name $width]
  if {$width > $channel_limit + 1e-6 || $width < 0} {
    error [format "channel %s is %.2f um, outside 0 to %.1f um" $name $width $channel_limit]
  }
}

# rows of the strip
# The top's rows end under the partitions' keep-out, and a blockage covers the band of
# partitions and channels.
create_blockage -region [list $core_x0 $strip_y1 $core_x1 $core_y1]
set strip_top [expr {round($strip_y1 * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "rows above the strip removed: $removed_rows"


# taps and keep-outs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
# Pins alternate between the layers of an edge in the order given, the first on the first
# layer. Each takes the track of its layer nearest its even share of the span, past the pin
# before it and at least two tracks from the last pin on its layer.
proc place_edge {edge layers names start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  set gaps {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    dict set slots $layer [lmap track $tracks { if {$track < $start * $dbu || $track > $end * $dbu} continue; set track }]
    dict set gaps $layer [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
    dict set last $layer -1000000
  }
  set count [llength $names]
  set length 0.5
  set previous -1
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set aim [expr {($start + ($index + 0.5) * ($end - $start) / $count) * $dbu}]
    set best ""
    foreach track [dict get $slots $layer] {
      if {$track <= $previous || $track < [dict get $last $layer] + [dict get $gaps $layer]} continue
      if {$best eq "" || abs($track - $aim) < abs($best - $aim)} { set best $track }
      if {$track > $aim} break
    }
    if {$best eq ""} {
      error "$edge edge: no $layer slot left for $name between $start and $end um"
    }
    set previous $best
    dict set last $layer $best
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set at [expr {$best / double($dbu)}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $at] -pin_size [list $length $width] }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $at] -pin_size [list $length $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $at [expr {$length / 2}]] -pin_size [list $width $length] }
      north { place_pin -pin_name $name -layer $layer -location [list $at [expr {[$die yMax] / double($dbu) - $length / 2}]] -pin_size [list $width $length] }
    }
    incr index
  }
  puts [format "%-5s edge: %d pins on %s from %.3f to %.3f um" $edge $count [join $layers /] $start $end]
}

# port names of each bus, bit 0 first
proc bus {args} {
  set names {}
  foreach pattern $args {
    set bits [lmap term [[ord::get_db_block] getBTerms] { set name [$term getName]; if {![string match $pattern $name]} continue; set name }]
    if {![llength $bits]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# west: hits and crossing strobe, over the strip's height, in the order of the integration notes
# (section Pin order): each stream's valid and then its data, streams 0 and 1, the strobe and
# crossing number, then streams 2 and 3
set band_y0 [expr {$core_y0 + 0.1}]
set band_y1 [expr {$strip_y1 - 0.1}]
set hit_data [bus hit_data*]
set west {}
foreach stream {0 1 crossing 2 3} {
  if {$stream eq "crossing"} {
    lappend west {*}[bus xing_strobe xing_number*]
    continue
  }
  lappend west hit_valid\[$stream\] {*}[lrange $hit_data [expr {32 * $stream}] [expr {32 * $stream + 31}]]
}
place_edge west {M4 M6} $west $band_y0 $band_y1

# east: segment output, over the strip's height
place_edge east {M4 M6} [bus seg_valid seg_xing* seg_data*] $band_y0 $band_y1

# south: scan, clock and reset, then AXI4-Lite, in one group centred under the channel between
# slices 0 and 1. The configuration registers behind the AXI port then lie about 100 um from the
# aligner's calibration read select, whose input budget is the tightest of the partitions, and
# about 200 um from slice 3.
lassign [edges [$block findInst u_slice0]] - - slice0_east
lassign [edges [$block findInst u_slice1]] slice1_west
set middle [expr {($slice0_east + $slice1_west) / 2}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set slot_pitch [um [expr {2 * ([lindex $m5_tracks 1] - [lindex $m5_tracks 0])}]]
set south [bus scan_in* clk rst_n scan_en scan_out* s_axi_aw* s_axi_w* s_axi_b* axi_clk axi_rst_n s_axi_ar* s_axi_r*]
set half [expr {[llength $south] * $slot_pitch / 2 + 1}]
place_edge south {M5} $south [expr {$middle - $half}] [expr {$middle + $half}]

# every port has exactly one pin
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] != 1} {
    error "port [$term getName] has [llength [$term getBPins]] pins"
  }
}

# figures
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "core %.3f x %.3f um, %.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]
puts [format "strip %.3f um high, from y %.3f to %.3f" [expr {$strip_y1 - $core_y0}] $core_y0 $strip_y1]
foreach inst [concat $slices [list $aligner]] {
  lassign [edges $inst] x0 y0 x1 y1
  puts [format "%-10s %-11s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
