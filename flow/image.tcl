set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# cells and memories only, without the power grid and routing layers
set hidden {}
foreach name {Nets/Power Nets/Ground Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Misc/Instances/Names} {
  lappend hidden -display_option [list $name false]
}
save_image {*}$hidden -width 1600 $::env(IMAGE_FILE)
