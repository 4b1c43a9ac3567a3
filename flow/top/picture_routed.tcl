set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CHANNEL_LEF)
read_def $::env(PICTURE_DEF)

# signal wiring over the cells, partitions and srams, without the grid and fillers
save_image -width 3200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
