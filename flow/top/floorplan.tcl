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

# outline
# The die is two slice rows and one channel high, plus an edge margin, and twice as wide as high.
# Slices stand on a grid common to the M4 and M6 tracks, so that their pins meet the top's tracks,
# and the channel between the rows is the widest that the grid allows.
set site [lindex [lmap lib [[ord::get_db] getLibs] { $lib findSite asap7sc7p5t }] 0]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set pin_grid 0.192
set channel_limit 12.0
set margin [expr {4 * $row_height}]
set south_y [expr {ceil($margin / $pin_grid) * $pin_grid}]
set north_y [expr {floor(($south_y + $slice_height + $channel_limit) / $pin_grid) * $pin_grid}]
set core_height [expr {ceil(($north_y + $slice_height - $margin) / $row_height - 1e-6) * $row_height}]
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

# west strip
# The west inputs' port buffers stand in a strip of the top's own rows along the west edge, so
# that each port net is a few microns long and the buffer drives the route through the channel.
# A chip timer sees a port net only as a lumped pin load, which on a long net ran the Liberty
# several ps off flat timing. The strip's rows and the keep-out east of them come out of the spine.
set halo 2.0
set strip_rows 3.0
set strip_width [expr {ceil(($strip_rows + $halo) / $site_width) * $site_width}]
set west_x [expr {$core_x0 + $strip_width}]

# slices
# West slices are mirrored (MY) and east ones are not, so every port edge faces the spine.
# Slices 0 and 1 form the south row, 2 and 3 the north row.
set east_x [expr {floor(($core_x1 - $slice_width - $core_x0) / $site_width) * $site_width + $core_x0}]
set slice_places [list \
  [list $west_x $south_y MY] \
  [list $east_x $south_y R0] \
  [list $west_x $north_y MY] \
  [list $east_x $north_y R0]]
foreach inst $slices place $slice_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# spine
# The slices' port edges lie on the site grid, and the spine's rows begin a whole number of
# sites from them, so the channel is 11.988 um, the widest that the sites allow under 12 um.
set channel_sites [expr {floor($channel_limit / $site_width) * $site_width}]
set spine_x0 [expr {$west_x + $slice_width + $channel_sites}]
set spine_x1 [expr {$east_x - $channel_sites}]
set spine_width [expr {$spine_x1 - $spine_x0}]
if {$spine_width < $aligner_width + 2 * $channel_limit} {
  error [format "spine of %.2f um cannot hold the %.2f um aligner" $spine_width $aligner_width]
}

# aligner in the middle of the spine
set aligner_x [expr {round(($die_width - $aligner_width) / 2 / $site_width) * $site_width}]
set aligner_y [expr {round(($die_height - $aligner_height) / 2 / $pin_grid) * $pin_grid}]
place_macro -macro_name [$aligner getName] -location [list $aligner_x $aligner_y] -orientation R0

foreach inst [concat $slices [list $aligner]] {
  $inst setPlacementStatus FIRM
}

# channels
# A channel is the gap between two partitions that face each other with no top-level rows between
# them, here between the two slices of a column and between a slice's port edge and the spine.
proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channels {}
foreach {north south} [list [lindex $slices 2] [lindex $slices 0] [lindex $slices 3] [lindex $slices 1]] {
  lassign [edges $north] nx0 ny0 nx1 ny1
  lassign [edges $south] sx0 sy0 sx1 sy1
  lappend channels [list "[$north getName]/[$south getName]" [expr {$ny0 - $sy1}] $nx0 $sy1 $nx1 $ny0]
}
foreach inst $slices {
  lassign [edges $inst] x0 y0 x1 y1
  if {$x1 <= $spine_x0} {
    lappend channels [list "[$inst getName]/spine" [expr {$spine_x0 - $x1}] $x1 $y0 $spine_x0 $y1]
  } else {
    lappend channels [list "[$inst getName]/spine" [expr {$x0 - $spine_x1}] $spine_x1 $y0 $x0 $y1]
  }
}
foreach channel $channels {
  lassign $channel name width
  puts [format "channel %-20s %6.2f um" $name $width]
  if {$width > $channel_limit + 1e-6 || $width < 0} {
    error [format "channel %s is %.2f um, outside 0 to %.1f um" $name $width $channel_limit]
  }
}

# plain channels
# The channels carry only the buses that cross them, so they hold no cell and no row.
set plain [list \
  [list [expr {$west_x + $slice_width}] $core_y0 $spine_x0 $core_y1] \
  [list $spine_x1 $core_y0 $east_x $core_y1]]
foreach channel [lrange $channels 0 1] {
  lappend plain [lrange $channel 2 5]
}
foreach region $plain {
  create_blockage -region $region
  lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_step [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set last_x [expr {$origin_x + [$row getSiteCount] * $site_step}]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $site_step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_step
    }
    set east_origin [expr {$origin_x + int(ceil(($x1 - $origin_x) / double($site_step))) * $site_step}]
    set east_sites [expr {($last_x - $east_origin) / $site_step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orient HORIZONTAL $east_sites $site_step
    }
  }
}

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

# west: hits and crossing strobe, across the channel between slices 0 and 2, in the order of
# the integration notes (section Pin order): each stream's valid and then its data, streams 0
# and 1, the strobe and crossing number, then streams 2 and 3
lassign [lrange [lindex $channels 0] 2 5] band_x0 band_y0 band_x1 band_y1
set band_y0 [expr {$band_y0 + 0.1}]
set band_y1 [expr {$band_y1 - 0.1}]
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

# east: segment output, across the channel between slices 1 and 3
place_edge east {M4 M6} [bus seg_valid seg_xing* seg_data*] $band_y0 $band_y1

# north: clock, reset and scan, at the north end of the spine
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set slot_pitch [um [expr {2 * ([lindex $m5_tracks 1] - [lindex $m5_tracks 0])}]]
set north [bus scan_in* clk rst_n scan_en scan_out*]
set half [expr {[llength $north] * $slot_pitch / 2 + 1}]
place_edge north {M5} $north [expr {$spine_middle - $half}] [expr {$spine_middle + $half}]

# south: AXI4-Lite, at the south end of the spine
set south [bus s_axi_aw* s_axi_w* s_axi_b* axi_clk axi_rst_n s_axi_ar* s_axi_r*]
set half [expr {[llength $south] * $slot_pitch / 2 + 1}]
place_edge south {M5} $south [expr {$spine_middle - $half}] [expr {$spine_middle + $half}]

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
puts [format "west strip %.3f um from x %.3f, rows to %.3f" $strip_width $core_x0 [expr {$west_x - $halo}]]
puts [format "spine %.3f um from x %.3f to %.3f" $spine_width $spine_x0 $spine_x1]
foreach inst [concat $slices [list $aligner]] {
  lassign [edges $inst] x0 y0 x1 y1
  puts [format "%-10s %-11s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
