set platform $::env(FLOW_HOME)/platforms/asap7
set channel_dir $::env(CHANNEL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
