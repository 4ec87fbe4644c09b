# Parula-TSF top level: the partition flow's libraries, and the hardened partitions' views
source flow/common.tcl

foreach views $::env(PARTITION_VIEWS) {
  foreach lef [glob $views/*.lef] {
    read_lef $lef
  }
  read_liberty {*}[glob $views/*_$corner.lib]
}
