source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/9_groute_repaired.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/shift.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing

# hold in shift mode, where every tree carries tclk
# Ports and crossings become tclk paths between trees of different insertion. The Gray pointer
# nets were kept out of repair at the clock tree stage. The flow times the slow and fast corners
# only, and sign-off found scan_en 2.5 ps short of hold at the typical corner, so shift-mode hold
# gets a wider margin.
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

# results
global_connect
check_supplies
check_constrained
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $channel_dir/10_shift_repaired.odb
