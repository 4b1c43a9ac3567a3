# worst setup and hold path of every clock group on a placed layout, with wires
# estimated from placement and ideal clocks
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)
read_sdc $::env(SLACK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
