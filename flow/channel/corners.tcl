set platform $::env(FLOW_HOME)/platforms/asap7
set channel_dir $::env(CHANNEL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
}
