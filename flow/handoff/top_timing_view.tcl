set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CHANNEL_LEF)

# this corner's libraries alone, and the partition's view of the same corner
# A view written with several corners loaded takes the slow corner's clock-to-output. The SRAM has a
# typical view only, which every corner takes.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(VIEW_CHANNEL_LIB)
read_db $::env(TOP_DIR)/final.odb

# this mode's constraints without port drivers, read on the built trees
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name rra_top_$corner $::env(VIEW_LIB)
