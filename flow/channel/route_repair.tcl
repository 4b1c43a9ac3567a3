source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/8_groute.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing

# repair on the global routes, which are then updated where cells changed
# Hold is aimed 3 ps past zero to cover the step from global routes to extracted wires. The 5 ps
# that flat timing at the top would ask for more than doubled the hold buffers.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
global_route -end_incremental

# results
global_connect
check_supplies
check_constrained
estimate_parasitics -global_routing
report_design_area
foreach clock {cclk rclk0 rclk1 ring_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 3
}
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $channel_dir/9_groute_repaired.odb
