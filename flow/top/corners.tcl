set platform $::env(PLATFORM_DIR)

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CHANNEL_LEF)

# slow corner for setup, fast corner for hold
# The SRAM has a typical view only, which both corners take with the derates of the constraints.
define_corners slow fast
foreach {corner kit_corner partition_view} [list slow SS $::env(CHANNEL_LIB) fast FF $::env(CHANNEL_FAST_LIB)] {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $partition_view
}
