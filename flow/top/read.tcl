# Parula-TSF top level: the partition flow's libraries, and the hardened partitions' views
# With FAST_CORNER set, the stages after the clock tree load that corner beside the slow one,
# so that setup is repaired at SS and hold at FF in one session. The router then wants a corner
# on every Liberty file, so the shared reader's files go to SS for the time it runs.
if {[info exists ::env(FAST_CORNER)]} {
  define_corners SS $::env(FAST_CORNER)
  rename read_liberty read_liberty_any
  proc read_liberty {args} { read_liberty_any -corner SS {*}$args }
}
source flow/common.tcl

foreach views $::env(PARTITION_VIEWS) {
  foreach lef [glob $views/*.lef] {
    read_lef $lef
  }
  read_liberty {*}[glob $views/*_$corner.lib]
}

if {[info exists ::env(FAST_CORNER)]} {
  rename read_liberty {}
  rename read_liberty_any read_liberty
  set fast_corner $::env(FAST_CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty -corner $fast_corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${fast_corner}_*.lib]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $fast_corner $platform/lib/NLDM/$macro.lib
  }
  foreach views $::env(PARTITION_VIEWS) {
    read_liberty -corner $fast_corner {*}[glob $views/*_$fast_corner.lib]
  }
}
