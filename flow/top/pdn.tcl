# Parula-TSF top level: supply grid
source flow/top/read.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top rails and their straps
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5

# mesh
# The M9 straps are pitched on multiples of three M7 tracks and centred between two free ones, so
# that the single column of each via stack through M7 stays off the tracks that the chip's buses keep.
# Each rail has a strap every 84 tracks (5.376 um), so that a 16 um bump pad lands on three of
# them: at half that density the M9 straps that spread a bump's current dropped 1.59% of VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_first [expr {[lindex $m7_tracks 0] / double($dbu)}]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap 1.6
set m9_pitch [expr {28 * 3 * $m7_pitch}]
set m9_spacing [expr {14 * 3 * $m7_pitch - $strap}]
set m9_offset [expr {$m7_first + (18 * 3 + 0.5) * $m7_pitch - $core_x0}]
add_pdn_stripe -grid top -layer M8 -width $strap -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# The kit's wide M6 to M7 via rule cuts bars as wide as an M6 strap, which would cross kept M7
# tracks, so the stacks to M9 use single cuts. The cut pitches keep the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -max_columns 1 -cut_pitch {0.078 0.078} -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition brings its supply pins on M6, and the top's M9 straps reach them by via stacks.
# The top's own straps stop 1 um short of a partition, so that a wire leaving an M6 pin of the
# port edge has room for its via before it would meet the end of a strap.
set partitions [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  $master getName
}]]
define_pdn_grid -macro -cells $partitions -name partitions -grid_over_boundary -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M9} -max_columns 1 -cut_pitch {0.078 0.078} -dont_use_vias M7_M6widePWR1p152

pdngen

# chip bus reservation on M7
# One M7 track in three is kept free over the whole outline for the chip's buses that cross the block.
# The grid is built first, because the grid builder drops any via stack whose crossing touches an
# obstruction. Stacks that land on a kept track (where a strap is cut by a partition's edge) are removed.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
proc kept_track {shape} {
  upvar m7_tracks tracks m7_pitch pitch m7_reach reach
  set first [expr {int(ceil(([$shape xMin] - $reach - [lindex $tracks 0]) / double($pitch)))}]
  set last [expr {int(floor(([$shape xMax] + $reach - [lindex $tracks 0]) / double($pitch)))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % 3 == 2} { return 1 }
  }
  return 0
}
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    set stacks {}
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      foreach shape [$box getViaBoxes] {
        if {[$shape getTechLayer] eq $m7 && [kept_track $shape]} { dict set stacks [$box getViaXY] 1 }
      }
    }
    foreach box [$wire getWires] {
      if {[$box isVia] && [dict exists $stacks [$box getViaXY]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "vias removed from kept M7 tracks: $removed"

set m7_half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set track_index 0
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track_index % 3 == 2} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
    incr reserved
  }
  incr track_index
}
puts "M7 reservation: $reserved of $track_index tracks"

# Every supply pin on its net, and each net whole
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
