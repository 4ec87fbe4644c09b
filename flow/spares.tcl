# Spare cells for metal-only ECOs, placed once the logic is placed
# Each group holds one cell of every kind below and a tie cell. The groups stand on a regular
# grid over the rows of the level, each at the free sites nearest its grid point. Every input
# is tied low and every output left open, and the cells are fixed and dont_touch, so that
# repair, the clock tree and the router leave them. The clock pins of the spare flop and
# clock gate are tied too, which keeps them off the clock tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mix of a group
# ASAP7 has no 2:1 mux cell: the AO22 with one of the group's inverters on its select is one.
# The clock gate takes the Vt that the level's clock tree gives its own gates.
set clock_gate_vt [dict get {tsf_slice SL tsf_aligner SL parula_tsf R} $level]
set spare_kinds [list \
  inv_a  INVx2_ASAP7_75t_R \
  inv_b  INVx2_ASAP7_75t_R \
  buf    BUFx4f_ASAP7_75t_R \
  nand2  NAND2x1_ASAP7_75t_R \
  nor2   NOR2x1_ASAP7_75t_R \
  ao21   AO21x1_ASAP7_75t_R \
  oa21   OA21x2_ASAP7_75t_R \
  ao22   AO22x1_ASAP7_75t_R \
  xor2   XOR2x1_ASAP7_75t_R \
  flop   SDFHx1_ASAP7_75t_R \
  icg    ICGx1_ASAP7_75t_$clock_gate_vt]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind name} $spare_kinds {
  if {[$db findMaster $name] eq "NULL"} { error "spares: no cell $name" }
}

# Grid over the rows
# The pitch is the level's, and the bounding box of the rows is cut into equal tiles close to
# it. A tile gets a group when rows cover at least a quarter of it, so tiles over macros and
# partitions stay empty and the edges of the placeable area keep their groups.
set pitch [dict get {tsf_slice 20.0 tsf_aligner 20.0 parula_tsf 30.0} $level]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} { error "spares: the level has no rows" }
set x_low [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set y_low [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set x_high [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set y_high [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
set columns [expr {max(1, round(($x_high - $x_low) / ($pitch * $dbu)))}]
set lines [expr {max(1, round(($y_high - $y_low) / ($pitch * $dbu)))}]
set step_x [expr {($x_high - $x_low) / double($columns)}]
set step_y [expr {($y_high - $y_low) / double($lines)}]

set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set tile_x0 [expr {$x_low + $column * $step_x}]
    set tile_x1 [expr {$tile_x0 + $step_x}]
    set tile_y0 [expr {$y_low + $line * $step_y}]
    set tile_y1 [expr {$tile_y0 + $step_y}]
    set centre_x [expr {($tile_x0 + $tile_x1) / 2.0}]
    set centre_y [expr {($tile_y0 + $tile_y1) / 2.0}]
    set covered 0.0
    set best {}
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1
      set x0 [expr {max($row_x0, $tile_x0)}]
      set x1 [expr {min($row_x1, $tile_x1)}]
      set y0 [expr {max($row_y0, $tile_y0)}]
      set y1 [expr {min($row_y1, $tile_y1)}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
      set x [expr {min(max($centre_x, $x0), $x1)}]
      set y [expr {($row_y0 + $row_y1) / 2.0}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    if {$covered >= 0.25 * $step_x * $step_y} {
      lappend points [list $column $line [lindex $best 1] [lindex $best 2]]
    }
  }
}

# Cells of each group, all started on the group's point
set spares {}
foreach point $points {
  lassign $point column line x y
  set prefix spare_x${column}_y${line}
  set members {}
  foreach {kind name} $spare_kinds {
    lappend members [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
  }
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  foreach inst [concat $members [list $tie]] {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }

  # every input on the tie, every output open
  set low [odb::dbNet_create $block ${prefix}_low]
  [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] connect $low
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $low }
    }
  }
  lappend spares [list $prefix $x $y $low $tie {*}$members]
}
global_connect

# Legal sites nearest each point, with the logic locked where it stands
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Fixed and dont_touch from here on
set spare_area 0.0
set spread 0.0
foreach group $spares {
  lassign $group prefix x y low
  foreach inst [lrange $group 4 end] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    set spread [expr {max($spread, $distance)}]
  }
  $low setDoNotTouch 1
}
check_placement -verbose

set report [open $build_dir/reports/spares.rpt w]
puts $report [format "spare_groups %d" [llength $spares]]
puts $report [format "spare_cells %d" [expr {[llength $spares] * ([llength $spare_kinds] / 2 + 1)}]]
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "spare_grid %d x %d tiles of %.2f x %.2f um" $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
puts $report [format "spare_spread_um %.2f" $spread]
close $report
puts "spares: [llength $spares] groups on a $columns x $lines grid, [format %.2f $spare_area] um2, cells within [format %.2f $spread] um of their points"
