set platform $::env(FLOW_HOME)/platforms/asap7
set channel_dir $::env(CHANNEL_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $channel_dir/final.def

# signal wiring on M2 to M6 over the cells, without the grid, taps and fillers
# The width keeps the picture under 300 kB.
save_image -width 350 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
