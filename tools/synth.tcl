# Synthesis of one hardened level at the slow corner
# Words: LEVEL OUT_DIR LIB_DIR SDC FILE_LIST
lassign $argv level out_dir lib_dir sdc file_list

set_thread_count $::env(THREADS)
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# Cell libraries at SS, run-time copies unzipped by make
# RVT comes first, so it sets the units and gives the flops and clock gates.
set vt_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    lappend vt_libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
read_liberty $vt_libraries

# Macros last, typical view only, then any views that the caller names
set macro_names {fakeram_256x128 fakeregfile_64x64}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(EXTRA_LIBERTY)]} {
  foreach view $::env(EXTRA_LIBERTY) { read_liberty $view }
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) and latches, so that every
# register can take SDFH or SDFL after the floorplan. The thin and fractional cells crowd
# the pins of the lower metals, as in the kit's own flow.
set_dont_use {
  *DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *DFFASRHQN* *DHLx* *DLLx*
  SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers as written
# The register check of sign-off pairs registers by name with the RTL, so none is
# dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top $level {*}$sources
set_reset_inputs [expr {[info exists ::env(RESET_INPUTS)] ? $::env(RESET_INPUTS) : "rst_n"}]
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Functional constraints
# Synthesis aims with a late derate 5% over that of layout, to leave room for the
# wires and scan flops that placement adds.
read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late 1.10

# Build
synthesize -effort medium -stages $out_dir/stages

# Reports
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt

write_netlist $out_dir/synth.v
