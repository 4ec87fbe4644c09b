# Gate before global placement: constraints, macros and supplies
# The router runs this script in its strict mode, in which a constraint that
# matches nothing stops the run.
source flow/common.tcl
load_stage 4_scan_swap
read_constraints

check_macros
check_supplies
check_constrained $build_dir/reports/unconstrained.rpt
puts "placeable: constraints, macros and supplies pass"
