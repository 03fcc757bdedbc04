# Picture of a layout, read from its DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps, taps and cell details are left out, so cells and macros read.
# Below about 5 pixels a micron the cells are not drawn at all.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/* false} \
  $::env(PNG)
