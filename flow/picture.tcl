# Picture of a placed partition, read from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply straps that would hide the cells
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  $::env(IMAGE)
