# The top after its clock tree stage with every buffer of the scan enable tree swapped for the
# weakest one, then the stage's own second slew repair (flow/top/scan_enable.tcl) on it
# CTS_DB names the database; the lines that start with SLEW, CASE and WEAK are read by
# scan_enable_weak_tree.sh.
source flow/top/read.tcl
source flow/top/scan_enable.tcl
read_db $::env(CTS_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints
# the clock tree stage's wire values
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

puts [format "SLEW built %.1f ps at %s, %d pins over 320 ps" {*}[scan_enable_worst_slew]]

# The bad input: the weakest buffer that repair may use drives every net of the tree
set weakest BUFx2_ASAP7_75t_R
set swapped 0
set buffers 0
foreach net [scan_enable_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    incr buffers
    if {[[$inst getMaster] getName] eq $weakest} continue
    replace_cell [get_cells [$inst getName]] $weakest
    incr swapped
  }
}
puts "WEAK $swapped of $buffers buffers of the scan enable tree swapped to $weakest"
puts [format "SLEW weak %.1f ps at %s, %d pins over 320 ps" {*}[scan_enable_worst_slew]]

set changed [repair_scan_enable_slew]
with_output_to_variable constant { report_constant [get_ports scan_en] }
if {![regexp -line {^scan_en .*$} $constant constant]} { set constant "no constant on scan_en" }
puts "CASE after the repair: $constant (cells changed $changed)"
puts [format "SLEW repaired %.1f ps at %s, %d pins over 320 ps" {*}[scan_enable_worst_slew]]
