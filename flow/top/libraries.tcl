set platform $::env(PLATFORM_DIR)

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CHANNEL_LEF)

# slow corner timing views
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {$::env(CHANNEL_LIB) ne ""} {
  read_liberty $::env(CHANNEL_LIB)
}
