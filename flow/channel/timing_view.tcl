set platform $::env(FLOW_HOME)/platforms/asap7
set channel_dir $::env(CHANNEL_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# this corner's libraries alone, since a view written with several corners loaded takes the slow
# corner's clock-to-output
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_db $channel_dir/final.odb

# this mode's constraints without port drivers, whose delay the view would otherwise count into
# every arc, read on the built trees so that the arcs include the clock insertion
set ::clock_tree_built 1
read_sdc $channel_dir/views/$mode.sdc
read_spef $channel_dir/final.spef

write_timing_model -library_name rra_channel_$corner $channel_dir/views/rra_channel_${corner}_$mode.lib
