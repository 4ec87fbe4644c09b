# Parula-TSF top level: libraries, partitions and netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# hardened partitions
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# slow corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}
