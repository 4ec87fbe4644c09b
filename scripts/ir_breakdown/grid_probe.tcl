# Static drop of one supply net of the top, with the sign-off run's instance power and the
# bump feed points, and the drop by layer as heat maps. Settings come in by environment.
# With solve.py (node drops of the netlist that this writes) and breakdown.py (shares by layer), it
# gives the table of the worst node in the integration notes, section Power feed.
set odb $::env(PROBE_ODB)
set net_name $::env(PROBE_NET)
set power_table $::env(PROBE_POWER)
set feed_file $::env(PROBE_FEED)
set out $::env(PROBE_OUT)
set partition_mw $::env(PROBE_PARTITION_MW)
set supply 0.7

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet and cut resistance from the platform's per-length figures; M8 and M9 as M7
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
dict for {name kohm} $per_um {
  set layer [$tech findLayer $name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  if {$name in {M8 M9}} { set width [expr {[[$tech findLayer M7] getWidth] / double($dbu)}] }
  $layer setResistance [expr {$kohm * 1000.0 * $width}]
}
dict for {name kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
}
foreach layer [$tech getLayers] { puts "R [$layer getName] [$layer getResistance]" }

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# instance power
set watts {}
set handle [open $power_table]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
}
close $handle
foreach {name mw} $partition_mw { dict set watts $name [expr {$mw / 1000.0}] }
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
  }
}
puts "power set: [format %.3f [expr {$total * 1000}]] mW"

# feed points: 1.6 um squares on M9, as a pin of the net
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_feed] }
set pin [odb::dbBPin_create $port]
set handle [open $feed_file]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line layer x y
  set x0 [expr {round(($x - 0.8) * $dbu)}]
  set y0 [expr {round(($y - 0.8) * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + round(1.6 * $dbu)}] [expr {$y0 + round(1.6 * $dbu)}]
  incr count
}
close $handle
$pin setPlacementStatus FIRM
puts "feed points: $count"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
if {[info exists ::env(PROBE_SPICE)]} { write_pg_spice -net $net_name $out/$net_name.sp }

if {[info exists ::env(PROBE_HEATMAP)]} {
  gui::set_heatmap IRDrop Net $net_name
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/$net_name.heat.$layer.csv
  }
}
