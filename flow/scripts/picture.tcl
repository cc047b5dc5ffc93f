# Layout picture of a placed DEF, in openroad with an offscreen display

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# The supply grid covers the cells at this size, so it is left out
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
