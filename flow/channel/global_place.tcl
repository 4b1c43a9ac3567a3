source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/3_scan.odb
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl

check_supplies
check_macros
check_constrained

# global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_worst_slack -max
report_tns
write_db $channel_dir/4_global.odb
