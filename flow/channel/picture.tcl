set platform $::env(FLOW_HOME)/platforms/asap7
set channel_dir $::env(CHANNEL_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $channel_dir/placed.def

# cells and pins, without the grid's straps and the taps
save_image -width 380 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(PICTURE)
